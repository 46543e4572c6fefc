# ----------------------------------------------------------------------------
# power.tcl    Power of the bench runs and virus IR drop
# ----------------------------------------------------------------------------

source flow/settings.tcl
set power_db   [expr {[info exists ::env(POWER_DB)] ? $::env(POWER_DB) : "$design_dir/final.odb"}]
set power_spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : "$design_dir/views/${design_name}_typ.spef"}]
set power_dir  [expr {[info exists ::env(POWER_DIR)] ? $::env(POWER_DIR) : "$design_dir/power"}]
set runs       {workload capacity virus}
set saif_scope power_bench/bench/dut

# ============================================================================
# Typical corner
# ============================================================================

read_typical_libraries
read_db $power_db
read_spef $power_spef
set ::clock_tree_built 1
read_sdc $sdc_func

# PDNSim takes its layer resistances from the same settings
source $rc_script

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Power by run
# ============================================================================

# The virus is read last, so that its activity stays for the IR analysis
foreach run $runs {
  read_saif -scope $saif_scope $power_dir/$run.saif
  tee -quiet -file $power_dir/annotation_$run.rpt {report_activity_annotation}
  report_power -digits 4 > $power_dir/power_$run.rpt
}

# Decap cells draw leakage only
if {$clock_plan} {
  set decap_cells [get_cells -quiet -filter "ref_name =~ sg13g2_decap_*" *]
  if {[llength $decap_cells] == 0} {
    error "the final netlist holds no decap cells"
  }
  report_power -digits 6 -instances $decap_cells > $power_dir/power_decaps.rpt
}

# ============================================================================
# Every bank busy
# ============================================================================

# Bytes are conserved, so the virus keeps only part of the ten banks busy.
# One 1024x32 bank accessed every cycle draws 6.37 mW at the typical corner.
# The activity already holds the accesses that the virus makes, so the IR
# analysis adds the rest, shared evenly by the banks:
#   added per bank = (banks - accesses per cycle) x 6.37 mW / banks
# The sign-off configuration holds the result as its macro power, and the
# same figure is added here. The summary checks it against the virus run.
set busy_bank_mw 6.37
set handle [open $power_dir/virus.log]
set virus_log [read $handle]
close $handle
if {![regexp {FIGURE bank_accesses_per_cycle ([0-9.]+)} $virus_log -> accesses]} {
  error "the virus run printed no bank access figure"
}

set handle [open signoff/rosella.toml]
set signoff_config [read $handle]
close $handle
if {![regexp {macro_mw\.RM_IHPSG13_1P_1024x32_c2_bm_bist\s*=\s*([0-9.]+)} $signoff_config -> added_bank_mw]} {
  error "signoff/rosella.toml gives no macro_mw for RM_IHPSG13_1P_1024x32_c2_bm_bist"
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x32_c2_bm_bist"} {
    lappend banks $inst
  }
}
set bank_count [llength $banks]
set bank_cells [get_cells -filter "ref_name == RM_IHPSG13_1P_1024x32_c2_bm_bist" *]
if {[llength $bank_cells] != $bank_count} {
  error "the timing network holds [llength $bank_cells] of the $bank_count banks"
}
report_power -digits 4 -instances $bank_cells > $power_dir/power_virus_banks.rpt
if {$bank_count == 0 || $accesses > $bank_count} {
  error "$bank_count banks against $accesses accesses a cycle"
}
set added_mw [expr {$added_bank_mw * $bank_count}]

# PDNSim adds the current of this power to that of the activity. The total
# power line of its report counts the set figure in place of the activity's
# for these instances, so it reads about 8 mW under the power analysed.
foreach inst $banks {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$added_bank_mw * 1e-3}]
}

# ============================================================================
# Supply taps
# ============================================================================

set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set supply(VDD) 1.2
set supply(VSS) 0.0
set tap_rows {}
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    error "no $net_name block pin"
  }
  set north 0
  set south 0
  set handle [open $power_dir/taps_$net_name.loc w]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set size [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
      puts $handle [format "%.3f,%.3f,%.3f,%.3f" $x $y $size $supply($net_name)]
      if {[$box yMin] > $middle} {
        incr north
      } else {
        incr south
      }
      lappend tap_rows [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  close $handle
  if {$north != $pdn(taps_north) || $south != $pdn(taps_south)} {
    error "$net_name has $north north and $south south taps"
  }
}

# ============================================================================
# Static drop on the virus
# ============================================================================

foreach net_name {VDD VSS} {
  set_pdnsim_net_voltage -net $net_name -voltage $supply($net_name)
  tee -file $power_dir/ir_$net_name.rpt [list \
    analyze_power_grid -net $net_name -vsrc $power_dir/taps_$net_name.loc \
      -voltage_file $power_dir/ir_$net_name.csv -error_file $power_dir/ir_${net_name}_errors.rpt]
}

# ============================================================================
# Outline for the maps
# ============================================================================

set handle [open $power_dir/outline.txt w]
puts $handle "dbu $dbu"
puts $handle [format "die %d %d %d %d" [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $handle [format "keepout %d %d %d %d" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $handle [format "macro %d %d %d %d %s" [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
}
foreach row $tap_rows {
  puts $handle [format "tap %d %d %d %d %s" {*}[lrange $row 1 end] [lindex $row 0]]
}
close $handle

# ============================================================================
# Summary
# ============================================================================

set handle [open $power_dir/analysis.rpt w]
puts $handle [format "%-32s%14s" "database" $power_db]
puts $handle [format "%-32s%14s" "parasitics" $power_spef]
puts $handle [format "%-32s%14.3f" "bank accesses per cycle" $accesses]
puts $handle [format "%-32s%14d" "banks" $bank_count]
puts $handle [format "%-32s%14.2f" "busy bank mW" $busy_bank_mw]
puts $handle [format "%-32s%14.3f" "added power per bank mW" $added_bank_mw]
puts $handle [format "%-32s%14.3f" "added bank power mW" $added_mw]
close $handle
puts [exec cat $power_dir/analysis.rpt]
