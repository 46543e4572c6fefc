#!/bin/bash
# ----------------------------------------------------------------------------
# eco_margins.sh    The three ECO rounds again with other repair margins
# ----------------------------------------------------------------------------

# usage: eco_margins.sh CHECKOUT ROUTED_DESIGN_DIR WORK SETUP_MARGIN HOLD_MARGIN THREADS
# Runs the ECO stage of CHECKOUT (three rounds, each on the extraction of
# the one before, as make runs them) from ROUTED_BUILD's routed database in
# WORK (ROUTED_DESIGN_DIR is a build folder's rosella/), with the setup and hold margins of the repair set as given, then
# reads each round's extracted slack (runs/det-1/round_figures.tcl) and
# checks the last round's limits in func at both corners (flow/eco_check.tcl).
set -euo pipefail
checkout=$(realpath "$1")
routed=$2
work=$(realpath -m "$3")
setup=$4
hold=$5
threads=$6

mkdir -p "$work/rosella"
for file in 8_route.odb 8_route_slow.spef 8_route_fast.spef; do
  test -s "$routed/$file"
  ln -sf "$(realpath "$routed/$file")" "$work/rosella/$file"
done
sed -e "s/repair_timing -setup -setup_margin 0.05 /repair_timing -setup -setup_margin $setup /" \
    -e "s/repair_timing -hold -hold_margin 0.03 /repair_timing -hold -hold_margin $hold /" \
  "$checkout/flow/eco.tcl" > "$work/eco_margins.tcl"
grep -q "setup_margin $setup " "$work/eco_margins.tcl"
grep -q "hold_margin $hold " "$work/eco_margins.tcl"
figures=$(realpath "$(dirname "$0")/../det-1/round_figures.tcl")

cd "$checkout"
export DESIGN_DIR="$work/rosella" THREADS=$threads
run() {  # run LOG SCRIPT [VAR=VALUE...]
  local log=$1 script=$2
  shift 2
  if ! env "$@" /usr/bin/time -f "$log %e s, peak %M kB" openroad -threads "$threads" -exit "$script" \
    > "$work/$log.log" 2>&1; then
    tail -3 "$work/$log.log"
    exit 1
  fi
  tail -1 "$work/$log.log"
  if grep -E '^\[ERROR' "$work/$log.log"; then exit 1; fi
}
source=8_route
round=1
for target in 9_eco 9_eco2 9_eco3; do
  last=()
  if [ $target = 9_eco3 ]; then last=(ECO_LAST=1); fi
  # A round whose extraction is there is not run again, so that a stopped
  # run goes on from its last whole round
  if [ ! -s "$work/rosella/${target}_fast.spef" ]; then
    run eco$round "$work/eco_margins.tcl" ECO_SOURCE=$source ECO_TARGET=$target "${last[@]}"
    run extract$round flow/extract.tcl ECO_SOURCE=$target
  fi
  echo "round $round:"
  ECO_SOURCE=$target openroad -threads "$threads" -exit "$figures" | grep extracted
  source=$target
  round=$((round + 1))
done
for corner in slow fast; do
  run check_$corner flow/eco_check.tcl CHECK_MODE=func CHECK_CORNER=$corner ECO_SOURCE=9_eco3
  cat "$work/rosella/reports/9_eco3_check/summary_func_$corner.rpt" 2>/dev/null || true
done
