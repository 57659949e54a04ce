# ==========================================================================
# check_constraints.tcl: SDC names, unconstrained endpoints, placed slack
# ==========================================================================

source $::env(TCC_ROOT)/flow/libraries.tcl
read_db $::env(CHECK_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# ==========================================================================
# Names that match nothing
# ==========================================================================

# Every pattern that the SDC queries must find something. The timer only
# warns, so each pattern of a query is tried alone here.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set flags {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects -hierarchical -hsc}} {
        lappend flags $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $flags && "-of_objects" ni $flags} {
      foreach pattern $patterns {
        if {![llength [::sdc_COMMAND -quiet {*}$flags $pattern]]} {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    }
    return [uplevel 1 [list ::sdc_COMMAND {*}$args]]
  }]
}
source $::env(CHECK_SDC)

# ==========================================================================
# Unconstrained paths
# ==========================================================================

set report $::env(CHECK_OUT).check_setup
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set findings [string trim [exec cat $report]]

# ==========================================================================
# Slack with placement parasitics
# ==========================================================================

estimate_parasitics -placement
set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
set tns   [sta::total_negative_slack_cmd max]
puts [format "slack: wns %.3f ns, tns %.3f ns, worst hold %.3f ns" \
  [sta::time_sta_ui [expr {min($setup, 0)}]] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
puts [format "slack: worst setup %.3f ns" [sta::time_sta_ui $setup]]

set failed 0
foreach query $::unmatched {
  puts "FAIL unmatched: $query"
  set failed 1
}
if {$findings ne ""} {
  puts "FAIL check_setup:\n$findings"
  set failed 1
}
if {!$failed} {
  puts "PASS constraints: [file tail $::env(CHECK_SDC)]"
}
exit $failed
