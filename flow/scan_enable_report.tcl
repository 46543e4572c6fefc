# ----------------------------------------------------------------------------
# scan_enable_report.tcl    Scan enable tree at the slow corner
# ----------------------------------------------------------------------------

source flow/settings.tcl
set source  [expr {[info exists ::env(SCAN_SOURCE)] ? $::env(SCAN_SOURCE) : "5_detail_place"}]
set reports [stage_reports $source]
set port    $scan(enable_port)

read_stage $design_dir/$source.odb
estimate_parasitics -placement
set block [ord::get_db_block]

# ============================================================================
# Tree walk
# ============================================================================

# Depth 1 is the port buffer. Every other buffer on the tree must be one
# that the placement stage built.
unset_case_analysis [get_ports $port]
set buffers {}
set sinks {}
set foreign {}
set depth 0
set nets [list [[$block findBTerm $port] getNet]]
while {[llength $nets]} {
  incr depth
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_buf_[0-9]+$} $master]} {
        lappend sinks [list $iterm "$master/[[$iterm getMTerm] getName]" [expr {$depth - 1}]]
        continue
      }
      lappend buffers [list $inst $master $depth]
      lappend next [[$inst findITerm X] getNet]
      if {$depth > 1 && ![string match ${port}_tree_* [$inst getName]]} {
        lappend foreign [$inst getName]
      }
    }
  }
  set nets $next
}

# ============================================================================
# Slew and arrival at the slow corner
# ============================================================================

proc pin_of {iterm} {
  return [get_pins [$iterm getName /]]
}

set port_buffer [lindex $buffers 0 0]
set start [get_property [pin_of [$port_buffer findITerm A]] arrival_max_rise]

set over 0
set worst_tree 0.0
foreach entry $buffers {
  foreach iterm [[[[lindex $entry 0] findITerm X] getNet] getITerms] {
    set slew [get_property [pin_of $iterm] slew_max]
    set worst_tree [expr {max($worst_tree, $slew)}]
    if {[$iterm isInputSignal] && $slew > $place(scan_slew)} {
      incr over
    }
  }
}

set kinds [dict create]
foreach entry $sinks {
  lassign $entry iterm kind passed
  set pin [pin_of $iterm]
  set slew [get_property $pin slew_max]
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - $start}]
  if {![dict exists $kinds $kind]} {
    dict set kinds $kind [list 0 $passed $passed 0.0 $arrival $arrival]
  }
  lassign [dict get $kinds $kind] count fewest most worst latest earliest
  dict set kinds $kind [list [incr count] [expr {min($fewest, $passed)}] [expr {max($most, $passed)}] \
    [expr {max($worst, $slew)}] [expr {max($latest, $arrival)}] [expr {min($earliest, $arrival)}]]
}

# ============================================================================
# Report
# ============================================================================

set handle [open $reports/scan_enable.rpt w]
puts $handle "Tree of $port in $source, slow corner, placement parasitics"
puts $handle ""
puts $handle [format "%-32s%12d" "buffers, port buffer included" [llength $buffers]]
puts $handle [format "%-32s%12d" "buffers not of the tree" [llength $foreign]]
puts $handle [format "%-32s%12d" "sink pins" [llength $sinks]]
puts $handle [format "%-32s%12.3f ns" "worst slew on the tree" $worst_tree]
puts $handle [format "%-32s%12d" "pins over $place(scan_slew) ns" $over]

puts $handle "\nBuffers by master"
set masters [dict create]
foreach entry $buffers {
  dict incr masters [lindex $entry 1]
}
foreach master [lsort -dictionary [dict keys $masters]] {
  puts $handle [format "  %-30s%12d" $master [dict get $masters $master]]
}

puts $handle "\nBuffers by depth from the port"
set levels [dict create]
foreach entry $buffers {
  lassign $entry inst master level
  dict set levels $level $master [expr {[dict exists $levels $level $master] ? [dict get $levels $level $master] + 1 : 1}]
}
dict for {level counts} $levels {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set parts [lmap master [lsort -dictionary [dict keys $counts]] {
    format "%s %d" [string map {sg13g2_ ""} $master] [dict get $counts $master]
  }]
  puts $handle [format "  %-6d%8d    %s" $level $total [join $parts ", "]]
}

puts $handle "\nSinks (buffers passed, port buffer included; late arrival after the port buffer input)"
puts $handle [format "  %-26s%8s%10s%12s%12s%12s" "pin" "count" "buffers" "slew ns" "latest ns" "earliest ns"]
dict for {kind figures} $kinds {
  lassign $figures count fewest most worst latest earliest
  puts $handle [format "  %-26s%8d%10s%12.3f%12.3f%12.3f" $kind $count "$fewest-$most" $worst $latest $earliest]
}
close $handle
puts [exec cat $reports/scan_enable.rpt]

if {$over > 0 || [llength $foreign] > 0} {
  error "$port tree: $over pins over $place(scan_slew) ns, [llength $foreign] buffers not of the tree"
}
