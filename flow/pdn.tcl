# ============================================================================
# pdn.tcl : power grid, M1/M2 rails to M9 block pins
# ============================================================================

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, fine straps on M5 and M6 for the cells, coarse straps
# on M8 and M9 for the block, with the block pins on M9.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018                 -pitch 0.54  -offset 0.000 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018                 -pitch 0.54  -offset 0.000 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 0.800 -pitch 21.60 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 0.800 -pitch 21.60 -offset 2.000

# M6 and M8 both run east to west, so M8 lands on the upright M5 straps
# through via stacks that pass M6 and M7. M7 carries no supply strap and
# stays for signals. The cut pitches keep V5 to V8 within the kit's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# The SRAMs have VDD and VSS rails on M4 across their width. M5 straps over
# each macro reach them and meet the core grid's M6 straps above.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_256x128} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0} \
  -orient {R0 MY MX R180}

add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 1.000
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
