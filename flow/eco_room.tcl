# ==========================================================================
# eco_room.tcl: lower density beside the arbiters and the cleaner
# ==========================================================================

# Padding the cells of the modules that the late changes rewrite keeps
# free sites among them for the patch and the spare gates. An arbiter is a
# handful of gates, so the cells one net away from it are padded as well.
set padded [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  foreach pattern $::env(TCC_ECO_INSTANCES) {
    if {[string match "$pattern/*" $name] && ![string match RM_* [get_property $cell ref_name]]} {
      dict set padded $name $cell
      break
    }
  }
}

foreach {name cell} [dict get $padded] {
  if {![string match $::env(TCC_ECO_NEIGHBOURS) $name]} {
    continue
  }
  foreach net [get_nets -quiet -of_objects [get_pins -of_objects $cell]] {
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] > 32} {
      continue
    }
    foreach neighbour [get_cells -quiet -of_objects $pins] {
      if {![string match RM_* [get_property $neighbour ref_name]]} {
        dict set padded [get_full_name $neighbour] $neighbour
      }
    }
  }
}

if {![dict size $padded]} {
  utl::warn FLW 930 "ECO room: no cell matches $::env(TCC_ECO_INSTANCES)"
} else {
  set_placement_padding -instances [dict values $padded] -left $::env(TCC_ECO_PADDING) -right $::env(TCC_ECO_PADDING)
}
puts "ECO room: [dict size $padded] cells padded by $::env(TCC_ECO_PADDING) sites a side"
