# ==========================================================================
# route_size.tcl: setup and macro load repair by sizing on the routed
# database, judged on its own extraction
# ==========================================================================
#
# The route ECO (flow/route_eco.tcl) repairs on sign-off's parasitics, but
# the resizer estimates every net that it touches, and its second round on
# run 20's database read +0.06 ns where sign-off then read -0.791 ns on 11
# endpoints (run 21): sg13g2_buf_1, sg13g2_buf_2 and sg13g2_a221oi_1 of the
# extractor's head-select trees drove 62 to 224 fF of routed wire, and one
# claimed-hit SRAM output drove 72 fF against its 64 fF limit. This stage
# changes no wire before it routes: it sizes each overloaded driver on a
# path within ROUTE_SIZE_SLACK, or buffers a driver whose kind has no larger
# size, buffers the macro outputs over ROUTE_SIZE_MACRO_LOAD, legalizes only
# those cells, routes their nets again, extracts and repeats, up to
# ROUTE_SIZE_ROUNDS times. It also mends the driver of every SRAM input
# whose slew is over ROUTE_SIZE_MACRO_SLEW (routed_macro_inputs), and
# legalization may shift the unchanged cells within about ROUTE_SIZE_ROOM
# microns of each change.

source $::env(TCC_FLOW)/libraries.tcl
source $::env(TCC_FLOW)/routed_fix.tcl
set_thread_count $::env(NUM_CORES)

read_db $::env(ROUTE_SIZE_IN)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set block [ord::get_db_block]

# Fill goes before extraction, so that legalization finds free sites
remove_fillers

set ::clock_tree_built 1
source $::env(TCC_FLOW)/tcc.sdc
set_propagated_clock [all_clocks]
# Judged in functional mode, as sign-off's func mode holds the test controls
set_case_analysis 0 [get_ports {test_mode scan_en}]

set reports $::env(ROUTE_SIZE_REPORTS)
set slack_bound $::env(ROUTE_SIZE_SLACK)
set per_strength $::env(ROUTE_SIZE_LOAD)
set macro_bound [expr {$::env(ROUTE_SIZE_MACRO_LOAD) * 1e-15}]
set rounds $::env(ROUTE_SIZE_ROUNDS)
set macro_slew $::env(ROUTE_SIZE_MACRO_SLEW)
set room $::env(ROUTE_SIZE_ROOM)

proc route_size_report {file} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 20 -format end
  report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 3 > $file
}

routed_extract $reports
puts "ROUTED: before, own extraction"
route_size_report $reports/route_size_before.rpt

for {set round 1} {$round <= $rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
               -unique_paths_to_endpoint -slack_max $slack_bound]
  set snapshot [routed_snapshot $block]
  set macros [routed_macro_outputs $block $macro_bound $per_strength]
  lassign [routed_fix_paths $paths $per_strength] sized buffered drivers
  set inputs [routed_macro_inputs $block $macro_slew $per_strength]
  puts "ROUTED: round $round, [llength $paths] endpoints under $slack_bound ns, [llength $drivers] drivers on them, $sized sized, $buffered buffered, $macros macro outputs buffered, $inputs macro input drivers mended"
  if {$sized + $buffered + $macros + $inputs == 0} {
    # nothing changed: close the incremental global route that the
    # snapshot opened
    global_route -end_incremental
    break
  }
  routed_reroute $block $snapshot $reports/route_size_drc.rpt $room
  routed_extract $reports
  puts "ROUTED: round $round, own extraction"
  route_size_report $reports/route_size_round$round.rpt
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ROUTE_SIZE_OUT)
