# ===========================================================================
# settings_spare.tcl : trf_top layout settings of the spare-cell base
# ===========================================================================
# Read after settings.tcl when make is given VARIANT=spare. The base is the
# release top with groups of spare cells placed and fixed in the spine
# before global placement (doc/floorplan.rst, section 5). Every other
# setting is the release's.

# ---------------------------------------------------------------------------
# Group mix
# ---------------------------------------------------------------------------
# kind master count, from ECO 1's cells by kind (registers, inverters,
# NOR2, AO221, OR2, NAND3 and small complex gates) and buffers for nets
# that a change lengthens
set spare_mix {
    sdfh  SDFHx1_ASAP7_75t_L   1
    inv   INVx1_ASAP7_75t_L    2
    nand2 NAND2x1_ASAP7_75t_L  1
    nor2  NOR2x1_ASAP7_75t_L   2
    aoi21 AOI21x1_ASAP7_75t_L  1
    oai21 OAI21x1_ASAP7_75t_L  1
    ao221 AO221x1_ASAP7_75t_L  1
    nand3 NAND3x1_ASAP7_75t_L  1
    or2   OR2x2_ASAP7_75t_L    1
    buf   BUFx4_ASAP7_75t_L    2
}
set spare_tie_low  TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L

# Kinds whose logic inputs take the high tie, so that each tie drives
# about half of its group's inputs
set spare_high_kinds {nand2 nand3 oai21}

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------
# zone lane from to pitch columns clocks: rows of groups every pitch um
# between from and to above the lane's south edge, each row with columns
# groups across the lane. The flop of column c takes clock c of the list.
# Dense zones hold the register file, the union and fire stage 0 (north
# band, lowest 190 um) and the ring, readout, AXI4-Lite slave and fire
# stages 2 and 3 (south band); the strip and the inputs' band are sparse.
set spare_zones {
    {north_dense north 0 190 14 3 {clk clk clk}}
    {north_sparse north 190 end 28 2 {clk clk}}
    {strip strip 0 end 24 1 {clk}}
    {south_dense south 0 end 14 3 {clk axil_clk clk}}
}

# Strip groups keep this far (um) from the heights where two SRAMs meet,
# whose pin edges hold the strip's reserve overflow (run spare_base_1)
set spare_joint_clearance 6.0

# ---------------------------------------------------------------------------
# Routed repair
# ---------------------------------------------------------------------------
# Sign-off's extraction hangs a straight wire's coupling at its far end,
# so it reads long wires later than the flow does: up to 25.6 ps on the
# transport stages that cross the die (runs/crossing_gap.rst). The first
# base missed setup in sign-off by 0.6 ps from u_orbit_stage_1 to
# u_ring.next_down[11], which the flow read at +23.5 ps (run spare_base_2),
# so the routed repair aims this much above zero.
set eco_setup_margin 30
