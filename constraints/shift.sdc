# ===========================================================================
# shift.sdc : scan shift mode constraints of stch (ps, fF)
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# The tester drives both clock ports at 100 MHz from one source, so the two
# clocks are timed against each other, as the chains cross between them.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk  -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 30  [get_clocks core_clk]
set_clock_uncertainty -hold  8   [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8   [get_clocks cfg_clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Scan shift drives the resets straight from the pins.
set_case_analysis 1 [get_ports test_mode]

# Scan shift holds every clock gate open and selects the scan inputs.
set_case_analysis 1 [get_ports scan_en]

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
# Scan chains, core_clk
# ---------------------------------------------------------------------------
set outside [at_mean_arrival core_clk]

set_input_delay  {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0    [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]

# ---------------------------------------------------------------------------
# Core reset and AXI4 ports, core_clk
# ---------------------------------------------------------------------------
set core_in  [get_ports {core_rst_n axi_rd_* axi_wr_*} -filter "direction == input"]
set core_out [get_ports {axi_rd_* axi_wr_*} -filter "direction == output"]

set_input_delay  {*}$outside -max 2000 $core_in
set_input_delay  {*}$outside -min 0    $core_in
set_output_delay {*}$outside -max 2000 $core_out
set_output_delay {*}$outside -min 0    $core_out

# ---------------------------------------------------------------------------
# Register port reset, register port and interrupt, cfg_clk
# ---------------------------------------------------------------------------
set outside [at_mean_arrival cfg_clk]
set cfg_in  [get_ports {cfg_rst_n cfg_req cfg_we cfg_addr* cfg_wdata*}]
set cfg_out [get_ports {cfg_ack cfg_rdata* cfg_irq}]

set_input_delay  {*}$outside -max 2000 $cfg_in
set_input_delay  {*}$outside -min 0    $cfg_in
set_output_delay {*}$outside -max 2000 $cfg_out
set_output_delay {*}$outside -min 0    $cfg_out
