#!/bin/bash
# ----------------------------------------------------------------------------
# eco_round3.sh    trial-17's third ECO round again with the early-leaf change
# ----------------------------------------------------------------------------

# Run from a checkout of commit d4f0b50 whose build/rosella holds trial-17's
# 9_eco2.odb and its three SPEF files; BASE names a folder holding trial-17's
# own 9_eco3.odb. Each database is extracted the same way and given the
# project's clock check and a two-corner timing report.
set -euo pipefail
base=${BASE:?folder with trial-17's 9_eco3.odb}
ECO_SOURCE=9_eco2 ECO_TARGET=9_eco3 ECO_LAST=1 openroad -threads 12 -exit flow/eco.tcl > build/eco3.log 2>&1
ECO_SOURCE=9_eco3 openroad -threads 12 -exit flow/extract.tcl > build/extract3.log 2>&1
DESIGN_DIR=$base ECO_SOURCE=9_eco3 openroad -threads 12 -exit flow/extract.tcl > build/extract_base.log 2>&1
openroad -python -exit scripts/check_clocks.py build/rosella/9_eco3.odb --spef build/rosella/9_eco3_slow.spef \
  > build/clock_check_new.log 2>&1 || true
openroad -python -exit scripts/check_clocks.py $base/9_eco3.odb --spef $base/9_eco3_slow.spef \
  > build/clock_check_base.log 2>&1 || true
STA_DB=9_eco3 openroad -threads 12 -exit runs/trial-17/eco_sta.tcl > build/sta_new.log 2>&1
DESIGN_DIR=$base STA_DB=9_eco3 openroad -threads 12 -exit runs/trial-17/eco_sta.tcl > build/sta_base.log 2>&1
tail -n 1 build/clock_check_new.log build/clock_check_base.log
grep -h '^worst slack' build/sta_new.log build/sta_base.log
