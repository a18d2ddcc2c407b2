# ============================================================================
# cts_wire_rc.tcl : clock wire resistance and capacitance for estimates
# ============================================================================

# Routed clock wires of run 08 (M4 to M7, OpenRCX parasitics) had 1.33 to
# 1.55 times the wire delay that the M4 layer RC gave on the same tree, from
# detours around the macros, vias and the short M2 and M3 pin access. The
# estimate therefore takes M4 with 1.2 times its resistance and 1.2 times
# its capacitance (1.44 times the RC product), so that the tree is built
# and checked for the routed wires.
set clock_wire_resistance [expr {1.2 * 2.03083E-02}]
set clock_wire_capacitance [expr {1.2 * 1.89434E-01}]
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
