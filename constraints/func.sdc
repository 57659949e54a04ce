# ==========================================================================
# func.sdc: functional mode constraints of tcc
# ==========================================================================

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name clk  -period 7.142 [get_ports clk]
create_clock -name pclk -period 20.0  [get_ports pclk]

set_clock_uncertainty -setup 0.2  [get_clocks {clk pclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

# ==========================================================================
# Mode
# ==========================================================================

# Functional mode: scan shift and the test-mode reset bypass are off
set_case_analysis 0 [get_ports {test_mode scan_en}]

# ==========================================================================
# Derates, drivers and loads
# ==========================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 0.010 [get_ports cell_ready]
set_load 0.050 [get_ports {cand_valid cand_last cand_data[*]}]
set_load 0.030 [get_ports {prdata[*] pready pslverr}]
set_load 0.020 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

# ==========================================================================
# Core clock: cell stream, west
# ==========================================================================

# cell_last reaches cell_ready through one or two gates beside the ports,
# so that path gets what the two 2.9 ns budgets leave of the period.
set_input_delay  {*}$core -max 2.9 [get_ports {cell_valid cell_first cell_last cell_data[*]}]
set_input_delay  {*}$core -min 0.0 [get_ports {cell_valid cell_first cell_last cell_data[*]}]
set_output_delay {*}$core -max 2.9 [get_ports cell_ready]
set_output_delay {*}$core -min 0.0 [get_ports cell_ready]

# ==========================================================================
# Core clock: candidate stream, east
# ==========================================================================

set_input_delay  {*}$core -max 3.2 [get_ports cand_ready]
set_input_delay  {*}$core -min 0.0 [get_ports cand_ready]
set_output_delay {*}$core -max 3.2 [get_ports {cand_valid cand_last cand_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {cand_valid cand_last cand_data[*]}]

# ==========================================================================
# Core clock: scan chains 0 to 6
# ==========================================================================

# The scan ports carry no data in this mode. They keep a nominal budget so
# that every port path stays timed.
set_input_delay  {*}$core -max 2.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 2.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# ==========================================================================
# APB clock: slave port and scan chain 7, south
# ==========================================================================

set_input_delay  {*}$apb -max 10.0 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay  {*}$apb -min 0.0  [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_output_delay {*}$apb -max 10.0 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb -min 0.0  [get_ports {prdata[*] pready pslverr}]

set_input_delay  {*}$apb -max 2.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$apb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]

# ==========================================================================
# Asynchronous resets
# ==========================================================================

# Each reset port feeds only the first stage of its synchronizer. It is
# timed from the port's edge, with no external delay, and its arrival is
# bounded for the synchronizer's sake.
set_input_delay 0.0 -clock clk  [get_ports rst_n]
set_input_delay 0.0 -clock pclk [get_ports presetn]

# rst_n is asynchronous to clk, so only its delay is bounded
set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk, because it is asynchronous
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous to pclk, so only its delay is bounded
set_max_delay 7.0 -ignore_clock_latency -from [get_ports presetn]
# presetn has no hold relation to pclk, because it is asynchronous
set_false_path -hold -from [get_ports presetn]

# ==========================================================================
# Clock domain crossings
# ==========================================================================

# clk and pclk are asynchronous. Data between them passes synchronizers or
# is held stable by a synchronized handshake, so only the wire and logic
# delay is bounded, below one core clock period.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The synchronizers, not timing, protect the capture in the pclk domain
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Configuration copy and status snapshot, pclk to clk, bounded as above
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The synchronizers, not timing, protect the capture in the clk domain
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
