# ----------------------------------------------------------------------------
# clock_figures.tcl    Clock tree levels, cells and trunk delay of a build
# ----------------------------------------------------------------------------

source flow/settings.tcl
set build $::env(BUILD)
set ::clock_tree_built 1
read_libraries
read_db $build/final.odb
read_sdc $sdc_func
source $rc_script
read_spef $build/9_eco3_slow.spef
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Clock cells by master
set masters [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      dict incr masters [[$inst getMaster] getName]
      break
    }
  }
}
dict for {master count} $masters {
  puts [format "FIGURE cells %-24s %6d" $master $count]
}

# Clock input of a clock cell
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

# Levels and the registers below each clock cell
set levels [dict create]
set below [dict create]
set registers 0
foreach pin [all_registers -clock clk -clock_pins] {
  if {![get_property $pin is_register_clock]} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  incr registers
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  set depth 0
  while {$net ne "NULL" && [$net getName] ne "clk"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    incr depth
    dict incr below [$driver getName]
    set input [clock_input $driver]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  dict incr levels $depth
}
foreach depth [lsort -integer [dict keys $levels]] {
  puts [format "FIGURE levels %2d registers %6d" $depth [dict get $levels $depth]]
}

# Trunk: the cells that more than half of the registers pass, to the last
set trunk_end ""
set trunk_stages 0
dict for {name count} $below {
  if {$count * 2 > $registers} {
    incr trunk_stages
    set arrival [get_property [get_pins $name/X] arrival_max_rise]
    if {$trunk_end eq "" || $arrival > [lindex $trunk_end 1]} {
      set trunk_end [list $name $arrival]
    }
  }
}
lassign $trunk_end name arrival
set inst [$block findInst $name]
puts [format "FIGURE trunk %s stages %d arrival %.3f ns at %.0f %.0f um, %d registers" $name $trunk_stages $arrival \
  {*}[lmap c [$inst getLocation] {expr {$c / 1000.0}}] $registers]
