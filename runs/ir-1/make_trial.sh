#!/bin/bash
# ----------------------------------------------------------------------------
# make_trial.sh    Trial copy of a grid script on a routed database
# ----------------------------------------------------------------------------

# usage: make_trial.sh PDN_TCL SETTINGS_TCL OUT_TCL
set -euo pipefail
pdn=$1
settings=$2
out=$3

# Trial inputs and outputs
sed -e "s|^source flow/settings.tcl|source $settings|" \
    -e 's|^set reports \[stage_reports 3_pdn\]|set reports $::env(GRID_REPORTS)\nfile mkdir $reports|' \
    -e 's|^read_stage \$design_dir/2_scan.odb|read_stage $::env(GRID_IN)\nsource runs/ir-1/strip_supply.tcl|' \
    -e 's|^write_db \$design_dir/3_pdn.odb|write_db $::env(GRID_OUT)|' \
    "$pdn" > "$out"
grep -q 'GRID_IN' "$out"
grep -q 'GRID_OUT' "$out"
grep -q "source $settings" "$out"
