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
