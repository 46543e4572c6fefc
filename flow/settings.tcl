# ----------------------------------------------------------------------------
# settings.tcl    Kit paths and physical settings by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Run environment
# ============================================================================

set design_name   rosella

# The clock plan (designed clock network, scan enable tree, decap cells)
# runs with CLOCK_PLAN=1; it is deferred and in no release. Without it the
# flow is that of releases 1.1 and 1.2.
set clock_plan    [expr {[info exists ::env(CLOCK_PLAN)] && $::env(CLOCK_PLAN) eq "1"}]
set design_dir    [expr {[info exists ::env(DESIGN_DIR)] ? $::env(DESIGN_DIR) : "build/rosella"}]
set threads       [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set sdc_func      [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "constraints/func.sdc"}]
set report_root   $design_dir/reports

if {[info commands set_thread_count] ne ""} {
  set_thread_count $threads
}

# ============================================================================
# Kit
# ============================================================================

set platform_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set macro_cells {
  RM_IHPSG13_1P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_1024x16_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}

set tech_lef      $platform_dir/lef/sg13g2_tech.lef
set cell_lef      $platform_dir/lef/sg13g2_stdcell.lef
set macro_lefs    {}
foreach cell $macro_cells {
  lappend macro_lefs $sram_dir/lef/$cell.lef
}

set slow_libs     [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach cell $macro_cells {
  lappend slow_libs $sram_dir/lib/${cell}_slow_1p08V_125C.lib
}

set rc_script     $platform_dir/setRC.tcl
set site_name     CoreSite

# ============================================================================
# Layers and tracks
# ============================================================================

set signal_layer_min  Metal2
set signal_layer_max  Metal5
set clock_layer_min   Metal4
set clock_layer_max   Metal5
set all_layers        {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# The platform's Metal1 to Metal5 tracks miss the cell grid, so the tracks
# below follow the 0.48 um site in x and the 0.42 um (row / 9) pitch in y.
set track_pitch_x     0.48
set track_pitch_y     0.42
set top_tracks {
  TopMetal1  1.46 2.28
  TopMetal2  2.00 4.00
}

# ============================================================================
# Floorplan
# ============================================================================

# The die was fixed at RTL freeze for 52% utilization at 1.6:1 on the
# frozen netlist, and no longer follows the synthesized area.
set floorplan(die_width)       3385.44
set floorplan(die_height)      2116.80
# The margin is rounded up to whole sites in x and whole rows in y
set floorplan(core_margin)     10.08
set floorplan(keepout_width)   0.18
set floorplan(keepout_height)  0.22
set floorplan(channel)         40.0
set floorplan(axi_channel)     200.0
set floorplan(halo)            20.0
set floorplan(row_min_width)   14.0

# Macro table by role (orientation, strip)
set macro_place {
  bank0   R0  north
  bank1   R0  north
  bank2   R0  north
  bank3   R0  north
  bank4   R0  north
  bank5   MX  south
  bank6   MX  south
  bank7   MX  south
  bank8   MX  south
  bank9   MX  keepout
  flag0   R0  middle_west
  flag1   R0  middle_west
  lane0   R0  north_east
  lane1   MX  south_east
}

# ============================================================================
# Pins
# ============================================================================

set pins(west)         {tone_* din_* clk rst_n scan_en test_mode scan_in*}
set pins(east)         {dout_* scan_out*}
set pins(north)        {s_axi_* aclk aresetn tck trst_n tms tdi tdo tdo_en}
set pins(layer_west)   Metal3
set pins(layer_east)   Metal3
set pins(layer_north)  {Metal2 Metal4}
set pins(length)       1.0
set pins(clearance)    20.0

# ============================================================================
# Scan
# ============================================================================

set scan(chains)       8
set scan(balance)      0.05
set scan(swap) {
  sg13g2_dfrbp_1    sg13g2_sdfrbp_1
  sg13g2_dfrbp_2    sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1   sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2   sg13g2_sdfrbpq_2
}
# Flip-flops under these hierarchy prefixes or on these clocks stay plain
set scan(excluded)     {u_tap}
set scan(tap_clocks)   {tck}
set scan(lockup)       sg13g2_dllrq_1
set scan(tie_high)     sg13g2_tiehi
set scan(enable_port)  scan_en
set scan(in_port)      scan_in
set scan(out_port)     scan_out
set scan(clocks)       {clk aclk}
set scan(band)         60.0

# ============================================================================
# Power grid
# ============================================================================

set pdn(rail_width)        0.44

# Metal5 straps sit at mid-row, 13 rows apart with the other rail 6 rows on,
# so that no strap covers a Metal1 rail and blocks its via stacks. At an
# offset of 0.89 um they covered a third of a rail, and 3,592 via stacks of
# one rail ran through the other rail's straps (run signoff-1).
set pdn(metal5_width)      2.0
set pdn(metal5_pitch)      49.14
set pdn(metal5_spacing)    20.68
set pdn(metal5_offset)     1.89

set pdn(top1_width)        10.0
set pdn(top1_pitch)        100.0
set pdn(top1_spacing)      40.0
set pdn(top1_offset)       20.0
# The TopMetal2 offset keeps each rail's outermost strap more than 22 um
# inside the north and south edges, where the other rail's taps sit. At
# 40 um a VDD strap lay 10 um from the north edge, and all three north VSS
# taps fell on one strap (run trial-6).
set pdn(top2_width)        10.0
set pdn(top2_pitch)        100.0
set pdn(top2_spacing)      40.0
set pdn(top2_offset)       20.0
set pdn(sram_width)        2.0
set pdn(sram_pitch)        30.0
set pdn(sram_offset)       8.0
# Longest rail end past a via stack before it gets a strap of its own
set pdn(end_reach)         25.0
set pdn(taps_north)        3
set pdn(taps_south)        3

# ============================================================================
# Placement
# ============================================================================

set place(density)         0.60
set place(pad_left)        0
set place(pad_right)       0
set place(max_fanout)      8
set place(dont_use)        {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# The scan enable tree holds every pin within the transition below at the
# slow corner. A clock gate's SCE setup time is 0.30 ns at 0.52 ns of
# transition and 0.46 ns at 1.26 ns, and the limit leaves room for routed
# wire under the route stage's data limit. No tree buffer drives a pin
# farther away than the reach (Manhattan), since the wire then sets the
# slew: at 1,200 um an sg13g2_buf_16 left seven pins at up to 0.77 ns
# (run scan-en-1).
set place(scan_buffers)    {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set place(scan_slew)       0.5
set place(scan_reach)      1000.0

# Each macro read register and the gates before it are held in a region of
# rows past the halo in front of their own pin, so that the register stays
# within the specification's 150 um of it.
set place(read_depth)      20.0
set place(read_span)       60.0
set place(read_limit)      150.0
set place(read_buffer)     sg13g2_buf_4

# ============================================================================
# Clock tree
# ============================================================================

# Strong clock cells keep apart along any rail they share by the distance
# that the stronger cell's current at virus activity needs, as derived in
# the specification, section 10.4. A clock gate draws too little to need
# any. Moves aim past the distance by the margin, since legalization can
# shift a moved cell by a few sites.
set spread(distance) {
  sg13g2_buf_16   51.0
  sg13g2_buf_8    21.0
  sg13g2_slgcp_1  0.0
  sg13g2_lgcp_1   0.0
}
set spread(names)     {delaybuf_* gate_drive_*}
set spread(margin)    3.0
set spread(passes)    8
set spread(search)    8.0
# A moved cell may go this many rows up or down, or this many distances
# along the row; of the first free places, nearest first, it takes the one
# that adds the least wire
set spread(rows)      30
set spread(columns)   3
set spread(candidates) 40

# ============================================================================
# Trial route
# ============================================================================

# Metal4 and Metal5 keep 10% back. With 15%, two tiles beside lane 0's
# buffer overflowed by one track each while the lane's logic lay on both
# sides of the buffer (run trial-28); with the buffers in the corners the
# route needs 6 extra iterations at 10% (run trial-31).
set route(adjustment) {
  Metal2  0.65
  Metal3  0.50
  Metal4  0.10
  Metal5  0.10
}

# Transition to which the route and ECO stages repair data nets at the slow
# corner, in their own sessions. The Liberty limit is 2.507 ns; a driver at
# 1.0 to 1.7 ns took 0.6 to 1.4 ns of the worst path of run eco-r2, and
# 3,231 drivers there were over 0.75 ns.
set route(data_slew) 0.75

# Clock pin transition that the ECO holds at the slow corner by sizing the
# tree's drivers up, against the specification's 150 ps (section 12.1)
set route(clock_slew) 0.15

# ============================================================================
# Shared steps
# ============================================================================

proc read_libraries {} {
  global tech_lef cell_lef macro_lefs slow_libs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

# Typical corner, for power and the four-state run's SDF
proc read_typical_libraries {} {
  global tech_lef cell_lef macro_lefs platform_dir sram_dir macro_cells
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  foreach cell $macro_cells {
    read_liberty $sram_dir/lib/${cell}_typ_1p20V_25C.lib
  }
}

proc read_stage {odb} {
  global sdc_func rc_script
  read_libraries
  read_db $odb
  read_sdc $sdc_func
  source $rc_script
}

# Hold repair needs the fast corner beside the slow one
proc read_stage_corners {odb} {
  global tech_lef cell_lef macro_lefs slow_libs platform_dir sram_dir macro_cells sdc_func rc_script
  set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
  foreach cell $macro_cells {
    lappend fast_libs $sram_dir/lib/${cell}_fast_1p32V_m55C.lib
  }
  define_corners slow fast
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $odb
  read_sdc $sdc_func
  source $rc_script
}

# Clock nets above the leaves route on Metal4 and Metal5 only. Left free,
# a trunk net detoured over Metal2 and moved 1,286 registers 0.2 ns late
# after global route (run hold-1).
# The tree stage estimates clock wire at 1.0 ohm/um and 0.19 fF/um. The
# platform's Metal4 and Metal5 values (0.63 and 0.68 ohm/um, 0.17 and
# 0.09 fF/um) read trial-23's tree 0.54 ns early against its extraction
# (mean 3.100 ns at the slow corner); these values read it at 3.13 ns
# (run clock-1, section 6): the extraction gives Metal5 about twice the
# platform's capacitance, and 20 ohm to each via.
proc routing_layers {} {
  global signal_layer_min signal_layer_max clock_layer_min clock_layer_max clock_plan
  if {!$clock_plan} {
    set_routing_layers -signal $signal_layer_min-$signal_layer_max
    return
  }
  set_routing_layers -signal $signal_layer_min-$signal_layer_max \
    -clock $clock_layer_min-$clock_layer_max
  set_wire_rc -clock -resistance 1.0e-3 -capacitance 1.9e-4
}

# The placer reads the adjustments too and inflates cells for them, so
# only the trial route applies them.
proc routing_adjustments {} {
  global route
  foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

proc worst_load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [get_pins [$iterm getName /]] slew_max])}]
    }
  }
  return $worst
}

# Each scan enable tree buffer steps up the list of masters while the slew
# at one of its loads is over the tree's limit. A buffer's output slew
# hardly depends on its input slew, so the sizes settle from the sinks up
# within a few rounds. Parasitics are estimated again each round, since a
# swapped cell drops those of its nets, and delays are then found for the
# whole design: found pin by pin, in tree order, the loads of a buffer
# swapped twice kept slews from its earlier master (0.534 against 0.419 ns).
proc size_scan_enable_tree {buffers} {
  global place
  while {1} {
    estimate_parasitics -placement
    sta::find_delays
    set upsized {}
    foreach inst $buffers {
      set step [lsearch $place(scan_buffers) [[$inst getMaster] getName]]
      if {$step < [llength $place(scan_buffers)] - 1 && [worst_load_slew $inst] > $place(scan_slew)} {
        lappend upsized $inst [lindex $place(scan_buffers) $step+1]
      }
    }
    foreach {inst master} $upsized {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    if {![llength $upsized]} {
      return
    }
  }
}

# scan_en is a constant in the functional mode, which the repairs after
# placement read, and repair_design leaves a constant net as it is. In
# capture it is timed, and the eco check and sign-off hold its tree to the
# Liberty limits there. The repair after global route and each ECO round
# run repair_design once more with it freed; the nets that were already
# repaired meet their limits, so only the scan_en tree can change.
proc repair_scan_enable_nets {args} {
  global scan
  set port [get_ports $scan(enable_port)]
  unset_case_analysis $port
  repair_design {*}$args
  set_case_analysis 0 $port
}

proc stage_reports {stage} {
  global report_root
  set dir $report_root/$stage
  file mkdir $dir
  return $dir
}
