# ============================================================================
# synth.tcl : Yosys synthesis of klamath_mtt, LVT, hierarchy kept
# ============================================================================

yosys -import

set top       $::env(DESIGN_NAME)
set results   $::env(RESULTS_DIR)
set reports   $::env(REPORTS_DIR)

# Libraries
# Synthesis maps to LVT only. SLVT stays for timing repair in placement.
set map_libs {}
foreach lib $::env(LIB_FILES) {
  if {[string match *_LVT_* [file tail $lib]] || [string match fakeram_* [file tail $lib]]} {
    lappend map_libs $lib
  }
}
set seq_lib [lsearch -inline -glob $map_libs *SEQ_LVT*]
if {$seq_lib eq ""} {
  error "no LVT sequential library among LIB_FILES"
}

set lib_args {}
foreach lib $map_libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# Design and cell views
read_rtlil $results/1_1_yosys_canonicalize.rtlil
read_liberty -overwrite -setattr liberty_cell -lib {*}$map_libs
hierarchy -check -top $top

# Every RTL module keeps its boundary, so that cells count by unit and
# registers keep the RTL's names.
foreach module [tee -q -s result.string select -list-mod A:top %n] {
  if {[rtlil::has_attr -mod $module blackbox]} {
    continue
  }
  setattr -mod -set keep_hierarchy 1 $module
}

# Generic synthesis
synth -top $top {*}$::env(SYNTH_ARGS)
opt -purge
yosys rename -wire t:*DFF*

# Flip-flops
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Logic mapping for delay
setundef -zero
set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

# Clean-up and ties
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat -top $top {*}$lib_args
check -assert -mapped

# Netlist
write_verilog -noattr -noexpr -nohex -nodec $results/1_2_yosys.v
exec cp $::env(SDC_FILE) $results/1_synth.sdc
