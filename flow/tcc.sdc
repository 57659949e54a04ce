# ==========================================================================
# tcc.sdc: flow constraints, functional mode with the test controls free
# ==========================================================================

source $::env(TCC_FUNC_SDC)

# test_mode and scan_en are left free in the flow, so that their ports get
# buffers, their nets get repaired, and repair also sees the shift paths
# (scan output to scan input, reset port to registers) and fixes their
# hold. Sign-off holds both by case analysis in each mode, so only their
# hold matters here, and they are given no share of the period.
unset_case_analysis [get_ports {test_mode scan_en}]

set_input_delay {*}$core -max 0.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en}]

# The library allows 2.5 ns of transition, and placement left complex gates
# of strength 1 driving 0.2 pF of wire at 3 to 4 ns (run 41). The flow holds
# every net to 1.0 ns, so that repair buffers such nets. Sign-off does not
# read this limit.
set_max_transition 1.0 [current_design]

# The SRAM clock pins are to be balanced about 1 ns ahead of the register
# clock, which gives the read data its time to the register. Until the tree
# is built that offset is modelled as latency on the macro clock pins, so
# that placement does not chase read paths that the tree will repair.
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
  set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
  set_clock_latency -1.0 [get_pins -of_objects $srams -filter "lib_pin_name == A_CLK"]
}

# Cycle A of the counter loop keeps 0.8 ns of setup slack at the slow
# corner for ECO 1's extra grant level. The flow gives its paths 0.8 ns
# less than the period, so that placement and repair treat them as
# critical. This tightens the check and is not read by sign-off.
source $::env(TCC_FLOW)/cycle_a_registers.tcl
set cycle_a_budget [expr {[get_property [get_clocks clk] period] - 0.8}]
set_max_delay $cycle_a_budget \
  -from [cycle_a_registers $::cycle_a_start_patterns] \
  -to [cycle_a_registers $::cycle_a_end_patterns]
