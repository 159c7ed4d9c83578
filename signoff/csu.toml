# ============================================================================
# csu.toml : sign-off configuration of the csu level
# ============================================================================
include = "signoff/csu.limits.toml"
design  = "design.json"
patience = 3

# The power run's workload; idle and partial load are judged with -D
[vars]
workload = "test=workload"

[files]
synth = "build/flow/results/asap7/csu/base/1_2_yosys.v"
def   = "build/flow/results/asap7/csu/base/6_final.def"
gds   = "build/flow/results/asap7/csu/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/csu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/csu_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros: the kit ships no usable model for these, so our own are named
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "both reset pins are asynchronous and enter through their own three-flop synchronizer"

# ----------------------------------------------------------------------------
# Inputs that the interface specification ignores
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_pprot"]
reason = "the interface specification (Ports) states APB protection is ignored: the registers have no secure or privileged view"

[[allow]]
what   = "unread_input"
names  = ["vtx_data[138]", "vtx_data[139]", "vtx_data[140]", "vtx_data[141]", "vtx_data[142]", "vtx_data[143]"]
reason = "bits 143:138 of a vertex write are reserved and ignored (interface specification, Vertex write)"

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's functional ones
# ----------------------------------------------------------------------------
# Stitched chains reach flops in the functional mode too
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Shift runs at 10 ns, and every port gets 30% of it
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Neighbours drive and load every port alike
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

# ----------------------------------------------------------------------------
# Power and drop
# ----------------------------------------------------------------------------
# VDD and VSS bumps alternate on a 50 um checkerboard from (25, 25) um. A
# bump is taken as a 16 um pad, which covers 16 um of its own net's M9 strap
# (2 um beside the bump's centre line), so it feeds five points along it.
[power]
workload = "$workload"
sources.VDD = [
  ["M9", 23.0, 17.0],
  ["M9", 23.0, 21.0],
  ["M9", 23.0, 25.0],
  ["M9", 23.0, 29.0],
  ["M9", 23.0, 33.0],
  ["M9", 23.0, 117.0],
  ["M9", 23.0, 121.0],
  ["M9", 23.0, 125.0],
  ["M9", 23.0, 129.0],
  ["M9", 23.0, 133.0],
  ["M9", 73.0, 67.0],
  ["M9", 73.0, 71.0],
  ["M9", 73.0, 75.0],
  ["M9", 73.0, 79.0],
  ["M9", 73.0, 83.0],
  ["M9", 73.0, 167.0],
  ["M9", 73.0, 171.0],
  ["M9", 73.0, 175.0],
  ["M9", 73.0, 179.0],
  ["M9", 73.0, 183.0],
  ["M9", 123.0, 17.0],
  ["M9", 123.0, 21.0],
  ["M9", 123.0, 25.0],
  ["M9", 123.0, 29.0],
  ["M9", 123.0, 33.0],
  ["M9", 123.0, 117.0],
  ["M9", 123.0, 121.0],
  ["M9", 123.0, 125.0],
  ["M9", 123.0, 129.0],
  ["M9", 123.0, 133.0],
  ["M9", 173.0, 67.0],
  ["M9", 173.0, 71.0],
  ["M9", 173.0, 75.0],
  ["M9", 173.0, 79.0],
  ["M9", 173.0, 83.0],
  ["M9", 173.0, 167.0],
  ["M9", 173.0, 171.0],
  ["M9", 173.0, 175.0],
  ["M9", 173.0, 179.0],
  ["M9", 173.0, 183.0],
  ["M9", 223.0, 17.0],
  ["M9", 223.0, 21.0],
  ["M9", 223.0, 25.0],
  ["M9", 223.0, 29.0],
  ["M9", 223.0, 33.0],
  ["M9", 223.0, 117.0],
  ["M9", 223.0, 121.0],
  ["M9", 223.0, 125.0],
  ["M9", 223.0, 129.0],
  ["M9", 223.0, 133.0],
  ["M9", 273.0, 67.0],
  ["M9", 273.0, 71.0],
  ["M9", 273.0, 75.0],
  ["M9", 273.0, 79.0],
  ["M9", 273.0, 83.0],
  ["M9", 273.0, 167.0],
  ["M9", 273.0, 171.0],
  ["M9", 273.0, 175.0],
  ["M9", 273.0, 179.0],
  ["M9", 273.0, 183.0]
]
sources.VSS = [
  ["M9", 27.0, 67.0],
  ["M9", 27.0, 71.0],
  ["M9", 27.0, 75.0],
  ["M9", 27.0, 79.0],
  ["M9", 27.0, 83.0],
  ["M9", 27.0, 167.0],
  ["M9", 27.0, 171.0],
  ["M9", 27.0, 175.0],
  ["M9", 27.0, 179.0],
  ["M9", 27.0, 183.0],
  ["M9", 77.0, 17.0],
  ["M9", 77.0, 21.0],
  ["M9", 77.0, 25.0],
  ["M9", 77.0, 29.0],
  ["M9", 77.0, 33.0],
  ["M9", 77.0, 117.0],
  ["M9", 77.0, 121.0],
  ["M9", 77.0, 125.0],
  ["M9", 77.0, 129.0],
  ["M9", 77.0, 133.0],
  ["M9", 127.0, 67.0],
  ["M9", 127.0, 71.0],
  ["M9", 127.0, 75.0],
  ["M9", 127.0, 79.0],
  ["M9", 127.0, 83.0],
  ["M9", 127.0, 167.0],
  ["M9", 127.0, 171.0],
  ["M9", 127.0, 175.0],
  ["M9", 127.0, 179.0],
  ["M9", 127.0, 183.0],
  ["M9", 177.0, 17.0],
  ["M9", 177.0, 21.0],
  ["M9", 177.0, 25.0],
  ["M9", 177.0, 29.0],
  ["M9", 177.0, 33.0],
  ["M9", 177.0, 117.0],
  ["M9", 177.0, 121.0],
  ["M9", 177.0, 125.0],
  ["M9", 177.0, 129.0],
  ["M9", 177.0, 133.0],
  ["M9", 227.0, 67.0],
  ["M9", 227.0, 71.0],
  ["M9", 227.0, 75.0],
  ["M9", 227.0, 79.0],
  ["M9", 227.0, 83.0],
  ["M9", 227.0, 167.0],
  ["M9", 227.0, 171.0],
  ["M9", 227.0, 175.0],
  ["M9", 227.0, 179.0],
  ["M9", 227.0, 183.0],
  ["M9", 277.0, 17.0],
  ["M9", 277.0, 21.0],
  ["M9", 277.0, 25.0],
  ["M9", 277.0, 29.0],
  ["M9", 277.0, 33.0],
  ["M9", 277.0, 117.0],
  ["M9", 277.0, 121.0],
  ["M9", 277.0, 125.0],
  ["M9", 277.0, 129.0],
  ["M9", 277.0, 133.0]
]

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.commit_req", "u_apb_regs.bist_req", "u_apb_regs.commit_ack", "u_apb_regs.bist_ack"]
modes  = ["func"]
reason = "four-phase request and acknowledge of the commit and BIST handshakes, each through a two-flop csu_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.shadow_*"]
modes  = ["func"]
reason = "shadows are held still while a commit is busy (writes get PSLVERR) and are copied only after the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.bist_fail_core"]
modes  = ["func"]
reason = "the fail flags are held from the end of the test and read only after the synchronized acknowledge is seen"
