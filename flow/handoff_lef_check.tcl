# ==========================================================================
# handoff_lef_check.tcl: abstract of the block read back
# ==========================================================================

read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)

set failed 0
proc fail {message} {
  global failed
  puts "FAIL $message"
  incr failed
}

set master [[ord::get_db] findMaster tcc]
if {$master eq "NULL"} {
  puts "FAIL no macro tcc"
  exit 1
}
if {![$master isBlock]} { fail "class: tcc is not a block" }
puts [format "macro tcc: %.2f x %.2f um" [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]

# Pins
set signals 0
set supplies {}
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] { dict set layers [[$box getTechLayer] getName] 1 }
  }
  set name [$mterm getName]
  switch [$mterm getSigType] {
    POWER - GROUND {
      if {[dict keys $layers] ne "TopMetal1"} { fail "supply $name on [dict keys $layers], not TopMetal1" }
      dict set supplies [$mterm getSigType] $name
    }
    default {
      if {![dict size $layers]} { fail "pin $name has no shape" }
      incr signals
    }
  }
}
foreach type {POWER GROUND} {
  if {![dict exists $supplies $type]} { fail "supply: no $type pin" }
}
puts "pins: $signals signal, supplies [dict values $supplies]"

# Obstructions
set obstructed {}
foreach box [$master getObstructions] { dict set obstructed [[$box getTechLayer] getName] 1 }
set obstructed [dict keys $obstructed]
puts "obstructions: $obstructed"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {$layer ni $obstructed} { fail "obstruction: none on $layer" }
}
if {"TopMetal2" in $obstructed} { fail "obstruction: TopMetal2 belongs to the top" }

if {$failed} {
  puts "handoff_lef_check: $failed failed"
  exit 1
}
puts "handoff_lef_check: pass"
