# ==========================================================================
# cycle_a_slack.tcl: worst setup slack of the counter loop's cycle A
# ==========================================================================
#
# openroad -exit -no_init scripts/cycle_a_slack.tcl, with CYCLE_A_DB and
# CYCLE_A_SDC set, and CYCLE_A_SPEF for extracted parasitics

# Cycle A starts at the lanes' request registers, the core's copy of the
# own slot and the counter banks, passes the bank arbiters, and ends at the
# core's read registers. Synthesis may merge the extractor's copy of a bank
# read with the core's register and keep the extractor's name.
set start_patterns {{g_lane\[*\].u_lane.rq_*} {u_core.g_bank\[*\].u_bank.*} {u_core.own_slot*}}
set end_patterns   {u_core.bank_* u_core.eval_* u_core.ex_rd_count* u_extractor.check_count*}

source [file dirname [file normalize [info script]]]/../flow/libraries.tcl
read_db $::env(CYCLE_A_DB)
read_sdc $::env(CYCLE_A_SDC)
if {[info exists ::env(CYCLE_A_SPEF)] && $::env(CYCLE_A_SPEF) ne ""} {
  read_spef -corner slow $::env(CYCLE_A_SPEF)
  set parasitics "extracted"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ==========================================================================
# Registers by name
# ==========================================================================

# Names keep the netlist's escapes (g_lane\[0\]), so they are matched
# without them.
proc registers {patterns} {
  set found {}
  foreach cell [all_registers -cells] {
    set name [string map {\\ {}} [get_full_name $cell]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $cell
        break
      }
    }
  }
  return $found
}

set starts [registers $start_patterns]
set ends   [registers $end_patterns]
puts "cycle A: [llength $starts] start registers, [llength $ends] end registers, $parasitics"
if {![llength $starts] || ![llength $ends]} {
  puts "cycle A: no registers match"
  exit 1
}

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
