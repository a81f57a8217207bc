# ===========================================================================
# func.sdc : functional mode constraints of stch (ps, fF)
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name core_clk -period 941  [get_ports core_clk]
create_clock -name cfg_clk  -period 5000 [get_ports cfg_clk]

set_clock_uncertainty -setup 30  [get_clocks core_clk]
set_clock_uncertainty -hold  8   [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8   [get_clocks cfg_clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Functional mode uses the reset synchronizers and not the scan bypass.
set_case_analysis 0 [get_ports test_mode]

# Functional mode leaves every clock gate to its own enable.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Derating
# ---------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they take twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ---------------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# AXI4 read master, west edge, core_clk
# ---------------------------------------------------------------------------
set outside    [at_mean_arrival core_clk]
set axi_rd_in  [get_ports axi_rd_* -filter "direction == input"]
set axi_rd_out [get_ports axi_rd_* -filter "direction == output"]

set_input_delay  {*}$outside -max 420 $axi_rd_in
set_input_delay  {*}$outside -min 0   $axi_rd_in
set_output_delay {*}$outside -max 420 $axi_rd_out
set_output_delay {*}$outside -min 0   $axi_rd_out

# ---------------------------------------------------------------------------
# AXI4 write master, east edge, core_clk
# ---------------------------------------------------------------------------
set axi_wr_in  [get_ports axi_wr_* -filter "direction == input"]
set axi_wr_out [get_ports axi_wr_* -filter "direction == output"]

set_input_delay  {*}$outside -max 380 $axi_wr_in
set_input_delay  {*}$outside -min 0   $axi_wr_in
set_output_delay {*}$outside -max 380 $axi_wr_out
set_output_delay {*}$outside -min 0   $axi_wr_out

# ---------------------------------------------------------------------------
# Register port and interrupt, south edge, cfg_clk
# ---------------------------------------------------------------------------
set outside [at_mean_arrival cfg_clk]
set cfg_in  [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set cfg_out [get_ports {cfg_ack cfg_rdata* cfg_irq}]

set_input_delay  {*}$outside -max 2500 $cfg_in
set_input_delay  {*}$outside -min 0    $cfg_in
set_output_delay {*}$outside -max 2500 $cfg_out
set_output_delay {*}$outside -min 0    $cfg_out

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
# The resets clear the synchronizer flops asynchronously, and the
# synchronizer output gates the handshake outputs at once.  OpenSTA leaves
# clear-to-output arcs untimed unless asked, so they are enabled here to
# time those port arcs.
set ::sta_preset_clear_arcs_enabled 1

# Asynchronous reset inputs: the synchronizers absorb any arrival, so the
# wire to their clear pins is bounded by one period of their domain and
# hold is not checked.
set_max_delay 941 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# Reset assertion reaches the valid, ready and acknowledge outputs through
# the synchronizer's clear without a clock.  Each arc is held to the
# period of the output's own clock, as a flopped output would be.
set_max_delay 941 -ignore_clock_latency -from [get_ports core_rst_n] \
    -to [get_ports {axi_rd_arvalid axi_rd_rready axi_wr_awvalid axi_wr_wvalid axi_wr_bready}]
set_max_delay 5000 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_ports cfg_ack]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------
# scan_in reaches only the scan input of each chain's first flop, which
# scan_en holds unselected in this mode.  Half a period keeps the endpoint
# constrained without a budget that the tester would have to meet.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 470 [get_ports scan_in*]
set_input_delay {*}$outside -min 0   [get_ports scan_in*]

# scan_out follows the last flop of each chain, which carries no function in
# this mode.  The bound keeps the port timed, and shift mode holds its budget.
set_max_delay 941 -to [get_ports scan_out*]

# ---------------------------------------------------------------------------
# Crossings between core_clk and cfg_clk
# ---------------------------------------------------------------------------
# The clocks are asynchronous.  Every crossing ends in a two-flop
# synchronizer or in a register whose data is held stable by the handshake,
# so the data path is bounded by one core_clk period, without the clock
# trees, and hold is not checked between the clocks.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
