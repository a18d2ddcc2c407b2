# ============================================================================
# pdn.tcl : power grid, M1/M2 rails to M9 block pins
# ============================================================================

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, straps on M5, M6 and M7 for the cells and the macro
# grids, and a dense mesh on M8 and M9, which carry no signals. The block
# pins are the M9 straps. Every strap layer crosses the one below it, so
# each via array lands on a full strap and no via stack passes a layer.
# VDD and VSS straps alternate at half the pitch on M7, M8 and M9.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018                 -pitch 0.54  -offset 0.000 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018                 -pitch 0.54  -offset 0.000 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.80 -offset 2.400
add_pdn_stripe -grid core -layer M8 -width 1.800 -spacing 1.000 -pitch 5.60  -offset 0.400
add_pdn_stripe -grid core -layer M9 -width 1.800 -spacing 1.000 -pitch 5.60  -offset 0.400

# Via arrays at each crossing. The cut pitches keep V6 and V7 at 45 nm
# and V8 at 57 nm apart, as the kit's deck wants; pdngen's own arrays
# are denser.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# Every block master in the netlist gets one. The SRAMs have VDD and VSS
# rails on M4 across their width, every 0.768 um. M5 straps over each macro
# cross every rail six times and meet the core grid's M6 straps above.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_masters [lsort -unique $macro_masters]

define_pdn_grid -name macro -macro -cells $macro_masters \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0} \
  -orient {R0 MY MX R180}

add_pdn_stripe -grid macro -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 1.000
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
