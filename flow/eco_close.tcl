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
# ECO_SIZE_BUFFERS at 0 leaves that buffer sizing off: the rule was made
# for cycle A through ECO 1's arbiter (run 14). ECO 2's logic is not on
# cycle A, and on run 24's database, whose worst slack is +0.010 ns, the
# rule sized 106 buffers for it, and the change then counted 344 cells added
# or moved against the goal of 300 (run 25); its cone is sized by load on
# routed parasitics after the first route instead (below).
set size_buffers [expr {![info exists ::env(ECO_SIZE_BUFFERS)] || $::env(ECO_SIZE_BUFFERS)}]
set buffered [dict create]
set gated [dict create]
if {[llength $through]} {
  foreach path [find_timing_paths -through $through -path_delay max -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $size_slack] {
    foreach point [get_property $path points] {
      # A path's first or last point may be a port, whose cells are those
      # on its net
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set ref  [get_property $cell ref_name]
      if {[dict exists $buffered $name] || [dict exists $gated $name]} {
        continue
      }
      if {$size_buffers && $ref in {sg13g2_buf_1 sg13g2_buf_2}} {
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
# made worse. On a start that misses, the margin is that negative slack:
# repair then takes only endpoints worse than the start's worst, where a
# margin of 0 would repair every endpoint of the start.
set setup_margin [expr {min($::env(ECO_SETUP_MARGIN), $::eco_start_setup - 0.01)}]
set hold_margin [expr {min($::env(ECO_HOLD_MARGIN), $::eco_start_hold - 0.005)}]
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
source $::env(TCC_FLOW)/routed_fix.tcl
routed_antennas $::env(ECO_REPORTS)/eco_drc.rpt

# ==========================================================================
# Repair on routed parasitics
# ==========================================================================

# In release 1.0, ECO 2 missed setup by 0.166 ns on a path through cleaner
# gates of strength 1 that the change kept, which drove 44 to 96 fF of
# rerouted wire, while the estimates above read +0.36 ns. So once the
# change is routed, the stage extracts the layout with the platform's rules
# (routed_extract, sign-off's corner scaling) and repairs each path of the
# changed cone (through the drivers of every net that was routed again)
# whose setup slack is under ECO_ROUTED_SLACK, by load: each driver on it
# that carries more than ECO_ROUTED_LOAD fF per unit of drive strength is
# sized, or buffered where its kind has no larger size (routed_fix_paths,
# as the revision's own post-route sizing). Then the changed nets are
# routed again. A further round runs while a path of the cone still fails.
# Each changed cell counts as moved.
# With ECO_ROUTED_GOAL at 1 (the default), a round mends the cone's paths
# one endpoint at a time, the worst first, and times each endpoint again
# after the changes made for those before it (routed_fix_to_goal): a path
# that shares a driver with a worse one is often mended by that driver's
# change, and a path that is no worse than at the start (eco_open.tcl
# reads each endpoint's slack on the start's own extraction) is left
# alone. In run 25 the rule without it changed 114 drivers on 100 paths
# of ECO 2's cone in one round, which took the cone from -0.341 to
# +0.213 ns, and the change then counted 310 cells against its goal of 300.
# ECO 1 was made and signed off with ECO_ROUTED_GOAL at 0 (run 25), which
# changes every overloaded driver on every path under the margin at once.
# An earlier rule sized every cell on those paths one strength up: a trial
# of ECO 1 on run 21's first-round database took the cone from -0.139 to
# -0.312 ns with 32 cells, since the larger inputs loaded the weak gates
# before them, and then sized 244 cells.

# Output pins of the cells that drive the nets routed again. Nets that
# reach a clock, reset or scan enable pin are left out: a new flop joins a
# clock leaf, a reset branch and the scan enable tree, and those trees are
# not the change's logic (a first trial on run 21's database sized 244
# cells of the reset tree from rst_n and test_mode in its second round).
proc eco_cone_pins {touched} {
  set drivers [dict create]
  foreach {name net} $touched {
    set tree 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK RESET_B SCE}} {
        set tree 1
      }
    }
    if {$tree || [$net getSigType] in {CLOCK RESET}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [string map {\\ {}} [[$iterm getInst] getName]] 1
      }
    }
  }
  set pins {}
  foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [dict exists $drivers [string map {\\ {}} [get_full_name $cell]]]} {
      lappend pins {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
  }
  return $pins
}

proc eco_cone_paths {pins slack_max} {
  return [find_timing_paths -through $pins -path_delay max -group_path_count 5000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $slack_max]
}

proc eco_cone_report {pins file} {
  set paths [find_timing_paths -through $pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
  set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  set stream [open $file w]
  puts $stream "worst setup slack of the changed cone on routed parasitics: $worst"
  close $stream
  report_checks -through $pins -path_delay max -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 >> $file
  return $worst
}

set routed_slack [expr {[info exists ::env(ECO_ROUTED_SLACK)] ? $::env(ECO_ROUTED_SLACK) : 0.1}]
set routed_load [expr {[info exists ::env(ECO_ROUTED_LOAD)] ? $::env(ECO_ROUTED_LOAD) : 16}]
set routed_rounds [expr {[info exists ::env(ECO_ROUTED_ROUNDS)] ? $::env(ECO_ROUTED_ROUNDS) : 3}]
set cone_pins [eco_cone_pins $touched]
# The cone is judged in functional mode, as sign-off's func mode holds the
# test controls (the repair above left them free for the shift paths)
set_case_analysis 0 [get_ports {test_mode scan_en}]
routed_extract $::env(ECO_REPORTS)
set cone_worst [eco_cone_report $cone_pins $::env(ECO_REPORTS)/eco_routed_before.rpt]
puts "ECO: changed cone on routed parasitics, worst setup slack $cone_worst ns ([llength $cone_pins] driver pins)"
set routed_changed 0
for {set round 1} {$round <= $routed_rounds} {incr round} {
  if {$cone_worst eq "none" || $cone_worst >= $routed_slack || ($round > 1 && $cone_worst >= 0.0)} {
    break
  }
  set paths [eco_cone_paths $cone_pins $routed_slack]
  set snapshot [routed_snapshot $block]
  if {$::eco_routed_goal} {
    lassign [routed_fix_to_goal $paths $routed_load $cone_pins $::eco_start_endpoints $::eco_routed_bound \
               $::eco_routed_tolerance $routed_slack] sized buffered drivers
  } else {
    lassign [routed_fix_paths $paths $routed_load] sized buffered drivers
  }
  puts "ECO: routed round $round, [llength $paths] paths under $routed_slack ns, [llength $drivers] drivers on them, $sized sized, $buffered buffered"
  if {$sized + $buffered == 0} {
    # nothing changed: close the incremental global route that the
    # snapshot opened
    global_route -end_incremental
    break
  }
  incr routed_changed [expr {$sized + $buffered}]
  routed_reroute $block $snapshot $::env(ECO_REPORTS)/eco_drc.rpt
  routed_extract $::env(ECO_REPORTS)
  set cone_worst [eco_cone_report $cone_pins $::env(ECO_REPORTS)/eco_routed_round$round.rpt]
  puts "ECO: routed round $round, worst setup slack of the changed cone $cone_worst ns"
}
puts "ECO: $routed_changed cells sized or buffered on routed parasitics"

puts "ECO: routed"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$cone_worst ne "none" && $cone_worst < 0.0} {
  puts "ECO: the changed cone still misses setup by [expr {-$cone_worst}] ns on routed parasitics after $routed_rounds rounds"
}

# ==========================================================================
# Fill
# ==========================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUT)
