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
# Extra bench
# ---------------------------------------------------------------------------
# Write slaves that wait for both valids, or for the data before the
# address, and face jobs whose span boxes hold two tiles of one slot.
[[extra_bench]]
top      = "port_rules_tb"
files    = ["tests/port_rules_tb.sv", "tb/stch_tb_axi_read.sv", "tb/stch_tb_cfg_port.sv"]
plusargs = ["+test=write_both_valid", "+test=write_data_first", "+test=span_rows", "+test=span_columns"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into eight chains by the flow after synthesis"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latch where a scan chain passes from a core_clk flop to a cfg_clk flop"

# ---------------------------------------------------------------------------
# Fixed AXI fields and unused inputs
# ---------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["axi_rd_araddr[0]", "axi_rd_araddr[1]", "axi_rd_araddr[2]", "axi_rd_araddr[3]",
          "axi_rd_araddr[4]", "axi_rd_araddr[5]", "axi_rd_araddr[6]", "axi_rd_araddr[7]",
          "axi_rd_arlen", "axi_rd_arsize", "axi_rd_arburst"]
reason = "a tile read is one 256-byte aligned INCR burst of 16 beats of 16 bytes"

[[allow]]
what   = "constant_output"
names  = ["axi_wr_awlen", "axi_wr_awsize", "axi_wr_awburst", "axi_wr_wstrb"]
reason = "a block row is written as one INCR burst of four full 16-byte beats"

[[allow]]
what   = "constant_output"
names  = ["axi_wr_wdata[30]", "axi_wr_wdata[31]", "axi_wr_wdata[62]", "axi_wr_wdata[63]",
          "axi_wr_wdata[94]", "axi_wr_wdata[95]", "axi_wr_wdata[126]", "axi_wr_wdata[127]"]
reason = "each 32-bit lane holds a 30-bit pixel, and its bits 31:30 are written as zero"

[[allow]]
what   = "unread_input"
names  = ["axi_rd_rlast"]
reason = "a tile is always 16 beats, so the fetch unit counts beats and does not read rlast"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously into a two-stage synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage2_n"]
modes  = ["func"]
reason = "the core's synchronized reset enters the register port through a two-stage synchronizer on cfg_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_port.xfer_req", "u_reg_bank.xfer_ack", "u_reg_bank.irq_level"]
reason = "request and acknowledge of the four-phase register handshake, and the interrupt level, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_port.xfer_we", "u_cfg_port.xfer_addr", "u_cfg_port.xfer_wdata"]
to     = ["u_reg_bank.access_we", "u_reg_bank.access_addr", "u_reg_bank.access_wdata"]
reason = "held by the register port while the request is high, and taken on core_clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bank.xfer_rdata"]
to     = ["u_cfg_port.cfg_rdata"]
reason = "held by the register bank while the acknowledge is high, and taken on cfg_clk on the synchronized acknowledge"
