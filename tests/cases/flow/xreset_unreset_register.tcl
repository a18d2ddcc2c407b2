# ============================================================================
# xreset_unreset_register.tcl : bad case, miss_valid register without reset
# ============================================================================

source [file join [file dirname [info script]] damage_common.tcl]
set block [open_good]
set db    [ord::get_db]

# Register behind the port, through repeaters
set net [[$block findBTerm miss_valid] getNet]
while {1} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "miss_valid has no driving cell"
  }
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    break
  }
  if {![regexp {^(BUF|HB|INV)} $master]} {
    error "miss_valid comes from $master [$inst getName], not from a register"
  }
  set net [[$inst findITerm A] getNet]
}

# The register reloads its own value, so it keeps its power-up state
set hold_net [odb::dbNet_create $block xreset_case_hold]
set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] xreset_case_inverter]
[$inverter findITerm A] connect [[$inst findITerm QN] getNet]
[$inverter findITerm Y] connect $hold_net
[$inst findITerm D] disconnect
[$inst findITerm D] connect $hold_net
puts "xreset_unreset_register: [$inst getName] holds its value"
write_bad
