# ==========================================================================
# pins.tcl: port sides from the data flow
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set pitch $::env(TCC_PIN_PITCH)

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Bounding boxes of the SRAMs whose instance path matches, in um
proc sram_boxes {pattern} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  return $boxes
}

# A span of the given length centred in the window low to high
proc centred {count low high} {
  set length [expr {$count * $::env(TCC_PIN_PITCH)}]
  set middle [expr {($low + $high) / 2.0}]
  if {$length > $high - $low} {
    utl::error FLW 901 "Pins: $count ports need $length um, the window has [expr {$high - $low}] um"
  }
  return [format "%.2f-%.2f" [expr {$middle - $length / 2.0}] [expr {$middle + $length / 2.0}]]
}

# ==========================================================================
# West: cell stream at mid-height
# ==========================================================================

set west [ports cell_*]
set_io_pin_constraint -pin_names $west -region left:[centred [llength $west] 0 $die_height]

# ==========================================================================
# East: candidate stream between the candidate SRAMs
# ==========================================================================

set low  0
set high $die_height
foreach box [sram_boxes {u_cand_sram}] {
  lassign $box x1 y1 x2 y2
  if {$y2 < $die_height / 2} {
    set low [expr {max($low, $y2 + $::env(TCC_CHANNEL))}]
  } else {
    set high [expr {min($high, $y1 - $::env(TCC_CHANNEL))}]
  }
}
set east [ports cand_*]
set_io_pin_constraint -pin_names $east -region right:[centred [llength $east] $low $high]

# ==========================================================================
# South: APB, clocks, resets and test in the gap of the cell-list row
# ==========================================================================

set low  0
set high $die_width
foreach box [sram_boxes {u_cell_sram}] {
  lassign $box x1 y1 x2 y2
  if {$x2 < $die_width / 2} {
    set low [expr {max($low, $x2)}]
  } else {
    set high [expr {min($high, $x1)}]
  }
}
set south {}
foreach name [ports *] {
  if {$name ni $west && $name ni $east} {
    lappend south $name
  }
}
set_io_pin_constraint -pin_names $south -region bottom:[centred [llength $south] $low $high]
puts "Pins: [llength $west] west, [llength $east] east, [llength $south] south"
