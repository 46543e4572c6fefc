#!/bin/bash
# last_round.sh    Run setup-2: the last ECO round again, on trial-33's round-2
# database and extraction, with this checkout's flow/eco.tcl
#
# Usage, from a checkout whose build folder holds trial-33's databases:
#   bash runs/setup-2/last_round.sh
set -e
export DESIGN_DIR=build/rosella TMPDIR=/tmp
ECO_SOURCE=9_eco2 ECO_TARGET=9_eco3x ECO_LAST=1 openroad -threads 8 -exit flow/eco.tcl > build/eco3x.log 2>&1
ECO_SOURCE=9_eco3x openroad -threads 8 -exit flow/extract.tcl > build/extract3x.log 2>&1
ECO_SOURCE=9_eco3x openroad -threads 4 -exit runs/setup-2/setup.tcl > build/setup3x.log 2>&1
grep -A8 '^extracted wns' build/eco3x.log
grep '^STA' build/setup3x.log
