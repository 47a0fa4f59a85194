# Hold repair with the kit's delay cells
# with_hold_cells runs a script with only the cells of TOP_HOLD_CELLS (or of
# the list given) free among the buffers and delay cells, and then gives every
# such cell back the dont_use mark that it had. The platform bars the delay cells (HB*xp67) with
# the kit's other weak cells, and no later step may pick them.
proc with_hold_cells {script {patterns ""}} {
  if {$patterns eq ""} {
    set patterns $::env(TOP_HOLD_CELLS)
  }
  set allowed [get_lib_cells -quiet $patterns]
  if {![llength $allowed]} {
    error "hold cells: none of $patterns found in the libraries"
  }
  set names [lmap cell $allowed { get_full_name $cell }]
  set marks {}
  foreach cell [get_lib_cells {*/BUF* */HB*}] {
    lappend marks $cell [get_property $cell dont_use]
    if {[get_full_name $cell] in $names} {
      unset_dont_use $cell
    } else {
      set_dont_use $cell
    }
  }
  set code [catch {uplevel 1 $script} result options]
  foreach {cell mark} $marks {
    if {$mark} {
      set_dont_use $cell
    } else {
      unset_dont_use $cell
    }
  }
  return -options $options $result
}
