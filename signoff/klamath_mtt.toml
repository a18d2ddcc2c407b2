# ============================================================================
# klamath_mtt.toml : sign-off configuration of the block klamath_mtt
# ============================================================================

include = "signoff/klamath_mtt.limits.toml"
design  = "design.json"

# Database stage: the routed block by default, -D stage=3_place for a placed one
[vars]
results = "build/flow/results/asap7/klamath_mtt/base"
stage   = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/$stage.odb"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/klamath_mtt_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/klamath_mtt_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for a scan flop after synthesis and stitches the chains after global placement"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n", "ring_rst_n"]
reason = "in shift mode test_mode bypasses the reset synchronizers and the tester holds both resets inactive"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "ring_rst_n"]
reason = "each raw reset enters each clock domain through its own kmtt_reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node*req_toggle*", "u_regs*ack_toggle*"]
reason = "request and acknowledge toggles of the ring handshake, each through kmtt_sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node*req_write*", "u_ring_node*req_addr*", "u_ring_node*req_wdata*", "u_regs*ack_status*", "u_regs*ack_rdata*"]
reason = "request and response data are held stable from before their toggle until the other side has acknowledged it"
