# ==========================================================================
# cts_detach_srams.tcl: SRAM clock pins off the register tree
# ==========================================================================

# The SRAMs get their own early clock branch after the register tree is
# built (cts_post.tcl). Left on the clock net, they would be balanced with
# the registers and lose the offset that their input hold needs.
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {![string match "RM_IHPSG13_*" [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  if {[$pin getNet] eq "NULL"} {
    utl::error FLW 920 "CTS: [$inst getName]/A_CLK is not connected"
  }
  $pin disconnect
  incr count
}
puts "CTS: $count SRAM clock pins taken off the register tree"
