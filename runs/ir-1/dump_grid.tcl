# ----------------------------------------------------------------------------
# dump_grid.tcl    Supply wires, vias and rows as text
# ----------------------------------------------------------------------------

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_db $::env(GRID_DB)
set block [ord::get_db_block]

# Supply shapes
set handle [open $::env(GRID_OUT) w]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[$box getBlockVia] ne "NULL"} {
          set via [$box getBlockVia]
        } else {
          set via [$box getTechVia]
        }
        puts $handle "via $net_name [[$via getBottomLayer] getName] [[$via getTopLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      } else {
        puts $handle "wire $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]"
      }
    }
  }
}

# Rows
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $handle "row [$row getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Macros and blockages
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $handle "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $handle "obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $handle
