#!/bin/bash
# eco_rounds.sh    Run setup-3: the three ECO rounds and their extractions on
# a routed database, with this checkout's flow/eco.tcl, and func setup at
# the slow corner on the last round's own extraction
#
# Usage, from a checkout:
#   bash runs/setup-3/eco_rounds.sh ROUTED_DIR WORK_DIR THREADS
# ROUTED_DIR holds 8_route.odb and its slow and fast SPEF (a run's
# build/rosella); WORK_DIR gets links to them and every round's output.
set -e
routed=$1
work=$2
threads=$3
mkdir -p "$work/rosella"
for file in 8_route.odb 8_route_slow.spef 8_route_fast.spef; do
  ln -sfn "$routed/$file" "$work/rosella/$file"
done
export DESIGN_DIR=$work/rosella TMPDIR=/tmp
run() {
  local name=$1 script=$2
  /usr/bin/time -f "$name %e s, peak %M kB" -o "$work/$name.time" \
    openroad -threads "$threads" -exit "$script" > "$work/$name.log" 2>&1
  if grep -E '^\[ERROR|\[WARNING STA-[0-9]+\].*(not found|no valid objects)' "$work/$name.log"; then
    echo "$name: errors in $work/$name.log"
    exit 1
  fi
}
ECO_SOURCE=8_route ECO_TARGET=9_eco run eco flow/eco.tcl
ECO_SOURCE=9_eco run extract2 flow/extract.tcl
ECO_SOURCE=9_eco ECO_TARGET=9_eco2 run eco2 flow/eco.tcl
ECO_SOURCE=9_eco2 run extract3 flow/extract.tcl
ECO_SOURCE=9_eco2 ECO_TARGET=9_eco3 ECO_LAST=1 run eco3 flow/eco.tcl
ECO_SOURCE=9_eco3 run extract4 flow/extract.tcl
ECO_SOURCE=9_eco3 run setup runs/setup-2/setup.tcl
for round in 9_eco 9_eco2 9_eco3; do
  echo "$round: $(grep -E '^(extracted wns|repaired wns|changed cells|drc markers)' "$work/rosella/reports/$round/summary.rpt" | awk '{print $NF}' | tr '\n' ' ')"
done
grep '^STA' "$work/setup.log"
