# ----------------------------------------------------------------------------
# clocks.tcl    Macro clock advance on extracted parasitics, for the ECO
# ----------------------------------------------------------------------------

# The tree stage sets each macro's advance on placement parasitics, and the
# routed block then had six macros between 0.19 and 1.08 ns against the
# specification's 0.45 to 0.75 ns (section 12.1, trial-11 ECO database). The
# ECO reads the extraction, so each round moves a macro that lies outside
# the inner window to the tap whose arrival gives the wanted advance, and
# the next round's extraction shows where it landed.
set macro_clock(target) 0.6
set macro_clock(window) {0.5 0.7}
# A macro clocked too early gets delay cells in front of its clock buffer,
# whose delay at the slow corner into one buffer input is known from
# Liberty (about 0.14, 0.25, 0.33 and 0.61 ns). The wires from the taps
# are not: 0.03 to 0.43 ns for 400 to 1,100 um on the trial-11 ECO
# database. A macro clocked too late first loses a delay cell that an
# earlier round put there, and otherwise moves to a tap within the reach
# below, judged with the wire delay per micron of its present tap.
set macro_clock(delays) {
  sg13g2_buf_1          0.14
  sg13g2_dlygate4sd1_1  0.25
  sg13g2_dlygate4sd2_1  0.33
  sg13g2_dlygate4sd3_1  0.61
}
set macro_clock(reach) 600.0
set macro_clock(retap) 1

proc is_macro_pin {pin} {
  return [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]
}

# Mean arrival at a clock's registers, macros left out, slow corner
proc register_mean {{clock clk}} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![get_property $pin is_register_clock] || [is_macro_pin $pin]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / max(1, $count)}]
}

# Output arrival and place of a net's driver
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      return [list [get_property $pin arrival_max_rise] {*}[$inst getLocation]]
    }
  }
  return ""
}

# Buffered tree nets below a net
proc buffered_tree {root} {
  set nets [list $root]
  set index 0
  while {$index < [llength $nets]} {
    set net [lindex $nets $index]
    incr index
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set load [[[$iterm getInst] findITerm X] getNet]
        if {$load ne "NULL"} {
          lappend nets $load
        }
      }
    }
  }
  return $nets
}

# One or two delay cells whose sum comes nearest the delay wanted
proc delay_cells_for {wanted} {
  global macro_clock
  set best {}
  set best_gap $wanted
  set menu [dict keys $macro_clock(delays)]
  foreach first $menu {
    foreach second [concat [list ""] $menu] {
      set cells [expr {$second eq "" ? [list $first] : [list $first $second]}]
      set sum 0.0
      foreach cell $cells {
        set sum [expr {$sum + [dict get $macro_clock(delays) $cell]}]
      }
      if {abs($wanted - $sum) < $best_gap} {
        set best $cells
        set best_gap [expr {abs($wanted - $sum)}]
      }
    }
  }
  return $best
}

# Edits go through the timer's own commands, so that the parasitics of the
# nets they touch are estimated again; the same edits made in the database
# directly left the estimator inconsistent (EST-0104).

# Inserts a cell between a buffer's input and the net that drives it
proc insert_before {buffer master name} {
  lassign [$buffer getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $master -load_pins [get_pins [$buffer getName]/A] \
    -buffer_name $name -net_name ${name}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  [[$buffer findITerm A] getNet] setSigType CLOCK
}

# Moves a buffer's input to another net
proc move_input {buffer net} {
  set pin [get_pins [$buffer getName]/A]
  disconnect_pin [get_nets [[[$buffer findITerm A] getNet] getName]] $pin
  connect_pin [get_nets [$net getName]] $pin
}

# Takes out the delay cell that drives a buffer's input, if there is one
proc remove_delay_before {buffer} {
  set net [[$buffer findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match macro_delay_* [[$iterm getInst] getName]]} {
      set cell [$iterm getInst]
      set driving [[$cell findITerm A] getNet]
      set name [$cell getName]
      move_input $buffer $driving
      delete_instance [get_cells $name]
      delete_net [get_nets [$net getName]]
      return 1
    }
  }
  return 0
}

# Sets the advance of each macro that lies outside the window. Returns a
# row for each: name, advance found, what was done, and the advance
# expected from it.
proc retune_macro_clocks {} {
  global macro_clock
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$macro_clock(reach) * $dbu}]
  set mean [register_mean]
  set nets [buffered_tree [$block findNet clk]]
  set rows {}
  set serial 0
  foreach inst [$block getInsts] {
    if {[string match macro_delay_* [$inst getName]]} {
      incr serial
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set clock_iterm ""
    foreach iterm [$inst getITerms] {
      if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        set clock_iterm $iterm
        break
      }
    }
    if {$clock_iterm eq ""} {
      continue
    }
    set buffer ""
    foreach iterm [[$clock_iterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || ![string match macro_clock_* [$buffer getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$clock_iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    set advance [expr {$mean - $arrival}]
    lassign $macro_clock(window) low high
    if {$advance >= $low && $advance <= $high} {
      continue
    }
    if {$advance > $high} {
      set cells [delay_cells_for [expr {$advance - $macro_clock(target)}]]
      set added 0.0
      foreach cell $cells {
        incr serial
        insert_before $buffer $cell macro_delay_$serial
        set added [expr {$added + [dict get $macro_clock(delays) $cell]}]
      }
      lappend rows [list [$inst getName] $advance "delay [join $cells +]" [expr {$advance - $added}]]
      continue
    }
    set tap [[$buffer findITerm A] getNet]
    if {[remove_delay_before $buffer]} {
      lappend rows [list [$inst getName] $advance "delay cell removed" ""]
      continue
    }
    if {!$macro_clock(retap)} {
      lappend rows [list [$inst getName] $advance "left, no tap moves in this round" ""]
      continue
    }
    # Earlier tap: the wire delay per micron of the present tap serves for
    # the candidate, whose wire must be no longer than the present one.
    lassign [$buffer getLocation] buffer_x buffer_y
    set buffer_arrival [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
    lassign [net_driver $tap] tap_arrival tap_x tap_y
    set tap_distance [expr {abs($tap_x - $buffer_x) + abs($tap_y - $buffer_y)}]
    set per_dbu [expr {($buffer_arrival - $tap_arrival) / max(1.0, $tap_distance)}]
    set beyond [expr {$arrival - $buffer_arrival}]
    set wanted [expr {$mean - $macro_clock(target)}]
    set best ""
    set best_gap [expr {abs($advance - $macro_clock(target))}]
    foreach net $nets {
      if {$net eq $tap || [llength [$net getITerms]] >= 8 || [string match macro_* [$net getName]]} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      lassign $driver driver_arrival driver_x driver_y
      set distance [expr {abs($driver_x - $buffer_x) + abs($driver_y - $buffer_y)}]
      if {$distance > $reach || $distance > $tap_distance} {
        continue
      }
      set estimate [expr {$driver_arrival + $distance * $per_dbu + $beyond}]
      if {abs($estimate - $wanted) < $best_gap} {
        set best $net
        set best_gap [expr {abs($estimate - $wanted)}]
        set best_estimate $estimate
      }
    }
    if {$best eq ""} {
      lappend rows [list [$inst getName] $advance "no earlier tap within reach" ""]
      continue
    }
    move_input $buffer $best
    lappend rows [list [$inst getName] $advance "tap [$best getName]" [expr {$mean - $best_estimate}]]
  }
  return $rows
}

# ============================================================================
# Register skew
# ============================================================================

# The clk registers spread over 0.985 ns against the specification's
# 0.97 ns (trial-11 ECO database, slow corner), the earliest being lane 1's
# Chien search registers behind their clock gate at 3.21 ns and the latest
# storage registers at 4.20 ns. A leaf buffer whose registers arrive more
# than the limit less a margin before the latest gets a delay cell in front
# of it, which moves only its own registers, by about 0.14 ns. One cell a
# round was too few: in run trial-17 a register of lane 1's Chien search
# hung on an inner buffer of its gated branch, got one cell in each of the
# three rounds (0.09 to 0.13 ns each on the extraction) and still ended
# 1.032 ns before the latest. A leaf now gets as many cells as its earliest
# register needs at 0.10 ns a cell, up to four.
set register_skew(limit)  0.97
set register_skew(margin) 0.05
set register_skew(cell)   sg13g2_buf_1
set register_skew(step)   0.10
set register_skew(most)   4

proc trim_early_leaves {} {
  global register_skew
  set block [ord::get_db_block]
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![get_property $pin is_register_clock] || [is_macro_pin $pin]} {
      continue
    }
    lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
  }
  set latest [lindex [lsort -real -index 0 $arrivals] end 0]
  set threshold [expr {$latest - ($register_skew(limit) - $register_skew(margin))}]
  set leaves [dict create]
  foreach entry $arrivals {
    lassign $entry arrival pin
    if {$arrival >= $threshold} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set name [[$iterm getInst] getName]
        set gap [expr {$threshold - $arrival}]
        if {![dict exists $leaves $name] || [lindex [dict get $leaves $name] 1] < $gap} {
          dict set leaves $name [list [$iterm getInst] $gap]
        }
      }
    }
  }
  set serial 0
  foreach inst [$block getInsts] {
    if {[string match skew_delay_* [$inst getName]]} {
      incr serial
    }
  }
  set cells 0
  dict for {name entry} $leaves {
    lassign $entry leaf gap
    set count [expr {min($register_skew(most), int(ceil($gap / $register_skew(step))))}]
    for {set n 0} {$n < $count} {incr n} {
      incr serial
      incr cells
      insert_before $leaf $register_skew(cell) skew_delay_$serial
    }
  }
  return [list $latest $threshold [dict size $leaves] $cells]
}

# ============================================================================
# aclk against clk
# ============================================================================

# The tree stage balances the aclk registers to the clk registers with
# delay cells at the aclk root (aclk_delay_*), on placement parasitics. The
# ECO then speeds up the clk tree by sizing its drivers and reads the
# extraction, which left the aclk register mean 0.214 ns after the clk
# register mean against the specification's 0.1 ns (section 12.1, run
# trial-13). Each round replaces one root delay cell by one or two cells of
# the menu, or takes it out, whichever brings the gap nearest zero; the
# present cell's delay is read from the timer, the new ones' from the menu.
# A cell is never swapped for its own kind alone: its delay on the tree
# root reads more than the menu's, which made such a swap look useful, and
# one swap from the menu left 0.13 ns that no single cell could take up
# (run trial-14).
set aclk_balance(margin) 0.05

proc remove_root_delay {inst} {
  set name [$inst getName]
  set driving [[$inst findITerm A] getNet]
  set driven [[$inst findITerm X] getNet]
  foreach iterm [$driven getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      disconnect_pin [get_nets [$driven getName]] $pin
      connect_pin [get_nets [$driving getName]] $pin
    }
  }
  delete_instance [get_cells $name]
  delete_net [get_nets [$driven getName]]
}

# Returns the gap found (aclk mean less clk mean), the change made and the
# gap expected from it
proc balance_aclk {} {
  global aclk_balance macro_clock
  set block [ord::get_db_block]
  set gap [expr {[register_mean aclk] - [register_mean clk]}]
  if {abs($gap) <= $aclk_balance(margin)} {
    return [list $gap none $gap]
  }
  set menu [dict keys $macro_clock(delays)]
  set options [list [list removed 0.0]]
  foreach first $menu {
    lappend options [list $first [dict get $macro_clock(delays) $first]]
    foreach second $menu {
      lappend options [list "$first+$second" \
        [expr {[dict get $macro_clock(delays) $first] + [dict get $macro_clock(delays) $second]}]]
    }
  }
  set best ""
  set best_rest [expr {abs($gap)}]
  set serial 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match aclk_delay_* $name]} {
      continue
    }
    regexp {(\d+)$} $name -> number
    set serial [expr {max($serial, $number)}]
    set present [expr {[get_property [get_pins $name/X] arrival_max_rise] \
                       - [get_property [get_pins $name/A] arrival_max_rise]}]
    foreach option $options {
      lassign $option cells delay
      if {$cells eq [[$inst getMaster] getName]} {
        continue
      }
      set rest [expr {abs($gap - ($present - $delay))}]
      if {$rest < $best_rest} {
        set best [list $inst $cells [expr {$gap - ($present - $delay)}]]
        set best_rest $rest
      }
    }
  }
  if {$best eq ""} {
    return [list $gap "no delay cell helps" $gap]
  }
  lassign $best inst cells expected
  set name [$inst getName]
  if {$cells eq "removed"} {
    remove_root_delay $inst
    return [list $gap "$name removed" $expected]
  }
  lassign [split $cells +] first second
  if {$first ne [[$inst getMaster] getName]} {
    replace_cell [get_cells $name] $first
  }
  if {$second ne ""} {
    insert_before $inst $second aclk_delay_[expr {$serial + 1}]
  }
  return [list $gap "$name $cells" $expected]
}
