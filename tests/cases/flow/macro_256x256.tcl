# ============================================================================
# macro_256x256.tcl : bad case, a withdrawn 256x256 macro in the layout
# ============================================================================

source [file join [file dirname [info script]] damage_common.tcl]
set block [open_good]
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef
odb::dbInst_create $block [[ord::get_db] findMaster fakeram7_256x256] u_withdrawn
write_bad
