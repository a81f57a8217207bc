# ===========================================================================
# stch.toml : sign-off configuration of the stch level
# ===========================================================================
include = "signoff/stch.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/orfs/results/asap7/stch/base/1_2_yosys.v"
odb   = "build/orfs/results/asap7/stch/base/6_final.odb"
gds   = "build/orfs/results/asap7/stch/base/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets beyond the specification's
# ---------------------------------------------------------------------------
# In func, scan_in reaches only unselected scan inputs; half a period keeps
# the chain heads constrained.
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.47]

# In shift, every port is budgeted at 2 ns of the 10 ns tester period, the
# resets too, because test_mode takes them past the synchronizers.
[[timing.port]]
name      = ["scan_in*", "scan_out*", "core_rst_n", "cfg_rst_n", "axi_rd_*", "axi_wr_*", "cfg_req", "cfg_we", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata", "cfg_irq"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into eight chains by the flow after synthesis"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously into a two-stage synchronizer of its own domain"
