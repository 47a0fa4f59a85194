# Abstract and timing view of the routed slice at one corner. A session
# loads one corner only, so that each view keeps its own clock-to-output.

set corner $::env(SLICE_VIEW_CORNER)
set views $::env(SLICE_VIEWS)
set lib_files [dict get {slow WC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]

read_db $::env(SLICE_ODB)
foreach lib [concat $::env($lib_files) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# The constraints without their driving cells, which the timing model would
# otherwise count into every arc from an input
set sdc [open $::env(SDC_FILE)]
set text [read $sdc]
close $sdc
set lines [lmap line [split $text "\n"] {
  if {[string match "*set_driving_cell*" $line]} continue
  set line
}]
set view_sdc [file join $views cre_slice_views.sdc]
set out [open $view_sdc w]
puts $out [join $lines "\n"]
close $out

# Clocks through the built tree, on the extracted wires
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $::env(SLICE_SPEF)

# The top picks the views up as they appear, so each is written under a
# temporary name and then moved into place.
set model [file join $views cre_slice_$corner.lib]
write_timing_model -library_name cre_slice_$corner -cell_name cre_slice $model.part
file rename -force $model.part $model

# The mean clock arrival at the slice's registers from its clk pin, at the
# slow corner, for the top's balance of the slice clock pins: the top brings
# the slices' registers to the mean of its own (top_clock_eco.tcl).
if {$corner eq "slow"} {
  set total 0.0
  set count 0
  foreach clock_pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    set total [expr {$total + [get_property $clock_pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "slice views: no register clock pin to take the mean latency from"
  }
  set latency [file join $views cre_slice_register_latency.txt]
  set out [open $latency.part w]
  puts $out [format "%.2f" [expr {$total / $count}]]
  close $out
  file rename -force $latency.part $latency
  puts [format "mean register clock arrival at SS: %.2f ps over %d registers" [expr {$total / $count}] $count]
}

# The abstract blocks every layer that the slice uses over its whole outline,
# so the top routes across it above M6 only.
if {$corner eq "slow"} {
  set abstract [file join $views cre_slice.lef]
  write_abstract_lef -bloat_occupied_layers $abstract.part
  file rename -force $abstract.part $abstract
}
