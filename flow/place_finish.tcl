# ============================================================================
# place_finish.tcl : supply connections of cells added in placement
# ============================================================================

# Repair and port buffers join the grid here, since the power grid step
# ran before they existed.
global_connect
