# ===========================================================================
# pins_from_def.tcl : signal pins placed where another layout's DEF has them
# ===========================================================================

# A drop-in layout keeps the pins of the layout that it replaces. Every
# signal pin of the block gets the layer and rectangle that the DEF gives it,
# dbu for dbu, as a placed pin; supply pins are left to the power grid. A
# pin that the DEF does not place, or a DEF pin that the block lacks, is an
# error.
proc place_pins_from_def {def} {
    set file [open $def]
    set text [read $file]
    close $file
    set start [string first "\nPINS " $text]
    set end [string first "\nEND PINS" $text]
    if {$start < 0 || $end < 0} { error "place_pins_from_def: $def has no PINS section" }
    set placed 0
    foreach entry [split [string range $text $start $end] ";"] {
        if {![regexp {^\s*(?:PINS \d+\s*)?- (\S+) \+ NET} $entry -> name]} continue
        if {[string match "*+ USE POWER*" $entry] || [string match "*+ USE GROUND*" $entry]} continue
        set name [string map {\\ ""} $name]
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1]
            || ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> x y orient]} {
            error "place_pins_from_def: pin $name of $def has no single placed shape"
        }
        if {$orient ne "N"} { error "place_pins_from_def: pin $name of $def has orientation $orient" }
        if {[[ord::get_db_block] findBTerm $name] eq "NULL"} { error "place_pins_from_def: $def has pin $name, the block has no such port" }
        set term [[ord::get_db_block] findBTerm $name]
        foreach old [$term getBPins] { odb::dbBPin_destroy $old }
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] \
            [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        $pin setPlacementStatus PLACED
        incr placed
    }
    foreach term [[ord::get_db_block] getBTerms] {
        if {[[$term getNet] getSigType] in {POWER GROUND}} continue
        if {[$term getFirstPinPlacementStatus] eq "NONE" || [$term getFirstPinPlacementStatus] eq "UNPLACED"} {
            error "place_pins_from_def: port [$term getName] has no pin in $def"
        }
    }
    puts "pins: $placed signal pins placed as in $def"
    return $placed
}
