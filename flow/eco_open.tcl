# ==========================================================================
# eco_open.tcl: start database of a late change, ready for edits
# ==========================================================================

source $::env(TCC_FLOW)/libraries.tcl
set_thread_count $::env(NUM_CORES)

read_db $::env(ECO_START)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set block [ord::get_db_block]

remove_fillers

# The functional constraints with the test controls free, as in the flow's
# own. The flow's 0.8 ns reserve on cycle A is left out, because the
# arbiter change is what it was kept for.
set ::clock_tree_built 1
source $::env(TCC_FUNC_SDC)
unset_case_analysis [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max 0.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]

# Setup slack of each endpoint at the start on the start's own extraction,
# in functional mode, as eco_close.tcl judges the changed cone after the
# first route: its repair on routed parasitics (ECO_ROUTED_GOAL at 1, the
# default) then leaves alone the paths of the cone that are no worse than
# they were at the start, by more than ECO_ROUTED_TOLERANCE (ns). On run
# 24's database the start's worst setup slack is +0.010 ns, under the
# cone's margin of 0.1 ns, so the earlier rule would mend such a path of
# revision A again in every change whose reroute touches it.
set ::eco_routed_goal [expr {![info exists ::env(ECO_ROUTED_GOAL)] || $::env(ECO_ROUTED_GOAL)}]
set ::eco_routed_slack [expr {[info exists ::env(ECO_ROUTED_SLACK)] ? $::env(ECO_ROUTED_SLACK) : 0.1}]
set ::eco_routed_tolerance [expr {[info exists ::env(ECO_ROUTED_TOLERANCE)] ? $::env(ECO_ROUTED_TOLERANCE) : 0.01}]
set ::eco_routed_bound [expr {$::eco_routed_slack + 0.1}]
set ::eco_start_endpoints [dict create]
if {$::eco_routed_goal} {
  source $::env(TCC_FLOW)/routed_fix.tcl
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  routed_extract $::env(ECO_REPORTS)
  set ::eco_start_endpoints [routed_endpoint_slacks $::eco_routed_bound]
  puts "ECO: start on routed parasitics, worst setup slack [worst_slack -max] ns,\
        [dict size $::eco_start_endpoints] endpoints under $::eco_routed_bound ns"
  report_checks -path_delay max -group_path_count 5 -format end
  unset_case_analysis [get_ports {test_mode scan_en}]
}

estimate_parasitics -placement
puts "ECO: start"
report_worst_slack -max
report_worst_slack -min
report_tns
set ::eco_start_setup [worst_slack -max]
set ::eco_start_hold [worst_slack -min]

# ==========================================================================
# Connections and places at the start
# ==========================================================================

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set ::eco_start_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set ::eco_start_nets [$net getName] [net_signature $net]
  }
}
set ::eco_start_places [dict create]
foreach inst [$block getInsts] {
  dict set ::eco_start_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
