#!/bin/bash
# ----------------------------------------------------------------------------
# capture_round.sh    A fourth ECO round that sizes up scan_en buffers
# ----------------------------------------------------------------------------

# usage: capture_round.sh CHECKOUT DESIGN_DIR WORK THREADS SIZING
# Runs the ECO script of CHECKOUT once more on DESIGN_DIR's last round
# (9_eco3) in WORK, with the Tcl file SIZING inserted ahead of the repair
# (scan_enable_sizing.tcl sizes every sg13g2_buf_1 and sg13g2_buf_2 of the
# buffer tree behind the scan_en input to sg13g2_buf_4;
# scan_enable_gate_sizing.tcl only those on the paths from scan_en to the
# clock gates' SCE pins), extracts the result, and reads the worst setup
# and hold slack in capture and func at the slow and fast corners before
# and after, each on its round's own extraction (capture_figures.tcl).
set -euo pipefail
checkout=$(realpath "$1")
design=$(realpath "$2")
work=$(realpath -m "$3")
threads=$4
sizing=$(realpath "$5")
here=$(realpath "$(dirname "$0")")

mkdir -p "$work/rosella"
for file in 9_eco3.odb 9_eco3_slow.spef 9_eco3_fast.spef; do
  test -s "$design/$file"
  ln -sf "$design/$file" "$work/rosella/$file"
done

# The sizing goes in ahead of the repair, so that the repair judges it
anchor='^set_dont_use sg13g2_buf_1$'
test "$(grep -c "$anchor" "$checkout/flow/eco.tcl")" = 1
sed "/$anchor/e cat $sizing" "$checkout/flow/eco.tcl" > "$work/eco_capture.tcl"
grep -q 'scan_en buffers sized' "$work/eco_capture.tcl"

cd "$checkout"
export DESIGN_DIR="$work/rosella"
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
run eco4 "$work/eco_capture.tcl" ECO_SOURCE=9_eco3 ECO_TARGET=9_eco4 ECO_LAST=1
grep -E 'scan_en buffers sized' "$work/eco4.log"
run extract4 flow/extract.tcl ECO_SOURCE=9_eco4
for source in 9_eco3 9_eco4; do
  for mode in capture func; do
    for corner in slow fast; do
      run figures_${source}_${mode}_$corner "$here/capture_figures.tcl" \
        ECO_SOURCE=$source CHECK_MODE=$mode CHECK_CORNER=$corner
      grep -E ' wns ns' "$work/figures_${source}_${mode}_$corner.log" | sed "s/^/$source /"
    done
  done
done
for check in func_slow func_fast capture_slow capture_fast; do
  run check_$check flow/eco_check.tcl CHECK_MODE=${check%_*} CHECK_CORNER=${check#*_} ECO_SOURCE=9_eco4
  grep 'limit misses' "$work/check_$check.log"
done
grep -E 'drc markers|changed cells|rerouted nets' "$work/rosella/reports/9_eco4/summary.rpt"
