# The hold path through each hold buffer of the routed top, at FF on its
# extraction with the built tree: startpoint, endpoint, their clocks and the
# slack. Each line of TRACE_HOLD: buffer, startpoint, endpoint, start clock,
# end clock, slack in ps.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set out [open $::env(TRACE_HOLD) w]
set count 0
foreach inst [get_cells -quiet hold*] {
  set name [get_full_name $inst]
  if {![regexp {^hold\d+$} $name]} continue
  set pin [get_pins $name/Y]
  set paths [find_timing_paths -path_delay min -scenes fast -through $pin -group_path_count 1]
  if {![llength $paths]} {
    puts $out "$name - - - - -"
  } else {
    set path [lindex $paths 0]
    puts $out [format "%s %s %s %s %s %.1f" $name [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint_clock]] \
      [get_full_name [get_property $path endpoint_clock]] [get_property $path slack]]
  }
  incr count
}
close $out
if {$count == 0} {
  error "no hold buffers found"
}
puts "trace hold: $count hold buffers"
