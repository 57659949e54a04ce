# ==========================================================================
# handoff_lib_check.tcl: timing views read back and compared by corner
# ==========================================================================

set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(HANDOFF_DIR)/tcc_$corner.lib
}

# One instance of the block, with the specification's 50 fF on the
# candidate stream
set wrapper $::env(HANDOFF_WORK)/check_top.v
set file [open $wrapper w]
puts $file "module handoff_top (clk, cell_valid, cand_valid);"
puts $file "  input clk;"
puts $file "  input cell_valid;"
puts $file "  output cand_valid;"
puts $file "  tcc u_block (.clk(clk), .cell_valid(cell_valid), .cand_valid(cand_valid));"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design handoff_top
set_load 0.05 [get_ports cand_valid]

# Worst of rise and fall at each corner, in ns. arc_delays lists the min and
# the max of each corner in turn.
proc arc_by_corner {from to role} {
  global corners
  set worst {}
  foreach edge [get_timing_edges -from u_block/$from -to u_block/$to] {
    if {[$edge role] ne $role} continue
    foreach arc [$edge timing_arcs] {
      set index 0
      foreach corner $corners {
        set value [expr {[lindex [$edge arc_delays $arc] [expr {2 * $index + 1}]] * 1e9}]
        if {![dict exists $worst $corner] || $value > [dict get $worst $corner]} { dict set worst $corner $value }
        incr index
      }
    }
  }
  if {[dict size $worst] != [llength $corners]} {
    puts "FAIL $to $role: no arc from $from"
    exit 1
  }
  return $worst
}

set figures [dict create \
  "cand_valid clock-to-output" [arc_by_corner clk cand_valid "Reg Clk to Q"] \
  "cell_valid setup"           [arc_by_corner clk cell_valid setup] \
  "cell_valid hold"            [arc_by_corner clk cell_valid hold]]

puts [format "%-28s %8s %8s %8s" figure {*}$corners]
dict for {name values} $figures {
  puts [format "%-28s %8.3f %8.3f %8.3f" $name {*}[dict values $values]]
}

# Delays must shrink from slow to typical to fast. A fast view that was
# written with the slow corner loaded keeps the slow clock-to-output.
set failed 0
foreach name {"cand_valid clock-to-output" "cell_valid hold"} {
  set values [dict get $figures $name]
  if {!([dict get $values slow] > [dict get $values typ] && [dict get $values typ] > [dict get $values fast])} {
    puts "FAIL $name: not falling from slow to fast"
    incr failed
  }
}
set setup [dict get $figures "cell_valid setup"]
if {[dict get $setup slow] == [dict get $setup fast]} {
  puts "FAIL cell_valid setup: equal at slow and fast"
  incr failed
}

if {$failed} {
  puts "handoff_lib_check: $failed failed"
  exit 1
}
puts "handoff_lib_check: pass"
