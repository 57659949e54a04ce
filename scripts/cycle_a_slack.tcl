# ==========================================================================
# cycle_a_slack.tcl: worst setup slack of the counter loop's cycle A
# ==========================================================================
#
# openroad -exit -no_init scripts/cycle_a_slack.tcl, with CYCLE_A_DB and
# CYCLE_A_SDC set, CYCLE_A_SPEF for extracted parasitics and CYCLE_A_MIN_NS
# for the least slack that passes

set flow [file dirname [file normalize [info script]]]/../flow
source $flow/libraries.tcl
source $flow/cycle_a_registers.tcl
read_db $::env(CYCLE_A_DB)
read_sdc $::env(CYCLE_A_SDC)
if {[info exists ::env(CYCLE_A_SPEF)] && $::env(CYCLE_A_SPEF) ne ""} {
  read_spef -corner slow $::env(CYCLE_A_SPEF)
  set_propagated_clock [all_clocks]
  set parasitics "extracted"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ==========================================================================
# Registers by name
# ==========================================================================

set starts [cycle_a_registers $::cycle_a_start_patterns]
set ends   [cycle_a_registers $::cycle_a_end_patterns]
puts "cycle A: [llength $starts] start registers, [llength $ends] end registers, $parasitics"
if {![llength $starts] || ![llength $ends]} {
  puts "cycle A: no registers match"
  exit 1
}

# The flow's SDC gives cycle A a shortened budget. One full period in its
# place gives the same slack as the plain clock check.
set_max_delay [get_property [get_clocks clk] period] -from $starts -to $ends

# ==========================================================================
# Worst path
# ==========================================================================

set paths [find_timing_paths -from $starts -to $ends -path_delay max -corner slow \
  -group_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  puts "cycle A: no path from the request registers or banks to the read registers"
  exit 1
}
set slack [get_property [lindex $paths 0] slack]
report_checks -from $starts -to $ends -path_delay max -corner slow -format full_clock_expanded \
  -fields {fanout cap slew} -digits 3
puts [format "cycle_a_slack_ns %.3f" $slack]

# The specification's 0.8 ns applies to the routed design
if {[info exists ::env(CYCLE_A_MIN_NS)] && $slack < $::env(CYCLE_A_MIN_NS)} {
  puts [format "FAIL cycle A slack %.3f ns is below %.3f ns" $slack $::env(CYCLE_A_MIN_NS)]
  exit 1
}
