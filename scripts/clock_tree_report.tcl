# ==========================================================================
# clock_tree_report.tcl: levels, buffers and latency of the clock trees
# ==========================================================================
#
# openroad -exit -no_init scripts/clock_tree_report.tcl, with TREE_DB,
# TREE_SDC and TREE_CORNER (slow, typ or fast) set, and TREE_SPEF for
# extracted parasitics

set corner   $::env(TREE_CORNER)
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams    {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set suffix   [dict create slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} \
                          fast {fast_1p32V_m40C fast_1p32V_m55C}]

# One corner a session, so that no corner's delays leak into another
lassign [dict get $suffix $corner] cell_suffix sram_suffix
read_liberty ${cell_lib}_${cell_suffix}.lib
foreach sram $srams {
  read_liberty $sram_lib/${sram}_${sram_suffix}.lib
}
read_db $::env(TREE_DB)
read_sdc $::env(TREE_SDC)

# Placement estimates where no extraction is given
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
  read_spef $::env(TREE_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Latest rising clock arrival at a pin, in ns
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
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

# Cells between the clock port and a clock pin, counted on the database
proc tree_levels {cell pin_name} {
  set iterm [[sta::sta_to_db_inst $cell] findITerm $pin_name]
  set levels 0
  while {$levels < 200} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return $levels
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        break
      }
    }
    if {$driver eq ""} {
      return -1
    }
    incr levels
    set inst [$driver getInst]
    set iterm ""
    foreach term [$inst getITerms] {
      set name [[$term getMTerm] getName]
      if {[$term isInputSignal] && ($name eq "A" || $name eq "CLK")} {
        set iterm $term
        break
      }
    }
    if {$iterm eq ""} {
      return -1
    }
  }
  return -1
}

proc summary {label values} {
  if {[llength $values] == 0} {
    puts "FAIL clock_tree_report: no value for $label"
    exit 1
  }
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  puts [format "%-34s %6d pins  min %7.3f  mean %7.3f  max %7.3f" $label [llength $values] \
        [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]]
}

# Buffers and gates of each tree, walked from its port
set block [ord::get_db_block]
foreach clock {clk pclk} {
  set masters [dict create]
  set nets [list [[$block findBTerm $clock] getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set name [[$inst getMaster] getName]
      if {![$term isInputSignal] || [dict exists $seen [$inst getName]]} {
        continue
      }
      if {![string match "sg13g2_buf_*" $name] && ![string match "sg13g2_inv_*" $name] \
          && ![string match "sg13g2_*lgcp*" $name]} {
        continue
      }
      dict set seen [$inst getName] 1
      dict incr masters $name
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  set count 0
  foreach name [lsort [dict keys $masters]] {
    incr count [dict get $masters $name]
    puts [format "%s tree cells: %-20s %5d" $clock $name [dict get $masters $name]]
  }
  puts [format "%s tree cells: %-20s %5d" $clock total $count]
}

# Registers, SRAM clock pins and port registers of clk
set register_times {}
set register_levels {}
set sram_times {}
set sram_levels {}
set clock_pin_time [dict create]
foreach pin [all_registers -clock_pins -clock clk] {
  set cell [get_cells -of_objects $pin]
  set time [clock_arrival $pin]
  if {$time eq ""} {
    continue
  }
  dict set clock_pin_time [get_full_name $cell] $time
  set levels [tree_levels $cell [get_property $pin lib_pin_name]]
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    lappend sram_times $time
    lappend sram_levels $levels
  } else {
    lappend register_times $time
    lappend register_levels $levels
  }
}
summary "clk register insertion (ns)" $register_times
summary "clk register levels" $register_levels
summary "clk SRAM insertion (ns)" $sram_times
summary "clk SRAM levels" $sram_levels

# Registers that capture from an input port or launch to an output port
set port_cells {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend port_cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_cells [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
}
set port_times {}
foreach name [lsort -unique $port_cells] {
  if {[dict exists $clock_pin_time $name]} {
    lappend port_times [dict get $clock_pin_time $name]
  }
}
summary "clk port register insertion (ns)" $port_times
set sorted [lsort -real $port_times]
puts [format "clk port register skew %.3f ns (%s)" [expr {[lindex $sorted end] - [lindex $sorted 0]}] $corner]

set pclk_times {}
foreach pin [all_registers -clock_pins -clock pclk] {
  set time [clock_arrival $pin]
  if {$time ne ""} {
    lappend pclk_times $time
  }
}
summary "pclk register insertion (ns)" $pclk_times
puts "clock_tree_report: $corner done"
