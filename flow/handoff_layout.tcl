# ==========================================================================
# handoff_layout.tcl: abstract and netlists of the routed block
# ==========================================================================

read_db $::env(HANDOFF_DB)

# Abstract
# Each layer that the block uses becomes one obstruction over the whole
# block, so that the top crosses it on TopMetal2 only
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/tcc.lef

# Netlists
# Only the filler cells are left out of the logical netlist. The antenna
# diodes stay, because the SPEF names their pins.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} { lappend fillers [$master getName] }
  }
}
write_verilog -remove_cells $fillers $::env(HANDOFF_DIR)/tcc.v

write_verilog -include_pwr_gnd $::env(HANDOFF_DIR)/tcc_pg.v
