# ==========================================================================
# handoff_sdc.tcl: mode constraints resolved on the routed block
# ==========================================================================

source [file dirname [info script]]/handoff_corners.tcl

read_db $::env(HANDOFF_DB)

# Every corner with its parasitics
set corners [dict keys $corner_views]
define_corners {*}$corners
foreach corner $corners {
  foreach file [corner_liberty $corner] {
    read_liberty -corner $corner $file
  }
  read_spef -corner $corner $::env(HANDOFF_DIR)/tcc_$corner.spef
}

# Mode constraints
# The port delays refer to the register nearest the mean clock arrival,
# which a procedure of the sign-off tool finds. With all three corners
# loaded it is the register nearest the mean at each of them, and
# write_sdc names it as a plain -reference_pin.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)

write_sdc -no_timestamp $::env(HANDOFF_OUT)
