# ==========================================================================
# check_pdn.tcl: stop the flow on illegal macros or open supplies
# ==========================================================================

set block  [ord::get_db_block]
set errors {}

# ==========================================================================
# Macros
# ==========================================================================

# Each SRAM lies inside the core, on the manufacturing grid, fixed, and
# clear of every other SRAM by at least one channel.
set dbu     [$block getDbUnitsPerMicron]
set grid    [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set core    [$block getCoreArea]
set channel [expr {int(round($::env(TCC_CHANNEL) * $dbu))}]
set macros  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend errors "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend errors "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend errors "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set near [$other getBBox]
    set gap_x [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax])}]
    set gap_y [expr {max([$near yMin] - [$box yMax], [$box yMin] - [$near yMax])}]
    if {max($gap_x, $gap_y) < $channel} {
      lappend errors "macro $name is closer than $::env(TCC_CHANNEL) um to [$other getName]"
    }
  }
}
puts "Check: [llength $macros] macros"

# ==========================================================================
# Supplies
# ==========================================================================

# Cells that placement added are joined to the supplies first, so what
# stays open has no rule that matches it.
global_connect
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 10} {
        lappend errors "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
# Before placement the standard cells all sit at the core's corner, off the
# rails, so only the grid and the macros are checked then.
set mode {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    set mode -floorplanning
    break
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$mode} message]} {
    lappend errors "check_power_grid $net: $message"
  }
}

foreach error $errors {
  puts "Check: $error"
}
if {[llength $errors]} {
  utl::error FLW 920 "[llength $errors] floorplan errors, $open open supply pins"
}
