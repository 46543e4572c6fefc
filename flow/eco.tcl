# ----------------------------------------------------------------------------
# eco.tcl    Repair on extracted parasitics and incremental route
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/routing.tcl
source flow/[expr {$clock_plan ? "clocks_plan" : "clocks"}].tcl
source flow/spread.tcl
set source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "8_route"}]
set target [expr {[info exists ::env(ECO_TARGET)] ? $::env(ECO_TARGET) : "9_eco"}]
set reports [stage_reports $target]
set ::clock_tree_built 1
read_stage_corners $design_dir/$source.odb
routing_layers
set_dont_use $place(dont_use)
set block [ord::get_db_block]
spread_setup

# Nets that the repair changes fall back to wire-load models (EST-0027),
# which read optimistic: the second round's own figure missed sign-off's by
# 0.55 ns (run eco-r2), and each round reads the extraction of the one
# before to catch up. Placement estimates ahead of the SPEF would serve
# better, but then every cell inserted outside the repair stops the
# estimator (EST-0104, seen with insert_buffer).
read_spef -corner slow $design_dir/${source}_slow.spef
read_spef -corner fast $design_dir/${source}_fast.spef

# ============================================================================
# Before
# ============================================================================

report_checks -path_delay max -group_path_count 20 -corner slow -format full_clock_expanded > $reports/setup_before.rpt
report_checks -path_delay min -group_path_count 20 -corner fast -format full_clock_expanded > $reports/hold_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/drv_before.rpt
set wns_before [worst_slack -max]
set tns_before [total_negative_slack -max]
set hold_before [worst_slack -min]

remove_fillers

# Connections before repair, so that every net whose pins change can be
# rerouted: buffering, resizing and pin swaps all move a net's pins.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set connections [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# ============================================================================
# Repair
# ============================================================================

# New nets have no extracted parasitics, so setup is repaired with a
# margin and without buffering (below); buffers come from the design
# repair, which works to the tighter data transition. Each later round reads the
# extraction of the one before. Removing rebuffer chains here joined their pieces into long
# nets judged on one piece's parasitics, and missed sign-off by 3 ns (run
# signoff-3), so chains are removed only ahead of global route.
global_route -start_incremental

# Clock pins over the limit sit on a few tree nets whose sg13g2_buf_8
# driver has a long wire (lane 0's syndrome and solver arrays at 167 ps at
# the typical corner, run eco-r2). Each such driver is sized up one step.
set clock_sized 0
set bigger [dict create sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]
set clock_drivers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$driver ne "" && $worst > $route(clock_slew)} {
    dict set clock_drivers [$driver getName] $driver
  }
}
dict for {name inst} $clock_drivers {
  set master [[$inst getMaster] getName]
  if {[dict exists $bigger $master]} {
    replace_cell [get_cells $name] [dict get $bigger $master]
    incr clock_sized
  }
}

# A driver that is already the largest buffer can't be sized: a register of
# lane 1's Chien search hung on a sg13g2_buf_16 trunk net 250 um from its
# driver and read 153.61 ps at the typical corner (run trial-13). The pins
# over the limit on such a net get a sg13g2_buf_8 of their own, placed
# among them, up to eight pins a buffer; the timing repair below then
# sees their later clock. Only register clock pins move: a tree buffer's
# input moved so would delay its whole branch.
set clock_split 0
dict for {name inst} $clock_drivers {
  if {[dict exists $bigger [[$inst getMaster] getName]]} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    continue
  }
  set over {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {![get_property $pin is_register_clock] || [is_macro_pin $pin]} {
      continue
    }
    if {[get_property $pin slew_max] > $route(clock_slew)} {
      lassign [[$iterm getInst] getLocation] x y
      lappend over [list $x $y $pin $iterm]
    }
  }
  set over [lsort -integer -index 0 $over]
  for {set first 0} {$first < [llength $over]} {incr first 8} {
    set group [lrange $over $first [expr {$first + 7}]]
    set split_pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
      lassign $entry x y pin
      lappend split_pins $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set count [llength $group]
    incr clock_split
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $split_pins \
      -buffer_name clock_split_$clock_split -net_name clock_split_${clock_split}_net \
      -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
    # The command appends a number to the net name given
    [[lindex $group 0 3] getNet] setSigType CLOCK
  }
}

# Macro pins over their limits: flag-copy and bank 9 inputs at up to
# 0.76 ns of transition against 0.60 ns at the slow corner, driven from 270
# to 530 um away, and lane buffer read data at up to 0.08 pF against
# 0.06 pF (run trial-13). The design repair below judges the nets that it
# changes on wire-load models and left them in all three rounds. Each such
# pin, as the extraction reports it, gets a sg13g2_buf_4 at the pin: an
# input's driver then sees the wire and the macro pin only the buffer, and
# an output drives only the buffer, which drives the wire.
proc macro_pin_misses {report} {
  set block [ord::get_db_block]
  set misses {}
  set kind ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
      continue
    }
    if {$kind eq "fanout" || ![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name mterm]} {
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm $mterm]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend misses [list "$inst_name/$mterm" $iterm]
    }
  }
  close $file

  # Sorted by pin name: the handles are memory addresses, whose order
  # changes from run to run and gave the buffers other names and places
  # in two runs of one round (run det-1).
  return [lmap miss [lsort -unique -index 0 $misses] {lindex $miss 1}]
}

set macro_buffered 0
foreach iterm [macro_pin_misses $reports/drv_before.rpt] {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set loads {}
  if {[$iterm isInputSignal]} {
    lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  } else {
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
    }
  }
  set box [$iterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  incr macro_buffered
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
    -buffer_name macro_pin_$macro_buffered -net_name macro_pin_${macro_buffered}_net \
    -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

# The last round moves no macro to another tap, because no extraction
# follows it to show where the macro landed; delay cells it may still add
# or take out.
set macro_clock(retap) [expr {!([info exists ::env(ECO_LAST)] && $::env(ECO_LAST))}]
set retuned [retune_macro_clocks]
set report [open $reports/macro_clocks.rpt w]
puts $report [format "%-52s%10s  %-36s%10s" macro "advance" "change" "expected"]
foreach row $retuned {
  lassign $row name advance change expected
  puts $report [format "%-52s%10.3f  %-36s%10s" $name $advance $change \
    [expr {$expected eq "" ? "-" : [format %.3f $expected]}]]
}
close $report
puts [exec cat $reports/macro_clocks.rpt]

# Each early leaf gets as many delay cells as its gap to the threshold
# needs, at most four a round, measured again on the next extraction. The
# threshold lies 0.40 ns under the latest register, so no leaf passes it.
# At one cell a leaf a round, the three rounds could close 0.3 ns of a
# routed spread that exceeds the tree stage's by up to 0.38 ns (trial-23,
# run clock-1, section 6).
lassign [trim_early_leaves] latest_register skew_threshold skew_leaves skew_cells
lassign [balance_aclk] aclk_gap aclk_change aclk_expected

# The repair reads the nets it changes on wire-load models, which miss the
# routed wire: in trial-15 a sg13g2_buf_1 that it put on a long net read
# 0.94 ns once extracted, and another one split from it 0.79 ns. The
# weakest buffer is therefore left out of the repair.
set_dont_use sg13g2_buf_1
set_max_transition $route(data_slew) [current_design]
repair_design -slew_margin 5 -cap_margin 5
# The scan_en tree is held to the Liberty limits, as in capture
set_max_transition 1000 [current_design]
repair_scan_enable_nets -slew_margin 5 -cap_margin 5
set_max_transition $route(data_slew) [current_design]
# Each round reads its changes on estimates, and once rerouted and
# extracted they moved setup by -0.12 to +0.03 ns and hold by -0.09 to
# 0 ns against the repaired figures (trial-21's rounds and run setup-1).
# With margins of 0.05 and 0.03 ns the last round ended at +0.062 and
# +0.031 ns; with 0.2 and 0.05 ns the same routed database ended at +0.236
# and +0.050 ns for 159 more changed cells over three rounds (run setup-1,
# attempt 2).
# The last round repairs setup by sizing alone. A pin swap, a clone or a
# removed buffer changes a net's pins, and the timer then reads that net on
# wire-load models: six pin swaps read as +0.26 ns on one path, which the
# extraction after rerouting gave back (run trial-33, last round), while a
# sized cell keeps its nets and their extracted parasitics (run setup-2).
# The rounds before it keep every move but buffering, since the next
# extraction reads what they did: on trial-34's routed database, round 1
# with sizing alone left -0.075 ns for round 2 to read, and with every move
# -0.00 ns (run setup-3); with sizing alone in every round the last
# extraction read -0.0088 ns on the endpoint that trial-33 missed, whose
# path is mostly of cells that come in one size (run trial-34).
if {[info exists ::env(ECO_LAST)] && $::env(ECO_LAST)} {
  set setup_moves {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
} else {
  set setup_moves {}
}
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_passes 50 -skip_last_gasp \
  -skip_buffering {*}$setup_moves
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
set wns_repaired [worst_slack -max]
set hold_repaired [worst_slack -min]

# Only new, resized and moved cells may move in legalization. A macro
# clock buffer moves with its tap. A resized strong clock cell is FIRM from
# the tree stage and is freed for it.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Sized-up tree drivers and new clock buffers keep the distance too, and
# they move rather than the cells around them. A moved cell's nets are
# rerouted with the rest.
set spread_moved [spread_clock_cells $changed]
foreach inst $spread_moved {
  if {[lsearch -exact $changed $inst] < 0} {
    lappend changed $inst
  }
}

# The wires of every net on a new or resized cell, and of every net whose
# pins changed, are taken up, so that the router reconnects them.
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set nets $name $net
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
fill_rows
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# ============================================================================
# Detailed route
# ============================================================================

set drc_report $reports/drc.rpt
detailed_route -output_drc $drc_report -verbose 1

lassign [antenna_rounds $reports $drc_report] round antenna_nets

# ============================================================================
# Reports
# ============================================================================

set markers [count_markers $drc_report]
set routed [design_is_routed]

set summary [open $reports/summary.rpt w]
puts $summary [format "%-28s%14.3f" "extracted wns ns" $wns_before]
puts $summary [format "%-28s%14.3f" "extracted tns ns" $tns_before]
puts $summary [format "%-28s%14.3f" "extracted hold ns" $hold_before]
puts $summary [format "%-28s%14.3f" "repaired wns ns" $wns_repaired]
puts $summary [format "%-28s%14.3f" "repaired hold ns" $hold_repaired]
puts $summary [format "%-28s%14d" "clock drivers sized up" $clock_sized]
puts $summary [format "%-28s%14d" "macros outside the window" [llength $retuned]]
puts $summary [format "%-28s%14.3f" "latest register ns" $latest_register]
puts $summary [format "%-28s%14d" "early leaves delayed" $skew_leaves]
puts $summary [format "%-28s%14d" "early leaf delay cells" $skew_cells]
puts $summary [format "%-28s%14d" "clock pins split off" $clock_split]
puts $summary [format "%-28s%14d" "macro pins buffered" $macro_buffered]
puts $summary [format "%-28s%14.3f" "aclk after clk ns" $aclk_gap]
puts $summary [format "%-28s%14s" "aclk root change" [string map {" " :} $aclk_change]]
puts $summary [format "%-28s%14.3f" "aclk after clk expected ns" $aclk_expected]
puts $summary [format "%-28s%14d" "strong cells moved" [llength $spread_moved]]
puts $summary [format "%-28s%14d" "strong cells too close" [llength [spread_pairs]]]
puts $summary [format "%-28s%14d" "changed cells" [llength $changed]]
puts $summary [format "%-28s%14d" "rerouted nets" [dict size $nets]]
puts $summary [format "%-28s%14d" "antenna rounds" $round]
puts $summary [format "%-28s%14d" "antenna nets" $antenna_nets]
puts $summary [format "%-28s%14d" "drc markers" $markers]
puts $summary [format "%-28s%14s" "all nets routed" [expr {$routed ? "yes" : "no"}]]
close $summary
puts [exec cat $reports/summary.rpt]

write_db $design_dir/$target.odb
if {!$routed} {
  error "eco: nets left unrouted"
}
