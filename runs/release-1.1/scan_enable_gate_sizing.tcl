# ----------------------------------------------------------------------------
# scan_enable_gate_sizing.tcl    Inserted into a copy of the ECO script
# ----------------------------------------------------------------------------

# The two worst capture paths end at clock gates' SCE pins, and the next
# at a register 0.53 ns better. Only the sg13g2_buf_1 and sg13g2_buf_2 on
# the buffer paths from the scan_en input to a clock gate's SCE pin are
# sized to sg13g2_buf_4; the ECO then legalizes and reroutes them as cells
# that it resized.
set scan_sized 0
set scan_buffers 0
set scan_gates 0
set scan_seen [dict create]
set scan_master [[ord::get_db] findMaster sg13g2_buf_4]
set scan_port [[[$block findBTerm scan_en] getNet] getName]
foreach scan_gate [$block getInsts] {
  if {[[$scan_gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set scan_net [[$scan_gate findITerm SCE] getNet]
  set scan_path {}
  # Walk back through buffers; the path counts if it reaches the port
  while {$scan_net ne "NULL" && [$scan_net getName] ne $scan_port} {
    set scan_driver ""
    foreach scan_iterm [$scan_net getITerms] {
      if {[$scan_iterm isOutputSignal]} {
        set scan_driver [$scan_iterm getInst]
      }
    }
    if {$scan_driver eq "" || ![regexp {^sg13g2_buf_[0-9]+$} [[$scan_driver getMaster] getName]]} {
      set scan_path {}
      break
    }
    lappend scan_path $scan_driver
    set scan_net [[$scan_driver findITerm A] getNet]
  }
  if {$scan_net eq "NULL" || [$scan_net getName] ne $scan_port} {
    continue
  }
  incr scan_gates
  foreach scan_inst $scan_path {
    if {[dict exists $scan_seen [$scan_inst getName]]} {
      continue
    }
    dict set scan_seen [$scan_inst getName] 1
    incr scan_buffers
    if {[[$scan_inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
      $scan_inst swapMaster $scan_master
      incr scan_sized
    }
  }
}
puts "scan_en buffers sized $scan_sized of $scan_buffers on the paths to $scan_gates clock gates"
