#!/bin/bash
# ----------------------------------------------------------------------------
# commands.sh    Commands of the rail end strap experiment
# ----------------------------------------------------------------------------

# Every step reads trial-13 only
set -euo pipefail
# Run from the checkout's root. RELEASE names the build folder of trial-13.
release=${RELEASE:-build/rosella}
trial=build/ir-trial
scratch=runs/ir-1

# Hot spots and the grid around them
mkdir -p $trial/grid
env GRID_DB=$release/final.odb GRID_OUT=$trial/grid/final.txt THREADS=4 \
  openroad -threads 4 -exit $scratch/dump_grid.tcl
python3 $scratch/hot_spots.py $release/power
python3 $scratch/rail_feeds.py $trial/grid/final.txt --worst 45 \
  --near 2567.5,687.5,VDD 3332.5,1537.5,VDD 12.5,1382.5,VDD 662.5,1207.5,VDD 467.5,752.5,VSS 2987.5,707.5,VSS
python3 $scratch/feed_distance.py $trial/grid/final.txt $release/power

# Inputs copied
cp $release/final.odb $trial/final.odb
for case in before after reach50; do
  mkdir -p $trial/$case/power
  cp $release/power/{workload,capacity,virus}.saif $release/power/virus.log $release/power/taps_V*.loc $trial/$case/power/
done


# The grid of trial-13's commit, the grid with rail end straps, and the same at 50 um
for case in original proposed reach50; do
  mkdir -p $trial/$case
done
git show 52fc9c1:flow/pdn.tcl > $trial/original/pdn.tcl
git show 52fc9c1:flow/settings.tcl > $trial/original/settings.tcl
cp flow/pdn.tcl flow/settings.tcl $trial/proposed/
sed 's/^set pdn(end_reach) .*/set pdn(end_reach)         50.0/' flow/settings.tcl > $trial/reach50/settings.tcl
$scratch/make_trial.sh $trial/original/pdn.tcl $trial/original/settings.tcl $trial/original/trial.tcl
$scratch/make_trial.sh $trial/proposed/pdn.tcl $trial/proposed/settings.tcl $trial/proposed/trial.tcl
$scratch/make_trial.sh $trial/proposed/pdn.tcl $trial/reach50/settings.tcl $trial/reach50/trial.tcl

# Grid rebuilt on the routed copy, then the project's analysis
for case in before after reach50; do
  script=$trial/original/trial.tcl
  [ $case = after ] && script=$trial/proposed/trial.tcl
  [ $case = reach50 ] && script=$trial/reach50/trial.tcl
  env THREADS=4 GRID_IN=$trial/final.odb GRID_OUT=$trial/$case/grid.odb GRID_REPORTS=$trial/$case/reports \
    openroad -threads 4 -exit $script > $trial/$case/grid.log 2>&1
  env THREADS=4 POWER_DB=$trial/$case/grid.odb POWER_SPEF=$release/views/rosella_typ.spef POWER_DIR=$trial/$case/power \
    /usr/bin/time -v -o $trial/$case/power/time.txt openroad -threads 4 -exit flow/power.tcl > $trial/$case/power/analysis.log 2>&1
  python3 scripts/ir_map.py $trial/$case/power
done

# Rebuilt grids against trial-13 and each other
for case in before after; do
  env GRID_DB=$trial/$case/grid.odb GRID_OUT=$trial/grid/$case.txt THREADS=4 openroad -threads 4 -exit $scratch/dump_grid.tcl
done
grep -v "^row\|^macro\|^obstruction" $trial/grid/final.txt | sort > $trial/grid/f.s
grep -v "^row\|^macro\|^obstruction" $trial/grid/before.txt | sort > $trial/grid/b.s
grep -v "^row\|^macro\|^obstruction" $trial/grid/after.txt | sort > $trial/grid/a.s
cmp $trial/grid/f.s $trial/grid/b.s
comm -13 $trial/grid/b.s $trial/grid/a.s > $trial/grid/added.txt
comm -23 $trial/grid/b.s $trial/grid/a.s > $trial/grid/removed.txt

# Figures
python3 $scratch/compare.py $trial/before/power $trial/after/power --straps $trial/after/reports/end_straps.rpt
python3 $scratch/compare.py $trial/before/power $trial/reach50/power
python3 $scratch/feed_distance.py $trial/grid/after.txt $trial/after/power
python3 $scratch/track_cost.py $trial/after/reports/end_straps.rpt
openroad -python -exit $scratch/signal_overlap.py $trial/after/grid.odb $trial/grid/added.txt $trial/after/signal_overlap.rpt
openroad -python -exit $scratch/supply_check.py $trial/after/grid.odb $trial/grid/added.txt
