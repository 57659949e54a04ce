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
# Sizing ahead of repair
# ==========================================================================

# The estimates read chains of sg13g2_buf_1 about 0.5 ns faster than
# extraction (run 09), and ECO 1's arbiter lies on cycle A, where such a
# chain made sign-off 0.5 ns worse than the change's own estimate (run 14).
# A new gate of strength 1 that drives more than three loads is sized to
# strength 2, and every buffer of strength 1 or 2 on a path through a new
# cell with less than 0.7 ns of estimated slack is sized to sg13g2_buf_4.
# Sizing every such buffer downstream of the change instead moved 289 cells.
set db [ord::get_db]
set new_names [dict create]
set strengthened 0
foreach inst [$block getInsts] {
  if {[dict exists $::eco_start_places [$inst getName]] || [[$inst getMaster] isFiller]} {
    continue
  }
  dict set new_names [string map {\\ {}} [$inst getName]] 1
  set master [[$inst getMaster] getName]
  if {![regexp {^(sg13g2_[a-z0-9]+)_1$} $master -> base] || [regexp {dfrbp|lgcp|dll} $master]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
    }
  }
  set stronger [$db findMaster ${base}_2]
  if {$loads > 3 && $stronger ne "NULL"} {
    $inst swapMaster $stronger
    incr strengthened
  }
}

estimate_parasitics -placement
set through {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [dict exists $new_names [string map {\\ {}} [get_full_name $cell]]]} {
    lappend through {*}[get_pins -of_objects $cell -filter "direction == output"]
  }
}
# A change whose logic drives long wires also sizes the other gates of
# strength 1 on those paths (ECO_SIZE_GATES, with its own slack bound)
set size_gates [expr {[info exists ::env(ECO_SIZE_GATES)] && $::env(ECO_SIZE_GATES)}]
set size_slack [expr {[info exists ::env(ECO_SIZE_SLACK)] ? $::env(ECO_SIZE_SLACK) : 0.7}]
set buffered [dict create]
set gated [dict create]
if {[llength $through]} {
  foreach path [find_timing_paths -through $through -path_delay max -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $size_slack] {
    foreach point [get_property $path points] {
      set cell [get_cells -of_objects [get_property $point pin]]
      set name [get_full_name $cell]
      set ref  [get_property $cell ref_name]
      if {[dict exists $buffered $name] || [dict exists $gated $name]} {
        continue
      }
      if {$ref in {sg13g2_buf_1 sg13g2_buf_2}} {
        replace_cell $cell sg13g2_buf_4
        dict set buffered $name 1
      } elseif {$size_gates && [regexp {^(sg13g2_[a-z0-9]+)_1$} $ref -> base] && ![regexp {dfrbp|lgcp|dll} $ref]
                && [$db findMaster ${base}_2] ne "NULL"} {
        replace_cell $cell ${base}_2
        dict set gated $name 1
      }
    }
  }
}
puts "ECO: $strengthened new gates sized to strength 2, [dict size $buffered] buffers and [dict size $gated] gates on near-critical paths sized up"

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
