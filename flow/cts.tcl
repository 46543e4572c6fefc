# ----------------------------------------------------------------------------
# cts.tcl    Clock trees, macro clock advance and timing repair
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/spread.tcl
set reports [stage_reports 7_cts]

set ::clock_tree_built 0
read_stage_corners $design_dir/5_detail_place.odb
routing_layers
set_dont_use $place(dont_use)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Macro clock pins
# ============================================================================

# The SRAM clock pins are taken off the tree here and hung back on it after
# the register tree is built, earlier than the registers by the advance
# below. The tree builder would otherwise balance them with the flops.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pins {}
  set root ""
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set root [[$iterm getNet] getName]
      lappend clock_pins $iterm
      $iterm disconnect
    }
  }
  lappend macro_clocks [list $inst $root $clock_pins]
}

# ============================================================================
# Clock trees
# ============================================================================

# Liberty's fanout limit of 8 binds the tree too, so leaves take at most
# eight sinks. Long tree wires are buffered every 300 um: at 100 um the
# trunk across the 3.4 mm die took 28 levels and 4.3 ns (run trial-6), and
# on trial-33's placement the register latency at the tree stage was
# 4.280 ns at 200 um and 3.822 ns at 300 um, against at most 4.0 ns after
# routing (run clock-2).
# Leaves of sg13g2_buf_2 gave 158.75 ps at a clock pin at the typical
# corner against the specification's 150 ps (run signoff-1), so the tree is
# built of the two stronger buffers and its nets repaired to 150 ps at the
# slow corner.
# The tree builder puts the 217 clock pins that are not register pins (the
# clock gates among them) on a tree of their own and delays the register
# tree to match it. With its default clusters of up to 1,406 um, four such
# pins shared each leaf of that tree, and on main's RTL the register
# arrivals spread over 1.397 ns at the tree stage; with clusters of 300 um
# the same placement gave 1.205 ns and a register latency of 4.280 ns
# against 4.415 ns (run trial-32, recorded with run trial-31, section 3).
set_max_transition -clock_path 0.15 [all_clocks]
repair_clock_inverters
clock_tree_synthesis \
  -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300 \
  -balance_levels \
  -apply_ndr none \
  -macro_clustering_max_diameter 300 \
  -repair_clock_nets

# The tree builder can leave a root buffer over the fanout limit (16 loads
# on aclk). Such nets are split into groups of eight nearby loads, each
# behind a buffer of its own at the group's centre. insert_buffer crashes
# on these nets, so the split is made in the database.
set split_master [[ord::get_db] findMaster sg13g2_buf_8]
set splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    incr splits
    set buffer [odb::dbInst_create $block $split_master clock_split_$splits]
    set branch [odb::dbNet_create $block clock_split_net_$splits]
    $branch setSigType CLOCK
    set sum_x 0
    set sum_y 0
    set group [lrange $loads $first [expr {$first + 7}]]
    foreach load $group {
      set iterm [lindex $load 1]
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
}

set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

# ============================================================================
# Macro clock advance
# ============================================================================

# Data and mask inputs of every macro need 0.91 ns of hold at the slow
# corner, and the shortest register launch is about 0.35 ns of clock to Q,
# so a macro clocked with its registers would need some 0.6 ns of delay
# cells on each of about 900 inputs. The read side has 1.2 ns of margin
# after a 7.32 ns access and gains whatever the macro clock is advanced.
# Macro clocks are therefore advanced by 0.6 ns at the slow corner, which
# leaves the address path (about 5 ns spare) and the write data path to
# pay for it in setup.
# Within 400 um the south banks found no tap early enough and got 0.1 ns
# or less (run trial-9), so taps are searched across 1,200 um.
set advance 0.6
set reach   [expr {round(1200.0 * $dbu)}]
set leaf    sg13g2_buf_8

# Mean, earliest and latest arrival at the clk registers, slow corner
proc register_arrivals {{clock clk}} {
  set total 0.0
  set count 0
  set early ""
  set late ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set total [expr {$total + $arrival}]
    incr count
    set early [expr {$early eq "" ? $arrival : min($early, $arrival)}]
    set late [expr {$late eq "" ? $arrival : max($late, $arrival)}]
  }
  return [list [expr {$total / max(1, $count)}] $early $late]
}

# Tree nets below a root, found by walking through buffers
proc tree_nets {root} {
  set block [ord::get_db_block]
  set nets [list [$block findNet $root]]
  set index 0
  while {$index < [llength $nets]} {
    set net [lindex $nets $index]
    incr index
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
        set load [[[$iterm getInst] findITerm X] getNet]
        if {$load ne "NULL"} {
          lappend nets $load
        }
      }
    }
  }
  return $nets
}

# Arrival and place of a net's driver
proc driver_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      return [list [get_property $pin arrival_max_rise] {*}[$inst getLocation]]
    }
  }
  return ""
}

# Tree net within reach whose driver arrives nearest the wanted time. A
# tap keeps at least one spare load below the fanout limit of 8.
proc nearest_tap {nets x y wanted reach} {
  set best ""
  set best_gap ""
  foreach net $nets {
    if {[llength [$net getITerms]] >= 8 || [string match macro_clock_* [$net getName]]} {
      continue
    }
    set driver [driver_arrival $net]
    if {$driver eq ""} {
      continue
    }
    lassign $driver arrival driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} {
      continue
    }
    set gap [expr {abs($arrival - $wanted)}]
    if {$best_gap eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  return $best
}

# ============================================================================
# aclk balanced to clk
# ============================================================================

# aclk is clk divided by two outside the block, and the two are timed as
# synchronous clocks, so the aclk registers must be clocked when the clk
# registers are. The aclk tree is small and would be some 3.8 ns early
# (run trial-6), which costs hold buffers on every aclk to clk path and
# setup on every clk to aclk path. Delay cells go between the aclk port and
# its tree until the mean register arrivals agree within one buffer.
proc insert_root_delay {port_net master name} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set where ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      if {$where eq ""} {
        set where [[$iterm getInst] getLocation]
      }
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$cell findITerm A] connect $port_net
  [$cell findITerm X] connect $net
  $cell setLocation {*}$where
  $cell setPlacementStatus PLACED
}

set aclk_net [$block findNet aclk]
set delay_cells 0
set gap [expr {[lindex [register_arrivals clk] 0] - [lindex [register_arrivals aclk] 0]}]
set gap_before $gap
foreach {master step} {sg13g2_dlygate4sd3_1 0.5 sg13g2_buf_8 0.08} {
  while {$gap > $step && $delay_cells < 60} {
    incr delay_cells
    insert_root_delay $aclk_net $master aclk_delay_$delay_cells
    estimate_parasitics -placement
    set gap [expr {[lindex [register_arrivals clk] 0] - [lindex [register_arrivals aclk] 0]}]
  }
}
set gap_after $gap

lassign [register_arrivals] register_latency
set target [expr {$register_latency - $advance}]

# First taps, with 0.15 ns assumed for the added buffer and its wires. All
# taps are chosen before any edit, so that the timer is updated only once.
set taps {}
foreach entry $macro_clocks {
  lassign $entry inst root clock_pins
  if {$root eq "" || [llength $clock_pins] == 0} {
    continue
  }
  set box [[lindex $clock_pins 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nets [tree_nets $root]
  set tap [nearest_tap $nets $pin_x $pin_y [expr {$target - 0.15}] $reach]
  if {$tap eq ""} {
    error "no clock tap within reach of [$inst getName]"
  }
  lappend taps [list $inst $clock_pins $tap $pin_x $pin_y $nets]
}

set leaf_master [[ord::get_db] findMaster $leaf]
set buffers {}
foreach tap $taps {
  lassign $tap inst clock_pins net_in pin_x pin_y
  set buffer [odb::dbInst_create $block $leaf_master macro_clock_[$inst getId]]
  set net [odb::dbNet_create $block macro_clock_net_[$inst getId]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $net_in
  [$buffer findITerm X] connect $net
  foreach iterm $clock_pins {
    $iterm connect $net
  }
  set offset [expr {[$inst getOrient] eq "MX" ? round(10.0 * $dbu) : -round(14.0 * $dbu)}]
  $buffer setLocation $pin_x [expr {$pin_y + $offset}]
  $buffer setPlacementStatus PLACED
  lappend buffers $buffer
}
estimate_parasitics -placement

# Second taps, with the delay measured through each added buffer
set retaps {}
foreach tap $taps buffer $buffers {
  lassign $tap inst clock_pins net_in pin_x pin_y nets
  set pin [get_pins [$inst getName]/[[[lindex $clock_pins 0] getMTerm] getName]]
  set delay [expr {[get_property $pin arrival_max_rise] - [lindex [driver_arrival $net_in] 0]}]
  set retap [nearest_tap $nets $pin_x $pin_y [expr {$target - $delay}] $reach]
  lappend retaps [expr {$retap eq "" ? $net_in : $retap}]
}
set advance_rows {}
foreach tap $taps buffer $buffers retap $retaps {
  lassign $tap inst clock_pins
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $retap
  lappend advance_rows [list [$inst getName] [$retap getName] [lindex $clock_pins 0]]
}
global_connect

# The tree is legalized here, so that the gate drivers below see where
# each clock gate lands.
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Clock gate outputs
# ============================================================================

# The tree builder moves a clock gate between its driver and its first
# buffer, and the legalization above moves it again where the rows are
# full. Lane 0's syndrome count gate, a sg13g2_slgcp_1 (the only size), so
# came to lie 197 um from its first buffer and drove 0.16 pF at 1.04 ns of
# transition: its registers arrived 0.4 ns after the rest, which set the
# register skew at 1.032 ns against 0.97 ns (run trial-17). A gate whose
# output net reads over the clock slew limit now drives a sg13g2_buf_8
# beside it, which drives the wire.
set gate_drivers 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set gclk [$inst findITerm GCLK]
  set net [$gclk getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  set load_iterm NULL
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend loads $pin
    set load_iterm $iterm
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst <= $route(clock_slew) || ![llength $loads]} {
    continue
  }
  lassign [$inst getLocation] x y
  incr gate_drivers
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
    -buffer_name gate_drive_$gate_drivers -net_name gate_drive_${gate_drivers}_net \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  # The command appends a number to the names given
  $net setSigType CLOCK
  [$load_iterm getNet] setSigType CLOCK
}
if {$gate_drivers > 0} {
  detailed_placement
  estimate_parasitics -placement
}

# ============================================================================
# Strong clock cells
# ============================================================================

# The virus drop clustered where sg13g2_buf_16 trunk and delay buffers and
# sg13g2_buf_8 leaves stood a few um apart on lane 0's logic (run
# trial-19). Close pairs are taken apart before the repair sees the tree.
spread_setup
set spread_moved [llength [spread_clock_cells]]
estimate_parasitics -placement

# ============================================================================
# Timing repair
# ============================================================================

report_clock_skew -setup > $reports/skew_before_repair.rpt

# Setup repair works every violating endpoint, capped in passes, because
# the storage paths miss by more than sizing and buffering can recover; with
# only the worst endpoint worked, one cell changed (run trial-6). Hold repair runs at both corners
# with margin, and may touch setup-failing paths, since hold is the one that
# a later netlist change cannot mend.
set hold_margin 0.08
set before [llength [$block getInsts]]
repair_design
set after_design [llength [$block getInsts]]
repair_timing -setup -repair_tns 100 -max_passes 50 -skip_last_gasp
set after_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
set after_hold [llength [$block getInsts]]

# A hold buffer can land on a setup path that shares its driver, which
# took WNS from -0.07 to -0.65 ns on a 32-bit counter in u_regs (run
# trial-7). Setup is repaired once more and hold checked again after it.
repair_timing -setup -repair_tns 100 -max_passes 50 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
set after_second [llength [$block getInsts]]
detailed_placement

# Repair and legalization move the tree's arrivals, which left macros
# advanced by 0.33 to 0.96 ns (run trial-10). A macro outside the window is
# moved to another tap with the delay through its buffer as measured now,
# and hold and setup are repaired again.
set window {0.45 0.75}
estimate_parasitics -placement
lassign [register_arrivals] settled_mean
set retuned 0
foreach tap $taps buffer $buffers {
  lassign $tap inst clock_pins net_in pin_x pin_y nets
  set pin [get_pins [$inst getName]/[[[lindex $clock_pins 0] getMTerm] getName]]
  set arrival [get_property $pin arrival_max_rise]
  set advance_now [expr {$settled_mean - $arrival}]
  if {$advance_now >= [lindex $window 0] && $advance_now <= [lindex $window 1]} {
    continue
  }
  set current [[$buffer findITerm A] getNet]
  set delay [expr {$arrival - [lindex [driver_arrival $current] 0]}]
  set retap [nearest_tap $nets $pin_x $pin_y [expr {$settled_mean - $advance - $delay}] $reach]
  if {$retap ne "" && $retap ne $current} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $retap
    incr retuned
  }
}
if {$retuned > 0} {
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
  repair_timing -setup -repair_tns 100 -max_passes 50 -skip_last_gasp
  detailed_placement
}
check_placement -verbose
global_connect

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_clock_skew -setup > $reports/skew.rpt
report_clock_skew -hold >> $reports/skew.rpt
report_clock_latency > $reports/latency.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/drv.rpt

set clock_buffers 0
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    incr clock_buffers
  }
}

lassign [register_arrivals] latency_mean latency_early latency_late
set report [open $reports/macro_clocks.rpt w]
puts $report [format "%-56s%12s%12s" macro "slow ns" "advance ns"]
foreach row $advance_rows {
  lassign $row name tap iterm
  set arrival [get_property [get_pins $name/[[$iterm getMTerm] getName]] arrival_max_rise]
  puts $report [format "%-56s%12.3f%12.3f" $name $arrival [expr {$latency_mean - $arrival}]]
}
close $report

set summary [open $reports/summary.rpt w]
puts $summary [format "%-28s%14.3f" "register latency ns" $latency_mean]
puts $summary [format "%-28s%14.3f" "register arrival spread ns" [expr {$latency_late - $latency_early}]]
puts $summary [format "%-28s%14.3f" "aclk gap before ns" $gap_before]
puts $summary [format "%-28s%14.3f" "aclk gap after ns" $gap_after]
puts $summary [format "%-28s%14d" "aclk delay cells" $delay_cells]
puts $summary [format "%-28s%14d" "clock buffers" $clock_buffers]
puts $summary [format "%-28s%14d" "strong clock cells" [llength [strong_clock_cells]]]
puts $summary [format "%-28s%14d" "strong cells moved" $spread_moved]
puts $summary [format "%-28s%14d" "strong cells too close" [llength [spread_pairs]]]
puts $summary [format "%-28s%14d" "clock gate drivers" $gate_drivers]
puts $summary [format "%-28s%14d" "design repair cells" [expr {$after_design - $before}]]
puts $summary [format "%-28s%14d" "setup repair cells" [expr {$after_setup - $after_design}]]
puts $summary [format "%-28s%14d" "hold repair cells" [expr {$after_hold - $after_setup}]]
puts $summary [format "%-28s%14d" "second repair cells" [expr {$after_second - $after_hold}]]
puts $summary [format "%-28s%14d" "macros retuned" $retuned]
puts $summary [format "%-28s%14.3f" "setup wns ns" [worst_slack -max]]
puts $summary [format "%-28s%14.3f" "setup tns ns" [total_negative_slack -max]]
puts $summary [format "%-28s%14.3f" "hold wns ns" [worst_slack -min]]
puts $summary [format "%-28s%14.3f" "hold tns ns" [total_negative_slack -min]]
close $summary
puts [exec cat $reports/summary.rpt]

write_db $design_dir/7_cts.odb
