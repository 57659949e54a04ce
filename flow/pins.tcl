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

# The widest gap between neighbouring cell-list SRAMs
set boxes [lsort -real -index 0 [sram_boxes {u_cell_sram}]]
set low  0
set high 0
for {set index 1} {$index < [llength $boxes]} {incr index} {
  set gap_low  [lindex $boxes [expr {$index - 1}] 2]
  set gap_high [lindex $boxes $index 0]
  if {$gap_high - $gap_low > $high - $low} {
    set low  $gap_low
    set high $gap_high
  }
}
set south {}
foreach name [ports *] {
  if {$name ni $west && $name ni $east && $name ne "clk"} {
    lappend south $name
  }
}

# clk takes the west end of the span, the end nearest lane 0's link SRAM,
# the macro farthest from the port on the SRAM clock branch
lassign [split [centred [expr {[llength $south] + 1}] $low $high] -] span_low span_high
set_io_pin_constraint -pin_names clk -region bottom:[format "%.2f-%.2f" $span_low [expr {$span_low + $pitch}]]
set_io_pin_constraint -pin_names $south -region bottom:[format "%.2f-%.2f" [expr {$span_low + $pitch}] $span_high]
puts "Pins: [llength $west] west, [llength $east] east, [expr {[llength $south] + 1}] south, clk at x = $span_low um"
