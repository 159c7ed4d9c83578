# ============================================================================
# csu_shift.sdc : scan shift mode constraints (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Both functional clock ports carry the 100 MHz shift clock
set shift_period   10000.0
set crossing_bound 833.33

create_clock -name core_clk -period $shift_period [get_ports clk]
create_clock -name apb_clk  -period $shift_period [get_ports pclk]

set_clock_uncertainty -setup 25.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift: every scan flop takes SI, and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the cell derate
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

source /opt/signoff/sdc.tcl

set core_side [at_mean_arrival core_clk]
set apb_side  [at_mean_arrival apb_clk]

# Every port, scan or functional, is held to 30% of the shift period
set port_delay [expr {0.3 * $shift_period}]

# ----------------------------------------------------------------------------
# core_clk: scan chains 0 to 14 and the functional ports
# ----------------------------------------------------------------------------
set core_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] vtx_valid vtx_data[*] tri_valid tri_data[*] ras_ready}]
set core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] vtx_ready tri_ready ras_valid ras_data[*]}]

set_input_delay  {*}$core_side -max $port_delay $core_in
set_input_delay  {*}$core_side -min 0.0         $core_in
set_output_delay {*}$core_side -max $port_delay $core_out
set_output_delay {*}$core_side -min 0.0         $core_out

# ----------------------------------------------------------------------------
# apb_clk: scan chain 15 and the APB4 slave
# ----------------------------------------------------------------------------
set apb_in  [get_ports {scan_in[15] apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_out [get_ports {scan_out[15] apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay  {*}$apb_side -max $port_delay $apb_in
set_input_delay  {*}$apb_side -min 0.0         $apb_in
set_output_delay {*}$apb_side -max $port_delay $apb_out
set_output_delay {*}$apb_side -min 0.0         $apb_out

# ----------------------------------------------------------------------------
# Asynchronous reset inputs
# ----------------------------------------------------------------------------
set_input_delay 0.0 -clock core_clk [get_ports rst_n]
set_input_delay 0.0 -clock apb_clk  [get_ports presetn]

# rst_n and presetn are asynchronous and reach only the first stage of their
# own reset synchronizer. Hold has no meaning for an asynchronous edge, and the
# bound keeps the wire from the pin to that stage short.
set_max_delay 400.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ----------------------------------------------------------------------------
# Crossings between core_clk and apb_clk
# ----------------------------------------------------------------------------
# The two shift clocks come from separate ports with no known phase, and no
# chain crosses between them. Functional crossings keep their bound of one
# core period and have no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
