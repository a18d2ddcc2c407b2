# ============================================================================
# eco_route.tcl : detailed route of an ECO round's changed nets
# ============================================================================

# Reads the legalized database of flow/eco.tcl (6_0_eco_placed.odb), whose
# changed nets have no wires and keep their global-route guides, and routes
# them. A pin that the router found without an access point in an earlier
# attempt of this round (DRT-1231, one inst/pin a line in 6_0_eco_pins.txt,
# written by flow/eco.mk from that attempt's log) has its net's wire
# destroyed as well, so that the router routes that net again from its
# guides. The result is written as 6_1_fill.odb of the round's variant.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_placed.odb 6_0_eco_placed.sdc
set block [ord::get_db_block]

set pins_file $::env(RESULTS_DIR)/6_0_eco_pins.txt
if {[file exists $pins_file]} {
  set handle [open $pins_file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    set cut   [string last / $line]
    set iname [string range $line 0 [expr {$cut - 1}]]
    set mname [string range $line [expr {$cut + 1}] end]
    set inst  [$block findInst $iname]
    if {$inst eq "NULL"} {
      utl::warn FLW 974 "pin $line: no instance $iname in this round's database, left out"
      continue
    }
    set iterm [$inst findITerm $mname]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 975 "pin $line: no connected pin $mname"
    }
    set net  [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    utl::info FLW 976 "pin $line: wire of net [$net getName] destroyed"
  }
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1

# Every net with two or more pins must have a wire: the router leaves a
# net without guides unrouted and does not count it as a violation.
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  utl::error FLW 977 "[llength $unrouted] nets with no wire after the detailed route: [lrange $unrouted 0 9]"
}
utl::info FLW 978 "every net with two or more pins has a wire"

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
