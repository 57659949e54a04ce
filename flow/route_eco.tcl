# ==========================================================================
# route_eco.tcl: timing and electrical repair on the routed database
# ==========================================================================

source $::env(TCC_FLOW)/libraries.tcl
set_thread_count $::env(NUM_CORES)

read_db $::env(ECO_IN)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set block [ord::get_db_block]

# Fill goes before any parasitics exist, which would otherwise go stale
remove_fillers

set ::clock_tree_built 1
source $::env(TCC_FLOW)/tcc.sdc
set_propagated_clock [all_clocks]

# Placement estimates first, for the moves below
estimate_parasitics -placement

puts "ECO: before repair, placement estimates"
report_worst_slack -max
report_worst_slack -min
report_tns

# ==========================================================================
# Connections and places before repair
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

set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set before_nets [$net getName] [net_signature $net]
}
set before_places [dict create]
foreach inst [$block getInsts] {
  dict set before_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# ==========================================================================
# Cycle A fanout trees
# ==========================================================================

# Placement drives the fanout of the own-slot and request registers through
# chains of sg13g2_buf_1, about 0.5 ns a stage, whose wires the estimates
# read 0.5 ns short of extraction over a chain (run 09). Every buffer of
# strength 1 or 2 in the fanout trees of cycle A's start registers is sized
# to sg13g2_buf_4 before repair.
source $::env(TCC_FLOW)/cycle_a_registers.tcl
set drivers [get_pins -of_objects [cycle_a_registers $::cycle_a_start_patterns] -filter "direction == output"]
set sized 0
set seen [dict create]
while {[llength $drivers]} {
  set next {}
  foreach driver $drivers {
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set name [get_full_name $cell]
      if {[dict exists $seen $name] || ![string match "sg13g2_buf_*" [get_property $cell ref_name]]} {
        continue
      }
      dict set seen $name 1
      if {[get_property $cell ref_name] in {sg13g2_buf_1 sg13g2_buf_2}} {
        replace_cell $cell sg13g2_buf_4
        incr sized
      }
      lappend next [get_pins -of_objects $cell -filter "direction == output"]
    }
  }
  set drivers $next
}
puts "ECO: [dict size $seen] buffers in cycle A fanout trees, $sized sized to sg13g2_buf_4"

# ==========================================================================
# Port-to-port paths beside their ports
# ==========================================================================

# cell_last reaches cell_ready through three gates of the cell input unit,
# and gets only what the two 2.9 ns port budgets leave of the period. The
# placer put those gates with the rest of the unit, about 630 um from the
# west edge, so the path crossed 1.3 mm of wire and read -0.244 ns after
# the tree and before this repair (run 20), which no sizing mends. Each
# cell on a port-to-port path with less than ECO_PORT_SLACK of slack goes
# next to its ports, at the middle of the two pins and ECO_PORT_INSET
# inside the core edge; legalization below finds each its site. The
# registers that feed the same gates keep a whole cycle for the longer
# wire.
set port_slack [expr {[info exists ::env(ECO_PORT_SLACK)] ? $::env(ECO_PORT_SLACK) : 0.3}]
set port_inset [expr {[info exists ::env(ECO_PORT_INSET)] ? $::env(ECO_PORT_INSET) : 30.0}]
set core_box [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set port_cells [dict create]
set port_paths [find_timing_paths -from [all_inputs] -to [all_outputs] -path_delay max \
                  -group_path_count 100 -endpoint_path_count 10 -unique_paths_to_endpoint -slack_max $port_slack]
foreach path $port_paths {
  set points [get_property $path points]
  set ends {}
  foreach pin [list [get_property [lindex $points 0] pin] [get_property [lindex $points end] pin]] {
    set bterm [$block findBTerm [get_full_name $pin]]
    if {$bterm eq "NULL"} {
      error "port-to-port path: no pin [get_full_name $pin] on the database"
    }
    set box [$bterm getBBox]
    lappend ends [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lassign $ends x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  # Inside the core, by the inset from the edge that the pins are on
  set inset [expr {round($port_inset * $dbu)}]
  set x [expr {max([$core_box xMin] + $inset, min([$core_box xMax] - $inset, $x))}]
  set y [expr {max([$core_box yMin] + $inset, min([$core_box yMax] - $inset, $y))}]
  foreach point [lrange $points 1 end-1] {
    set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
    if {[dict exists $port_cells $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "port-to-port path: no instance $name on the database"
    }
    dict set port_cells $name 1
    puts [format "ECO: port path [get_full_name [get_property [lindex $points 0] pin]] to [get_full_name [get_property [lindex $points end] pin]], slack %.3f ns: %s (%s) from %.1f %.1f to %.1f %.1f um" \
            [get_property $path slack] $name [[$inst getMaster] getName] \
            [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    $inst setLocation $x $y
  }
}
puts "ECO: [dict size $port_cells] cells of [llength $port_paths] port-to-port paths moved beside their ports"
estimate_parasitics -placement
report_checks -from [all_inputs] -to [all_outputs] -path_delay max -digits 3

# ==========================================================================
# Sign-off's parasitics
# ==========================================================================

# Placement estimates read run 20's routed database at -0.24 ns where
# sign-off's extraction read -1.26 ns (339 endpoints), on select and enable
# nets of the extractor's retirement stage that sg13g2_buf_1 chains drive
# through 100 to 260 fF of wire. So repair reads the parasitics that
# sign-off extracted from this database (ROUTE_ECO_SPEF_DIR, one file per
# corner, with sign-off's scaling of capacitance), and estimates only the
# nets that it changes. The nets of the cells moved above keep their old
# wires in those files until they are routed again.
proc read_signoff_parasitics {} {
  foreach {corner pattern} {slow slow_*.spef fast fast_*.spef} {
    set files [glob -nocomplain $::env(ROUTE_ECO_SPEF_DIR)/$pattern]
    if {[llength $files] != 1} {
      error "route ECO: [llength $files] files $pattern in $::env(ROUTE_ECO_SPEF_DIR), not one"
    }
    read_spef -corner $corner [lindex $files 0]
  }
}
read_signoff_parasitics
puts "ECO: before repair, sign-off's parasitics"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format end

# ==========================================================================
# Repair
# ==========================================================================

# The nets that repair adds are estimated, and its first round on sign-off's
# parasitics (run 21) left 25 endpoints at -0.24 ns behind sg13g2_buf_1 and
# sg13g2_buf_2 cells that it had inserted, which then drove 100 to 205 fF of
# routed wire. Repair inserts nothing smaller than sg13g2_buf_4 here.
# Delay cells count as buffers too, and with the small buffers out of use
# repair_design took sg13g2_dlygate4sd3_1 for 20 fanout buffers of 1.5 ns
# each (run 41), so they are kept for hold repair alone.
set_dont_use [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2 */sg13g2_dlygate*}]

# Buffers of strength 1 and 2 already on paths within the margin are sized
# to sg13g2_buf_4 first: the second round's repair stood still at -0.239 ns
# on a path through two sg13g2_buf_1 that drove 205 and 97 fF (w_lane to
# read_expect), as the cycle A trees above. A cell sized after the files
# are read leaves the parasitics inconsistent for repair (EST-0104), and so
# does one sized under estimates unless they are made again before the
# files are read. So the cells are found on the files, sized under
# estimates, which are then made again, and the files are read again:
# sizing changes no wire, so they still hold.
set path_buffers [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                -slack_max $::env(ECO_SETUP_MARGIN)] {
  foreach point [get_property $path points] {
    # A path's first or last point may be a port, whose cells are those
    # on its net
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in {sg13g2_buf_1 sg13g2_buf_2}} {
      dict set path_buffers [get_full_name $cell] $cell
    }
  }
}
if {[dict size $path_buffers]} {
  estimate_parasitics -placement
  foreach {name cell} $path_buffers {
    replace_cell $cell sg13g2_buf_4
  }
  estimate_parasitics -placement
  read_signoff_parasitics
}
puts "ECO: [dict size $path_buffers] buffers of strength 1 or 2 on paths within the setup margin sized to sg13g2_buf_4"
report_worst_slack -max
report_tns

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
# Buffer removal and pin swaps are left out: the second round stopped with
# GRT-0703 after both kinds of move (a pin that the incremental global
# route no longer reached). A stop in repair_timing leaves the database
# legal with the repairs made so far, so the stage goes on and sign-off
# judges the result.
if {[catch {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
              -skip_buffer_removal -skip_pin_swap -verbose} message]} {
  puts "ECO: repair_timing stopped: $message"
}
unset_dont_use [get_lib_cells */sg13g2_dlygate*]
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose} message]} {
  puts "ECO: repair_timing stopped: $message"
}

# Only new, sized and moved cells are legalized: the others are LOCKED
# around detailed_placement, as in the ECO stages. Run 21's second round
# legalized every cell, touched 1,740 cells and 3,140 nets around 293 wider
# buffers, and its incremental global route then crowded the walker clock
# nets for more than 45 minutes.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_places $name] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $before_places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Wires go from every net whose pins changed or whose cells moved or were
# sized, so that the router builds them again
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list [$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $before_places $name] || [dict get $before_places $name] ne $place} {
    lappend moved $inst
  }
}
set touched [dict create]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_signature $net]} {
    dict set touched $name $net
  }
}
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $moved] cells moved, sized or added, [dict size $touched] nets to route again"

global_route -end_incremental

# ==========================================================================
# Detailed routing, antennas, fill
# ==========================================================================

# Rerouted long nets can break the antenna rule again after a repair: run
# 20's first round left 2 nets after one repair, so repair and routing
# repeat up to three times
detailed_route -output_drc $::env(ECO_REPORTS)/route_eco_drc.rpt -droute_end_iter 64 -verbose 1
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(ECO_REPORTS)/route_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
if {[check_antennas]} {
  puts "ECO: antenna violations remain after three repairs"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUT)
