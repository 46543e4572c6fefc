#!/bin/bash
# tree_variants.sh    Run clock-2: the tree builder's options on one placement
#
# Usage, from a checkout whose build folder holds trial-33's databases and
# whose flow/cts.tcl builds the tree every 200 um (commit 7f2946c):
#   bash runs/clock-2/tree_variants.sh /var/cache/clock-2
# Each variant reads trial-33's 5_detail_place.odb, builds the trees as the
# tree stage does, and stops before the macro clock taps, printing the mean,
# earliest and latest arrival at the clk register pins (macro clock pins
# included) and the number of the tree builder's delay buffers.
set -e
out=$1
cut=$(grep -n 'lassign \[register_arrivals\] register_latency' flow/cts.tcl | cut -d: -f1)
head -n "$cut" flow/cts.tcl > "$out/base.tcl"
cat >> "$out/base.tcl" <<'TCL'
lassign [register_arrivals] m e l
puts [format "CTSX register mean %.3f early %.3f late %.3f spread %.3f" $m $e $l [expr {$l-$e}]]
set n 0
foreach inst [$block getInsts] {
  if {[string match delaybuf* [$inst getName]]} {
    incr n
  }
}
puts "CTSX delaybufs $n"
exit
TCL
variant() {
  local name=$1
  shift
  mkdir -p "$out/$name/rosella"
  ln -sfn "$PWD/build/rosella/5_detail_place.odb" "$out/$name/rosella/5_detail_place.odb"
  cp "$out/base.tcl" "$out/$name.tcl"
  for edit in "$@"; do
    sed -i "$edit" "$out/$name.tcl"
  done
  DESIGN_DIR=$out/$name/rosella openroad -threads 2 -exit "$out/$name.tcl" > "$out/$name.log" 2>&1 &
}
variant d200
variant d250 's/-distance_between_buffers 200/-distance_between_buffers 250/'
variant d300 's/-distance_between_buffers 200/-distance_between_buffers 300/'
variant d400 's/-distance_between_buffers 200/-distance_between_buffers 400/'
variant m150 's/-macro_clustering_max_diameter 300/-macro_clustering_max_diameter 150/'
variant root16 's/-root_buf sg13g2_buf_8/-root_buf sg13g2_buf_16/' \
  's/-buf_list {sg13g2_buf_4 sg13g2_buf_8}/-buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}/'
wait
grep -H CTSX "$out"/*.log
