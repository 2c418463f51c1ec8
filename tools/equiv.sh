#!/bin/bash
# ===========================================================================
# equiv.sh : eqcheck run of one level
# ===========================================================================
# equiv.sh DIR TOP "LIBS" "CLOCKS" "HELD_LOW" SYNTH_DIR
# DIR holds in/ref.v from equiv_reference and in/net.v, the netlist copy.
# The exit status is the checker's: 0 equivalent, 1 not equivalent, other
# values no answer or no run; 124 is the time-out.

set -u
tools=$(dirname "$(readlink -f "$0")")
dir=$(readlink -f "$1")
top=$2
libraries=$3
clocks=$4
held=$5
synth=$6
threads=${EQUIV_THREADS:-4}
wall_s=${EQUIV_WALL_S:-600}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
# The checker refuses paths through a link and inputs in its own folder, so
# every input lies resolved in DIR/in.
for file in "$dir/in/ref.v" "$dir/in/net.v" "$synth/stages/hints.lec"; do
    [ -f "$file" ] || { echo "equiv: $file is missing"; exit 5; }
done
rm -rf "$dir/in/stages"
cp -r "$(readlink -f "$synth/stages")" "$dir/in/stages"

quoted() {
    local list=""
    for word in "$@"; do list="$list${list:+, }'$word'"; done
    echo "$list"
}

library_paths=()
for library in $libraries; do
    library_paths+=("$(readlink -f "$library")")
done
constants=""
for name in $held; do constants="$constants${constants:+, }$name: 0"; done

# Crossings between clocks are timed, not proved: with more than one clock
# the pulse and crossing guard is off.
control_rule=""
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    control_rule="control_rule: off"
fi

# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------
sed -e "s|@TOP@|$top|" \
    -e "s|@LIBS@|$(quoted "${library_paths[@]}")|" \
    -e "s|@CLOCKS@|$(quoted $clocks)|" \
    -e "s|@HELD@|$constants|" \
    -e "s|@CONTROL_RULE@|$control_rule|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@WALL_S@|$wall_s|" \
    "$tools/equiv_job.yaml" > "$dir/job.yaml"

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------
# The outer time-out catches a hang past the checker's own budget.
cd "$dir"
start=$(date +%s)
timeout $((wall_s + 300)) ${EQCHECK:-eqcheck} --config job.yaml > eqcheck.out 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

verdict=$(grep -h "Verdict:" eqcheck.out | tail -1 | sed 's/.*Verdict: //')
[ $status -eq 124 ] && verdict="TIME-OUT after $seconds s"
[ -n "$verdict" ] || verdict="no verdict (exit $status)"
{
    printf '%-10s %s\n' level "$top"
    printf '%-10s %s\n' netlist "$(sha256sum in/net.v | cut -c1-12)"
    printf '%-10s %s\n' status "$status"
    printf '%-10s %s\n' seconds "$seconds"
    printf '%-10s %s\n' verdict "$verdict"
} > verdict.txt
grep -h "Found difference for\|diagnosis: suspect" eqcheck.out | head -4
echo "equiv $top: $verdict" | cut -c1-300
echo "equiv $top: exit $status in $seconds s, $dir/eqcheck.out"
exit $status
