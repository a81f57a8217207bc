# Henley-STCH: limits of the stitching engine, from its specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 1.8 }

[[timing.clock]]
name = ["core_clk"]
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 5.0

[[timing.clock]]
name = ["core_clk", "cfg_clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.port]]
name = ["axi_rd_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["axi_wr_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata", "cfg_irq"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_texels_per_cycle"
min = 0.85

# Outline at RTL freeze: 53 % starting utilization of the frozen RTL's flat
# synthesis (22,121 um2 of cells, 9,129 um2 of macros) gives 58,962 um2 of
# core; with the aspect ratio 1.19 and the 1.08 um margin the die is
# 267.678 x 225.72 um (60,420 um2).
[[goal]]
figure = "die_area_um2"
max = 60500
