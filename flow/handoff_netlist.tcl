# ============================================================================
# handoff_netlist.tcl : netlist of the block for timing and simulation
# ============================================================================

read_db $::env(KMTT_ODB)

# Physical-only masters
# Taps, fill and decap have no signal pin and no timing arc, so the netlist
# leaves them out, as the flow's own final netlist does.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set types [lmap mterm [$master getMTerms] {$mterm getSigType}]
    if {![llength [lsearch -all -inline -regexp -not $types {^(POWER|GROUND)$}]]} {
      lappend physical [$master getName]
    }
  }
}
puts "physical-only masters left out: [lsort $physical]"

write_verilog -remove_cells $physical $::env(KMTT_VIEWS)/klamath_mtt.v
