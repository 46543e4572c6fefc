# ----------------------------------------------------------------------------
# strip_supply.tcl    Remove the supply special wiring and pins
# ----------------------------------------------------------------------------

# Signal wires stay, so new vias may overlap them in this estimate
set strip_block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set net [$strip_block findNet $net_name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  set bterm [$strip_block findBTerm $net_name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  puts "stripped $net_name: [llength [$net getSWires]] special wires left"
}
