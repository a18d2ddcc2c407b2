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

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["miss_tag[4]", "miss_tag[5]"]
reason = "miss_tag keeps the plan's six bits for up to 48 entries; at MQ_DEPTH 16 the two upper bits are always 0"

[[allow]]
what   = "unread_input"
names  = ["fill_desc[0]", "fill_desc[1]", "fill_desc[2]", "fill_desc[3]", "fill_desc[4]", "fill_desc[5]", "fill_desc[6]", "fill_desc[7]", "fill_desc[8]", "fill_desc[9]", "fill_desc[10]", "fill_desc[11]", "fill_desc[12]", "fill_desc[13]", "fill_desc[14]", "fill_desc[15]", "fill_desc[16]", "fill_desc[17]", "fill_desc[18]", "fill_desc[19]", "fill_desc[20]", "fill_desc[21]", "fill_desc[22]", "fill_desc[23]", "fill_desc[24]", "fill_desc[25]", "fill_desc[26]", "fill_desc[27]", "fill_desc[28]", "fill_desc[29]", "fill_desc[30]", "fill_desc[31]", "fill_desc[32]"]
reason = "bits 32:0 of the fill descriptor are reserved and ignored (interface.rst 3.1)"

# ----------------------------------------------------------------------------
# Power and IR drop
# ----------------------------------------------------------------------------
[power]

# Activity over the measured window of the workload run
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# Supply bumps
# The NIC top's bump map is not fixed yet. The sources take a 45.8 um
# bump array over the block, every bump on supply and VDD and VSS in a
# checkerboard, so each net has a bump every 64.8 um in x and y and the
# VSS lattice sits 32.4 um off the VDD one in both directions. Each bump
# is one feed point of 1.8 x 1.8 um on the centre line of the nearest M9
# strap of its net, so no spreading under a bump pad is counted. A top
# that lands its bumps more sparsely sees more drop than this run. The
# points fit the 211.464 x 133.920 um die and move with the outline.
#   bumps   VDD x = 6.56 + 64.8 k (k = 0..3), y = 18.36, 83.16
#           VSS x = 47.36 + 64.8 k (k = 0..2), y = 50.76, 115.56
#   straps  VDD x = 5.36 + 5.6 j, VSS x = 2.56 + 5.6 j (1.8 um wide)
sources.VDD = [
  ["M9",   5.36,  18.36], ["M9",  72.56,  18.36], ["M9", 134.16,  18.36], ["M9", 201.36,  18.36],
  ["M9",   5.36,  83.16], ["M9",  72.56,  83.16], ["M9", 134.16,  83.16], ["M9", 201.36,  83.16],
]
sources.VSS = [
  ["M9",  47.36,  50.76], ["M9", 114.56,  50.76], ["M9", 176.16,  50.76],
  ["M9",  47.36, 115.56], ["M9", 114.56, 115.56], ["M9", 176.16, 115.56],
]
