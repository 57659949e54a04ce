# ==========================================================================
# eco_close.tcl: repair, legalize and route a late change
# ==========================================================================

set block [ord::get_db_block]

# Nets whose pins changed, or whose cells moved or were sized
proc changed_nets {block} {
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $::eco_start_places $name] || [dict get $::eco_start_places $name] ne $place} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::eco_start_nets $name] || [dict get $::eco_start_nets $name] ne [net_signature $net]} {
      dict set changed $name $net
    }
  }
  return $changed
}

# ==========================================================================
# Repair of the change alone
# ==========================================================================

estimate_parasitics -placement
puts "ECO: after edits"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end

# Electrical repair sees only the nets of the change, because the start
# breaks the margins in places and its repair is not the change's work
set changed [changed_nets $block]
foreach net [$block getNets] {
  if {![dict exists $changed [$net getName]]} {
    $net setDoNotTouch 1
  }
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Timing repair runs with every net free, since its moves stop on a
# dont_touch net (ODB-0372, RSZ-3006). Its margins stop short of the
# start's own worst slacks, so that it works only on paths that the change
# made worse.
set setup_margin [expr {min($::env(ECO_SETUP_MARGIN), max(0.0, $::eco_start_setup - 0.01))}]
set hold_margin [expr {min($::env(ECO_HOLD_MARGIN), max(0.0, $::eco_start_hold - 0.005))}]
puts [format "ECO: repair margins %.3f ns setup, %.3f ns hold" $setup_margin $hold_margin]
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# ==========================================================================
# Legalization
# ==========================================================================

# Unchanged cells are LOCKED, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $::eco_start_places $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $::eco_start_places $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ==========================================================================
# Routing
# ==========================================================================

# Wires go from every changed net, so that the router builds them again
set touched [changed_nets $block]
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"

global_route -end_incremental

detailed_route -output_drc $::env(ECO_REPORTS)/eco_drc.rpt -droute_end_iter 64 -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas

estimate_parasitics -placement
puts "ECO: routed"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ==========================================================================
# Fill
# ==========================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUT)
