# ==========================================================================
# rows.tcl: rows cut around the SRAMs
# ==========================================================================

# A row piece shorter than the TopMetal1 strap pitch may cross no strap, and
# its rails would float, so such pieces go.
#
# Cell n-wells must keep 1.8 um from an SRAM's n-well (rule NW.b1), and a
# cell's n-well reaches 0.39 um past its row, so rows stop 2.5 um short of
# a macro's top and bottom edges.
cut_rows -row_min_width $::env(TCC_ROW_MIN_WIDTH) -halo_width_y $::env(TCC_ROW_HALO_Y)
