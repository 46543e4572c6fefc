#!/bin/bash
# ----------------------------------------------------------------------------
# tree_attempt.sh    Route and ECO after a tree stage of another flow
# ----------------------------------------------------------------------------

# usage: tree_attempt.sh CHECKOUT CTS_DESIGN_DIR WORK THREADS
# Routes CTS_DESIGN_DIR's 7_cts.odb with CHECKOUT's route stage in WORK,
# extracts it, and runs the three ECO rounds with the flow's own margins
# (eco_margins.sh with 0.05 and 0.03 ns, which leaves the script as it is).
set -euo pipefail
checkout=$(realpath "$1")
cts=$2
work=$(realpath -m "$3")
threads=$4
here=$(realpath "$(dirname "$0")")

mkdir -p "$work/routed/rosella"
test -s "$cts/7_cts.odb"
ln -sf "$(realpath "$cts/7_cts.odb")" "$work/routed/rosella/7_cts.odb"
cd "$checkout"
export DESIGN_DIR="$work/routed/rosella" THREADS=$threads
for stage in route extract; do
  if ! /usr/bin/time -f "$stage %e s, peak %M kB" openroad -threads "$threads" -exit flow/$stage.tcl \
      > "$work/$stage.log" 2>&1; then
    tail -3 "$work/$stage.log"
    exit 1
  fi
  tail -1 "$work/$stage.log"
  if grep -E '^\[ERROR' "$work/$stage.log"; then exit 1; fi
done
grep -E "wns|hold|markers" "$work/route.log" | tail -6
"$here/eco_margins.sh" "$checkout" "$work/routed/rosella" "$work/eco" 0.05 0.03 "$threads"
