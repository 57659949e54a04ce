# ==========================================================================
# synth_keep.tcl: keep the hierarchy of the late-change modules
# ==========================================================================

# The front end names each instance's module after its path, as in
# tcc_bank_arbiter$tcc.u_core.g_arbiter[0].u_arbiter.
foreach module $::env(TCC_ECO_MODULES) {
  setattr -mod -set keep_hierarchy 1 "$module\$*"
}
