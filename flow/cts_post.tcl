# ==========================================================================
# cts_post.tcl: SRAM clock branch, propagated constraints, repair
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==========================================================================
# SRAM clock branch
# ==========================================================================

# The SRAM clock pins are driven from the clock port by a spine of
# repeaters that runs north from the port through the gap between the macro
# rows. A tap on the spine at each row of macro clock pins feeds runs west
# and east along the row, with a leaf buffer beside each macro. Repeaters
# keep every wire of the branch shorter than TCC_SRAM_REPEATER_UM, because
# an unbuffered wire across half the die took 0.76 ns on placement
# estimates, and the lead over the register tree must cover the SRAMs'
# input hold.
set step [expr {$::env(TCC_SRAM_REPEATER_UM) * $dbu}]

proc place_buffer {name x y input} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(TCC_SRAM_CLOCK_BUFFER)]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_clk"]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# Repeaters on a straight run from one point to another
proc place_run {name x0 y0 x1 y1 input step} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count  [expr {int(ceil($length / double($step))) - 1}]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / double($count + 1)}]
    set y [expr {$y0 + ($y1 - $y0) * $i / double($count + 1)}]
    set net [place_buffer "${name}_$i" $x $y $net]
  }
  return $net
}

# Leaf positions just off each macro clock pin, grouped by row
set rows {}
foreach inst [$block getInsts] {
  if {![string match "RM_IHPSG13_*" [[$inst getMaster] getName]]} {
    continue
  }
  set pin  [[$inst findITerm A_CLK] getBBox]
  set box  [$inst getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
    set y [expr {[$box yMin] - 8 * $dbu}]
  } else {
    set y [expr {[$box yMax] + 4 * $dbu}]
  }
  dict lappend rows $y [list $x $inst]
}

set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set spine_x  [$port_box xMin]
set spine_y  [expr {[$port_box yMax] + 20 * $dbu}]
set spine_net [place_buffer clk_sram_root $spine_x $spine_y $port_net]

# Spine north with a tap buffer at each row, runs west and east from it
set row_index 0
foreach y [lsort -integer [dict keys $rows]] {
  set spine_net [place_run clk_sram_spine_$row_index $spine_x $spine_y $spine_x $y $spine_net $step]
  set spine_y $y
  set tap_net [place_buffer clk_sram_tap_$row_index $spine_x $y $spine_net]
  foreach side {west east} {
    set leaves {}
    foreach leaf [dict get $rows $y] {
      set x [lindex $leaf 0]
      if {($side eq "west") == ($x < $spine_x)} {
        lappend leaves $leaf
      }
    }
    set leaves [lsort -integer -index 0 $leaves]
    if {$side eq "west"} {
      set leaves [lreverse $leaves]
    }
    set run_net $tap_net
    set run_x $spine_x
    foreach leaf $leaves {
      lassign $leaf x inst
      set run_net [place_run clk_sram_run_${row_index}_${side}_[expr {int($x / $dbu)}] $run_x $y $x $y $run_net $step]
      set run_x $x
      set name "clk_sram_leaf_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
      set leaf_net [place_buffer $name $x $y $run_net]
      [$inst findITerm A_CLK] connect $leaf_net
    }
  }
  incr row_index
}

# ==========================================================================
# Clock fanout
# ==========================================================================

# The tree builder leaves some buffers of the small gated trees with more
# sinks than the kit's fanout limit of 8. Their sinks are split by position
# into groups of at most 8, each behind a buffer of its own.
set limit 8
set split 0
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {[$iterm getInst] ne $inst} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $x $y $iterm]
      }
    }
  }
  if {[llength $sinks] <= $limit} {
    continue
  }
  set groups [expr {int(ceil([llength $sinks] / double($limit)))}]
  set size   [expr {int(ceil([llength $sinks] / double($groups)))}]
  set sinks  [lsort -integer -index 0 $sinks]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x 0
    set y 0
    foreach member $members {
      set x [expr {$x + [lindex $member 0]}]
      set y [expr {$y + [lindex $member 1]}]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set group_net [place_buffer "clksplit_${split}" $x $y $net]
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $group_net
    }
    incr split
  }
}
puts "CTS: $split buffers added where a clock buffer drove more than $limit sinks"
global_connect

# ==========================================================================
# Constraints with the built tree
# ==========================================================================

# The placement-stage latency on the SRAM clock pins stands for the branch
# built above, so it goes before the constraints are read again.
set ::clock_tree_built 1
unset_clock_latency [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "lib_pin_name == A_CLK"]
source $::env(TCC_FLOW)/tcc.sdc
set_propagated_clock [all_clocks]

detailed_placement
estimate_parasitics -placement

puts "CTS: clock latency and the SRAM paths before repair"
report_clock_latency -clocks clk
set sram_cells [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
report_checks -path_delay min -to [get_pins -of_objects $sram_cells -filter "direction == input"] -group_path_count 3 -format end
report_checks -path_delay max -from [get_pins -of_objects $sram_cells -filter "lib_pin_name == A_CLK"] -group_path_count 3 -format end

# ==========================================================================
# Timing repair with propagated clocks
# ==========================================================================

repair_timing_helper

set result [catch {detailed_placement} message]
if {$result != 0} {
  utl::error FLW 921 "CTS: detailed placement after repair failed: $message"
}
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
