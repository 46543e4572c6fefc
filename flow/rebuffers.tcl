# ----------------------------------------------------------------------------
# rebuffers.tcl    Removal of chained rebuffer cells
# ----------------------------------------------------------------------------

# Setup repair strings rebuffer cells in series, 55 of sg13g2_buf_1 (7 ns)
# on a monitor path at global route in run trial-11. Every rebuffer cell
# next to another one is removed, and the count returned. Removal inside an
# incremental global route crashes the router (run trial-10).
proc remove_rebuffer_chains {block} {
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set neighbours 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && [string match rebuffer* [[$other getInst] getName]]} {
          incr neighbours
        }
      }
    }
    if {$neighbours > 0} {
      lappend chained [$inst getName]
    }
  }
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
  }
  return [llength $chained]
}
