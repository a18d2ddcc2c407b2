# ============================================================================
# clock_tree_picture.tcl : picture of the clk tree's arrivals at SS
# ============================================================================

# Run as: QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash
# clock_tree_picture.tcl, with KMTT_ODB, KMTT_SPEF and KMTT_PNG set
# (make clock-picture). The picture is OpenROAD's clock tree view of clk
# in func mode at the slow corner, with the database's extracted SPEF.
set root  [file dirname [file dirname [file normalize [info script]]]]
set nldm  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow-corner Liberty of the LVT and SLVT cells the design uses, and the
# SRAMs' typical-only views
foreach library [lsort [glob $nldm/asap7sc7p5t_*_LVT_SS_*.lib* $nldm/asap7sc7p5t_*_SLVT_SS_*.lib*]] {
  read_liberty $library
}
read_liberty $nldm/fakeram_256x64.lib
read_liberty $nldm/fakeram_256x128.lib

read_db   $::env(KMTT_ODB)
read_spef $::env(KMTT_SPEF)

set ::clock_tree_built 1
read_sdc $root/constraints/klamath_mtt_func.sdc
set_propagated_clock [all_clocks]

save_clocktree_image -clock clk -width 1024 -height 1024 $::env(KMTT_PNG)
puts "clock_tree_picture: $::env(KMTT_PNG)"
exit
