# ==========================================================================
# scan_replace.tcl: swap plain flops for their scan twins
# ==========================================================================

# The swap is done by hand because scan_replace takes every flop, reset
# synchronizers too, and crashes on this kit once the power grid exists.
# The scan pins stay open until the chains are stitched after placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# ==========================================================================
# Reset synchronizers stay off the chains
# ==========================================================================

# A shifted 0 in a reset synchronizer would reset the block during shift.
# Their first stage takes a reset port at D, and the second stage takes
# the first stage.
set reset_nets {}
foreach port $::env(TCC_RESET_PORTS) {
  lappend reset_nets [[$block findBTerm $port] getNet]
}
set keep_plain {}
foreach net $reset_nets {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $scan_twin [[[$iterm getInst] getMaster] getName]]} {
      set first [$iterm getInst]
      lappend keep_plain [$first getName]
      foreach load [[[$first findITerm Q] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D"} {
          lappend keep_plain [[$load getInst] getName]
        }
      }
    }
  }
}
puts "Scan: left plain: [join $keep_plain {, }]"

# ==========================================================================
# Swap
# ==========================================================================

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {![dict exists $scan_twin $master] || $name in $keep_plain} {
    continue
  }
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    $iterm disconnect
    [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "Scan: $swapped flops swapped for scan flops"
