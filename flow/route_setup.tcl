# ============================================================================
# route_setup.tcl : routing layers for signals and clocks
# ============================================================================

# Signals on M2 to M7 (M1 holds the cell pins and rails), clock nets on
# M4 to M7. M5 to M7 alone leaves the clock nets one horizontal layer, M6,
# and the global router overflowed there on the gated branches in run 08.
set_routing_layers -signal M2-M7 -clock M4-M7
