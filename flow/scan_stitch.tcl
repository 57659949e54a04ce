# ==========================================================================
# scan_stitch.tcl: scan chains stitched by placed location
# ==========================================================================

set block [ord::get_db_block]

set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 910 "Scan: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The clock port behind a register, through buffers and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set cell [$source getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  utl::error FLW 911 "Scan: no clock port found for [$inst getName]"
}

# ==========================================================================
# Scan flops by clock domain
# ==========================================================================

set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lassign [$inst getLocation] x y
    dict lappend domains [clock_port $inst] [list $inst $x $y]
  }
}

# A first synchronizer stage takes its D from a register of the other
# domain, or from an input port that no clock times. A chain must not end
# there.
set ::domain_of {}
dict for {clock flops} $domains {
  foreach flop $flops {
    dict set ::domain_of [[lindex $flop 0] getName] $clock
  }
}
proc first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set source [driver $net]
  if {$source eq "NULL"} {
    return [expr {[llength [$net getBTerms]] > 0}]
  }
  set name [[$source getInst] getName]
  return [expr {[dict exists $::domain_of $name] && [dict get $::domain_of $name] ne $clock}]
}

# ==========================================================================
# Chain order
# ==========================================================================

# Each domain is cut into vertical strips of equal count, one a chain.
# Within a strip the chain snakes up and down an even number of narrow
# columns, so that it starts and ends at the south edge, where the scan
# ports are.
proc slices {items count} {
  set result {}
  set total [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    lappend result [lrange $items [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
  }
  return $result
}

set chains {}
foreach {clock count} $::env(TCC_SCAN_CHAINS) {
  if {![dict exists $domains $clock]} {
    utl::error FLW 912 "Scan: no scan flops on $clock"
  }
  set by_x [lsort -integer -index 1 [dict get $domains $clock]]
  foreach strip [slices $by_x $count] {
    set width [expr {([lindex $strip end 1] - [lindex $strip 0 1]) / double([$block getDbUnitsPerMicron])}]
    set columns [expr {2 * max(1, int(round($width / $::env(TCC_SCAN_COLUMN) / 2)))}]
    set order {}
    set column 0
    foreach part [slices $strip $columns] {
      if {$column % 2 == 0} {
        lappend order {*}[lsort -integer -increasing -index 2 $part]
      } else {
        lappend order {*}[lsort -integer -decreasing -index 2 $part]
      }
      incr column
    }
    set order [lmap flop $order {lindex $flop 0}]
    for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
      if {![first_stage [lindex $order $last] $clock]} {
        break
      }
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    lappend chains [list $clock $order]
  }
}

# ==========================================================================
# Stitch
# ==========================================================================

set scan_enable [port_net $::env(TCC_SCAN_ENABLE)]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set index 0
foreach chain $chains {
  lassign $chain clock order
  set previous [port_net "$::env(TCC_SCAN_IN)\[$index\]"]
  foreach inst $order {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst Q]
  }

  # The RTL ties the scan outputs low until they are stitched
  set bterm [$block findBTerm "$::env(TCC_SCAN_OUT)\[$index\]"]
  set tied [$bterm getNet]
  if {$tied ne "NULL"} {
    $bterm disconnect
    if {[llength [$tied getBTerms]] == 0} {
      set loads 0
      foreach iterm [$tied getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$tied getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
      }
    }
  }
  $bterm connect $previous

  puts $report [format "%d %s %d %s %s" $index $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts [format "Scan: chain %d on %s, %d flops" $index $clock [llength $order]]
  incr index
}
close $report
