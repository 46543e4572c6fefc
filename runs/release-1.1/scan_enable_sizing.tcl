# ----------------------------------------------------------------------------
# scan_enable_sizing.tcl    Inserted into a copy of the ECO script
# ----------------------------------------------------------------------------

# Every sg13g2_buf_1 and sg13g2_buf_2 in the buffer tree behind the scan_en
# input, which the placement repair built and which runs at up to 1.5 ns of
# transition, is sized to sg13g2_buf_4. The ECO then legalizes and reroutes
# them as cells that it resized.
set scan_sized 0
set scan_buffers 0
set scan_todo [list [[$block findBTerm scan_en] getNet]]
set scan_seen [dict create]
set scan_master [[ord::get_db] findMaster sg13g2_buf_4]
while {[llength $scan_todo]} {
  set scan_net [lindex $scan_todo 0]
  set scan_todo [lrange $scan_todo 1 end]
  foreach scan_iterm [$scan_net getITerms] {
    if {![$scan_iterm isInputSignal]} {
      continue
    }
    set scan_inst [$scan_iterm getInst]
    set scan_name [[$scan_inst getMaster] getName]
    if {![regexp {^sg13g2_buf_[0-9]+$} $scan_name] || [dict exists $scan_seen [$scan_inst getName]]} {
      continue
    }
    dict set scan_seen [$scan_inst getName] 1
    incr scan_buffers
    if {$scan_name in {sg13g2_buf_1 sg13g2_buf_2}} {
      $scan_inst swapMaster $scan_master
      incr scan_sized
    }
    foreach scan_out [$scan_inst getITerms] {
      if {[$scan_out isOutputSignal] && [$scan_out getNet] ne "NULL"} {
        lappend scan_todo [$scan_out getNet]
      }
    }
  }
}
puts "scan_en buffers sized $scan_sized of $scan_buffers"
