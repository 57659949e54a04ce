# ==========================================================================
# rows.tcl: rows cut around the SRAMs
# ==========================================================================

# A row piece shorter than the TopMetal1 strap pitch may cross no strap, and
# its rails would float, so such pieces go.
cut_rows -row_min_width $::env(TCC_ROW_MIN_WIDTH)
