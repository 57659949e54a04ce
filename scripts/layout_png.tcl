# ==========================================================================
# layout_png.tcl: picture of a placed or routed database
# ==========================================================================
#
# QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_png.tcl,
# with LAYOUT_DB and LAYOUT_PNG set. The picture is drawn inside the GUI's
# event loop, since an offscreen window has no size before it is shown.

read_db $::env(LAYOUT_DB)

set commands [file join [file dirname [file normalize [info script]]] layout_png_view.tcl]
gui::show "source $commands" false
