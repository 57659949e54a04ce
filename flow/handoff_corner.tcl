# ==========================================================================
# handoff_corner.tcl: parasitics and timing model at one corner
# ==========================================================================

source [file dirname [info script]]/handoff_corners.tcl

set corner $::env(HANDOFF_CORNER)
set view   $::env(HANDOFF_DIR)/tcc_$corner

read_db $::env(HANDOFF_DB)

# Liberty of this corner only
foreach file [corner_liberty $corner] {
  read_liberty $file
}

# Parasitics
# The views take sign-off's own extraction of this corner, so that the top
# times the block on the same parasitics that signed it off
set spef [corner_parasitics $corner $::env(HANDOFF_PARASITICS)]
file copy -force $spef $view.spef
read_spef $view.spef

# Functional mode
# The mode's SDC propagates the clocks only once the tree is flagged built
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

report_worst_slack -max
report_worst_slack -min

# Timing model
write_timing_model -library_name tcc_$corner $view.lib
