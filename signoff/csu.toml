# ============================================================================
# csu.toml : sign-off configuration of the csu level
# ============================================================================
include = "signoff/csu.limits.toml"
design  = "design.json"
patience = 3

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
