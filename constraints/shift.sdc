# ==========================================================================
# shift.sdc: scan shift mode constraints of tcc
# ==========================================================================

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.2  [get_clocks {clk pclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

# ==========================================================================
# Mode
# ==========================================================================

# Shift mode: every clock gate is open, resets come straight from their
# ports, and every scan flop takes its scan input
set_case_analysis 1 [get_ports {test_mode scan_en}]

# ==========================================================================
# Derates, drivers and loads
# ==========================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

# ==========================================================================
# Core clock: streams and scan chains 0 to 6
# ==========================================================================

set core_inputs  [get_ports {cell_valid cell_first cell_last cell_data[*] cand_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {cell_ready cand_valid cand_last cand_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core -max 10.0 $core_inputs
set_input_delay  {*}$core -min 0.0  $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0  $core_outputs

# ==========================================================================
# APB clock: slave port and scan chain 7
# ==========================================================================

set apb_inputs  [get_ports {psel penable pwrite paddr[*] pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {prdata[*] pready pslverr scan_out[7]}]

set_input_delay  {*}$apb -max 10.0 $apb_inputs
set_input_delay  {*}$apb -min 0.0  $apb_inputs
set_output_delay {*}$apb -max 10.0 $apb_outputs
set_output_delay {*}$apb -min 0.0  $apb_outputs

# ==========================================================================
# Asynchronous resets
# ==========================================================================

# In test mode each reset port drives its registers' resets directly. The
# tester holds both steady while it shifts, so they are timed from the
# port's edge with no external delay, and only their arrival is bounded.
set_input_delay 0.0 -clock clk  [get_ports rst_n]
set_input_delay 0.0 -clock pclk [get_ports presetn]

# rst_n is asynchronous to the shift clock, so only its delay is bounded
set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to the shift clock
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous to the shift clock, so only its delay is bounded
set_max_delay 7.0 -ignore_clock_latency -from [get_ports presetn]
# presetn has no hold relation to the shift clock
set_false_path -hold -from [get_ports presetn]

# ==========================================================================
# Clock domain crossings
# ==========================================================================

# The functional paths between clk and pclk end on data inputs that the
# scan multiplexers do not select in this mode, and the tester's two shift
# clocks have no fixed phase, so only their delay is bounded, as in the
# functional mode.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The two shift clocks are not phase related, so no hold check applies
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Configuration copy and status snapshot, pclk to clk, bounded as above
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The two shift clocks are not phase related, so no hold check applies
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
