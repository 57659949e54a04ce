# ==========================================================================
# sram_clock_offset.tcl: SRAM clock lead over the register clock
# ==========================================================================
#
# openroad -exit -no_init scripts/sram_clock_offset.tcl, with OFFSET_DB,
# OFFSET_SDC, OFFSET_CORNER (slow or fast) and OFFSET_SPEF set

set corner $::env(OFFSET_CORNER)
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Input hold of the SRAMs at each corner (timing plan, section 6)
set hold_ns [dict create slow 1.08 fast 0.42]
if {[info exists ::env(OFFSET_HOLD_NS)]} {
  dict set hold_ns $::env(OFFSET_CORNER) $::env(OFFSET_HOLD_NS)
}
set suffix  [dict create slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}]

# One corner a session, so that no corner's delays leak into the other
lassign [dict get $suffix $corner] cell_suffix sram_suffix
read_liberty ${cell_lib}_${cell_suffix}.lib
foreach sram $srams {
  read_liberty $sram_lib/${sram}_${sram_suffix}.lib
}
read_db $::env(OFFSET_DB)
read_sdc $::env(OFFSET_SDC)
read_spef $::env(OFFSET_SPEF)
set_propagated_clock [all_clocks]

# Latest rising clock arrival at a pin, in ns
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set time [$path arrival]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  if {$latest eq ""} {
    return ""
  }
  return [expr {$latest * 1e9}]
}

sta::worst_slack_cmd max

# Mean arrival over the register clock pins of clk
set total 0.0
set count 0
foreach pin [all_registers -clock_pins -clock clk] {
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set time [clock_arrival $pin]
  if {$time ne ""} {
    set total [expr {$total + $time}]
    incr count
  }
}
if {$count == 0} {
  puts "FAIL sram_clock_offset: no register clock pin has an arrival"
  exit 1
}
set mean [expr {$total / $count}]
puts [format "register clock: %d pins, mean arrival %.3f ns (%s)" $count $mean $corner]

# Each SRAM must see the edge at least its input hold ahead of the mean
set failures 0
set hold [dict get $hold_ns $corner]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "lib_pin_name == A_CLK"] {
  set time [clock_arrival $pin]
  if {$time eq ""} {
    puts "FAIL [get_full_name $pin]: no clock arrival"
    incr failures
    continue
  }
  set lead [expr {$mean - $time}]
  set verdict [expr {$lead >= $hold ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s %s: arrival %.3f ns, lead %.3f ns (hold %.2f ns)" $verdict [get_full_name $pin] $time $lead $hold]
}
puts "sram_clock_offset: $failures failed"
exit [expr {$failures > 0}]
