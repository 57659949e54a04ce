# ==========================================================================
# routed_fix.tcl: repair by load on a routed database, with its extraction
# ==========================================================================
#
# Procedures for the stages that mend setup after detailed routing
# (flow/route_size.tcl, flow/eco_close.tcl). They judge the layout on its
# own extraction, size or buffer the drivers that are overloaded on paths
# within a margin, and route again only the nets that this changed.

# The platform's rules have one nominal corner. The slow corner takes its
# capacitance times 1.12 and the fast one times 0.88, the scaling that
# sign-off states for these rules in its corners check.
# Extraction orders each net's wire again, and the detailed router then
# reads some of those wires as non-orthogonal segments (DRT-1010 on an
# output port's net and a tie cell's net after the first trial of
# flow/route_size.tcl on run 21's database). So each routed wire is kept
# as the net's global wire, which no later step uses, while extraction
# runs, and put back after it.
proc routed_extract {reports} {
  if {![llength [info commands routed_corner_defined]]} {
    define_process_corner -ext_model_index 0 X
    proc routed_corner_defined {} {}
  }
  set block [ord::get_db_block]
  set kept 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set copy [$net getGlobalWire]
    if {$copy ne "NULL"} {
      odb::dbWire_destroy $copy
    }
    set copy [odb::dbWire_create $net 1]
    $copy append $wire
    incr kept
  }
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  set restored 0
  foreach net [$block getNets] {
    set copy [$net getGlobalWire]
    if {$copy eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    [odb::dbWire_create $net 0] append $copy
    odb::dbWire_destroy $copy
    incr restored
  }
  if {$restored != $kept} {
    error "routed extraction: $kept wires kept and $restored put back"
  }
  # adjust_rc scales the extraction as made, not its last adjustment
  # (checked against sign-off's files of run 20's routed database)
  foreach {corner factor} {slow 1.12 fast 0.88} {
    adjust_rc -cc_factor $factor -gndc_factor $factor
    set spef $reports/routed_$corner.spef
    write_spef $spef
    read_spef -corner $corner $spef
    file delete $spef
  }
  # adjust_rc keeps its last factor and scales the next extraction by the
  # ratio to it: without this reset, a second extraction in one session
  # read run 20's unchanged routed database at -1.41 ns where the first
  # read -0.79 ns (as sign-off), its capacitance 1/0.88 times too large
  adjust_rc -cc_factor 1.0 -gndc_factor 1.0
}

# Places, sizes and connections, to tell afterwards what a repair changed
proc routed_net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Incremental global routing starts here, before any change, so that it
# sees every net that the changes create: run 22's first round started it
# after insert_buffer, and six new nets whose cells legalization did not
# move got no route (sign-off's parasitics check found them unrouted).
proc routed_snapshot {block} {
  global_route -start_incremental
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [routed_net_signature $net]
    }
  }
  return [list $places $nets]
}

# The drive strength of a library cell, or 0 for one without a number
proc routed_strength {ref} {
  if {[regexp {_([0-9]+)$} $ref -> strength]} {
    return $strength
  }
  return 0
}

# The smallest size of the cell's kind that drives the load within the
# bound per unit of strength, else its largest size; the cell itself if
# none is larger. State, clock gating, hold delay, tie and physical cells
# and macros are never sized.
proc routed_size_for {ref load per_strength} {
  if {[regexp {dfrbp|sdf|dl[hl]|lgcp|dlygate|tie|antenna|fill|decap|^RM_} $ref]} {
    return $ref
  }
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $ref -> base strength]} {
    return $ref
  }
  set best $ref
  foreach next {2 4 8 16} {
    if {$next <= $strength || [[ord::get_db] findMaster ${base}_$next] eq "NULL"} {
      continue
    }
    set best ${base}_$next
    if {$load / $next <= $per_strength} {
      break
    }
  }
  return $best
}

# The smallest buffer that drives the load within the bound
proc routed_buffer_for {load per_strength} {
  foreach strength {2 4 8 16} {
    if {$load / $strength <= $per_strength} {
      return sg13g2_buf_$strength
    }
  }
  return sg13g2_buf_16
}

# A point a few microns out from the macro edge nearest the pin, for a
# buffer that takes the pin's wire
proc routed_outside_macro {inst iterm dbu} {
  set box [$inst getBBox]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gap [expr {round(4.0 * $dbu)}]
  set edges [list \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap}] $y] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y] \
    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap}]] \
    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]]]
  set best ""
  foreach {distance point} $edges {
    if {$best eq "" || $distance < $best} {
      set best $distance
      set where $point
    }
  }
  lassign $where px py
  return [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
}

# Buffers every macro output whose net carries more than the bound (pF):
# the buffer sits just outside the macro edge nearest the pin, and the
# pin's old wire goes to the buffer's output
proc routed_macro_outputs {block bound per_strength} {
  set dbu [$block getDbUnitsPerMicron]
  set scene [sta::cmd_scene]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || ![$iterm isOutputSignal]} {
        continue
      }
      set sta_net [get_nets [$net getName]]
      set load [$sta_net capacitance $scene max]
      if {$load <= $bound} {
        continue
      }
      set buffer [routed_buffer_for [expr {$load * 1e15}] $per_strength]
      set where [routed_outside_macro $inst $iterm $dbu]
      puts [format "ROUTED: macro output %s/%s drives %.1f fF: %s at %.1f %.1f um" \
              [$inst getName] [[$iterm getMTerm] getName] [expr {$load * 1e15}] $buffer {*}$where]
      insert_buffer -buffer_cell $buffer -net [get_full_name $sta_net] -location $where \
        -buffer_name routed_macro_buf -net_name routed_macro_net
      incr count
    }
  }
  return $count
}

# The change for the driver of an output pin whose load exceeds
# per_strength (fF) for each unit of its drive strength: the smallest size
# within that bound, or, where its kind has no larger size and the load is
# over twice the bound, a buffer of its own at its output. An empty list
# where the driver is within the bound or cannot be changed. The load is
# read on the parasitics now loaded.
proc routed_driver_fix {pin cell per_strength} {
  set net [get_nets -of_objects $pin]
  set load [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
  set ref [get_property $cell ref_name]
  set strength [routed_strength $ref]
  if {$strength == 0 || $load / $strength <= $per_strength} {
    return {}
  }
  set bigger [routed_size_for $ref $load $per_strength]
  if {$bigger ne $ref} {
    return [list size $cell $ref $bigger $load]
  }
  if {![regexp {dlygate|tie|^RM_} $ref] && $load / $strength > 2 * $per_strength} {
    return [list buffer $cell $ref [routed_buffer_for $load $per_strength] $load $net]
  }
  return {}
}

# Makes a change of routed_driver_fix and returns its kind
proc routed_apply_fix {fix} {
  lassign $fix kind cell ref new load net
  set name [get_full_name $cell]
  if {$kind eq "size"} {
    replace_cell $cell $new
  } else {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $new -net [get_full_name $net] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name routed_buf -net_name routed_net
  }
  puts [format "ROUTED: %s %s (%s, %.1f fF) to %s" $kind $name $ref $load $new]
  return $kind
}

# The cell of an output pin on a path, or an empty list for a port or an
# input pin (get_cells gives a port the cells on its net)
proc routed_point_cell {point} {
  set pin [get_property $point pin]
  if {[get_property $pin is_port] || [get_property $pin direction] ne "output"
      || [catch {get_cells -of_objects $pin} cell] || ![llength $cell]} {
    return {}
  }
  return $cell
}

# Every driver on a path with less setup slack than the margin whose load
# exceeds per_strength (fF) for each unit of its drive strength is changed
# as routed_driver_fix gives. Loads are read on the routed parasitics before
# any change; each driver is changed once.
proc routed_fix_paths {paths per_strength {only {}}} {
  set seen [dict create]
  set fixes {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [routed_point_cell $point]
      if {![llength $cell]} {
        continue
      }
      set name [get_full_name $cell]
      if {[dict exists $seen $name] || ([llength $only] && ![dict exists $only $name])} {
        continue
      }
      dict set seen $name 1
      set fix [routed_driver_fix [get_property $point pin] $cell $per_strength]
      if {[llength $fix]} {
        lappend fixes $fix
      }
    }
  }
  set sized 0
  set buffered 0
  foreach fix $fixes {
    if {[routed_apply_fix $fix] eq "size"} {
      incr sized
    } else {
      incr buffered
    }
  }
  return [list $sized $buffered [dict keys $seen]]
}

# Buffers or sizes the driver of every SRAM input pin whose slew is over
# the bound (ns): the driver is sized to carry half the usual load per unit
# of strength, or, where its kind has no larger size, a buffer goes just
# outside the macro edge nearest the pin. Run 23's second route ECO round
# left one link SRAM data input at 0.688 ns against sign-off's 0.595 ns,
# driven by an sg13g2_buf_2 295 um away, which no path within the margin
# passes, so routed_fix_paths never saw it.
proc routed_macro_inputs {block bound per_strength} {
  set dbu [$block getDbUnitsPerMicron]
  set scene [sta::cmd_scene]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew <= $bound} {
        continue
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || [[$driver getMaster] isBlock]} {
        puts [format "ROUTED: macro input %s/%s at %.3f ns has no cell driver" \
                [$inst getName] [[$iterm getMTerm] getName] $slew]
        continue
      }
      set sta_net [get_nets [$net getName]]
      set load [expr {[$sta_net capacitance $scene max] * 1e15}]
      set ref [[$driver getMaster] getName]
      set bigger [routed_size_for $ref $load [expr {$per_strength / 2.0}]]
      if {$bigger ne $ref} {
        replace_cell [get_cells [$driver getName]] $bigger
        set what "$ref sized to $bigger"
      } else {
        set buffer [routed_buffer_for $load $per_strength]
        set where [routed_outside_macro $inst $iterm $dbu]
        insert_buffer -buffer_cell $buffer -net [get_full_name $sta_net] -location $where \
          -buffer_name routed_macro_in_buf -net_name routed_macro_in_net
        set what "$ref kept, $buffer at [format {%.1f %.1f} {*}$where] um"
      }
      puts [format "ROUTED: macro input %s/%s at %.3f ns, driver %s (%.1f fF): %s" \
              [$inst getName] [[$iterm getMTerm] getName] $slew [$driver getName] $load $what]
      incr count
    }
  }
  return $count
}

# After routed_snapshot and the changes: legalizes the new and resized
# cells with every other cell LOCKED, except, when room is over 0, the
# unchanged cells within room microns of a new or resized one, which
# legalization may shift to make space beside it (run 22's round put a
# buffer for an sg13g2_a221oi_1 166 um from the gate, beside the far load,
# as every cell near the gate was locked), takes
# the wires off each net whose pins changed or whose cells moved or were
# sized, and routes them again, with antenna repair up to three times
proc routed_reroute {block snapshot drc_report {room 0}} {
  lassign $snapshot places nets
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {max(1, round($room * $dbu))}]
  set near [dict create]
  if {$room > 0} {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $places $name] || [lindex [dict get $places $name] 1] ne [[$inst getMaster] getName]} {
        lassign [$inst getLocation] x y
        set bx [expr {$x / $bin}]
        set by [expr {$y / $bin}]
        foreach dx {-1 0 1} {
          foreach dy {-1 0 1} {
            dict set near [expr {$bx + $dx}],[expr {$by + $dy}] 1
          }
        }
      }
    }
  }
  set locked {}
  set freed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      if {[dict exists $near [expr {$x / $bin}],[expr {$y / $bin}]]} {
        incr freed
        continue
      }
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {$room > 0} {
    puts "ROUTED: $freed unchanged cells within about $room um of a change left free to move"
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  set again [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set again [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [routed_net_signature $net]} {
      dict set again $name $net
    }
  }
  foreach {name net} $again {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ROUTED: [dict size $again] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  routed_antennas $drc_report
  return [dict size $again]
}

proc routed_antennas {drc_report} {
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  }
  if {[check_antennas]} {
    puts "ROUTED: antenna violations remain after three repairs"
  }
}

# Setup slack of every endpoint under the bound (ns), by endpoint pin name,
# on the parasitics now loaded
proc routed_endpoint_slacks {bound} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint -slack_max $bound] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
      dict set slacks $endpoint $slack
    }
  }
  return $slacks
}

# The setup slack that an endpoint must reach: the target, or, where the
# endpoint had less at the start (start from routed_endpoint_slacks with
# the bound; an endpoint that start does not hold had at least the bound),
# that start slack less the tolerance, but never below zero
proc routed_goal {start bound tolerance target endpoint} {
  set before [expr {[dict exists $start $endpoint] ? [dict get $start $endpoint] : $bound}]
  return [expr {max(0.0, min($target, $before - $tolerance))}]
}

# Mends the paths under their goal one endpoint at a time, the worst first.
# For each endpoint, the worst path through the given pins is timed again
# after the changes made for the endpoints before it; if it is still under
# its goal (routed_goal), each driver on it is changed as routed_driver_fix
# gives, once. An endpoint that earlier changes already mended is left
# alone, and so is a path that is no worse than at the start. Loads are
# read on the routed parasitics; a changed net's new load is read as it is
# then known.
proc routed_fix_to_goal {paths per_strength through start bound tolerance target} {
  # Endpoint pins and slacks are read before any change, since a change
  # ends the life of the paths found before it
  set ends {}
  foreach path $paths {
    lappend ends [list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
                    [get_property $path endpoint]]
  }
  set ends [lsort -real -index 0 $ends]
  set seen [dict create]
  set sized 0
  set buffered 0
  set mended 0
  set met 0
  foreach end $ends {
    lassign $end first endpoint object
    set goal [routed_goal $start $bound $tolerance $target $endpoint]
    if {$first >= $goal} {
      incr met
      continue
    }
    set now [find_timing_paths -through $through -to $object -path_delay max -group_path_count 1 \
               -endpoint_path_count 1]
    if {![llength $now] || [get_property [lindex $now 0] slack] >= $goal} {
      incr mended
      continue
    }
    set fixes {}
    foreach point [get_property [lindex $now 0] points] {
      set cell [routed_point_cell $point]
      if {![llength $cell] || [dict exists $seen [get_full_name $cell]]} {
        continue
      }
      dict set seen [get_full_name $cell] 1
      set fix [routed_driver_fix [get_property $point pin] $cell $per_strength]
      if {[llength $fix]} {
        lappend fixes $fix
      }
    }
    foreach fix $fixes {
      if {[routed_apply_fix $fix] eq "size"} {
        incr sized
      } else {
        incr buffered
      }
    }
  }
  puts "ROUTED: [llength $ends] endpoints, $met at their goal from the start, $mended mended by changes made for others"
  return [list $sized $buffered [dict keys $seen]]
}
