# ==========================================================================
# cts_post.tcl: SRAM clock branch, propagated constraints, repair
# ==========================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]

# ==========================================================================
# SRAM clock branch
# ==========================================================================

# The SRAM clock pins are driven from the clock port through three levels
# of buffers, a root beside the port, one buffer for each half of the die
# and one beside each macro. The register tree is several levels deeper,
# so the macros see the edge about 1 ns earlier at the slow corner, which
# covers their input hold and leaves the read data time to its register.
set clock_buffer [[ord::get_db] findMaster $::env(TCC_SRAM_CLOCK_BUFFER)]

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

proc centre {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Leaf buffers sit just off each macro's clock pin, toward the logic
set halves {west {} east {}}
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
  set half [expr {$x < $middle ? "west" : "east"}]
  dict lappend halves $half [list $x $y $inst]
}

set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_net [place_buffer clk_sram_root [$port_box xMin] [expr {[$port_box yMax] + 20 * $dbu}] $port_net]

foreach half {west east} {
  set leaves [dict get $halves $half]
  if {[llength $leaves] == 0} {
    continue
  }
  lassign [centre $leaves] x y
  set half_net [place_buffer clk_sram_$half $x $y $root_net]
  foreach leaf $leaves {
    lassign $leaf x y inst
    set name "clk_sram_leaf_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
    set leaf_net [place_buffer $name $x $y $half_net]
    [$inst findITerm A_CLK] connect $leaf_net
  }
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
