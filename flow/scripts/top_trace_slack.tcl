# Setup slack at SS of every endpoint of the top, for the trace of what the
# repair after placement buffers. TRACE_STAGE says which database and which
# view of the clock and the wires:
#   placed  the placement before the setup repair (3_4_place_resized.odb),
#           estimated as the flow estimates it: ideal clocks, the platform's
#           signal RC. TRACE_SIGNAL_RC (resistance and capacitance a um) and
#           TRACE_SLICE_LATENCY (ps at the slice clock pins) give the other
#           views of the same placement.
#   routed  the final layout on its extraction, with the built tree.
#   estimated  the final layout with the built tree on the placement's
#           estimate (TRACE_SIGNAL_RC as above), which is how the repair after
#           the tree sees it: the same netlist and places as routed.
# Each line of TRACE_FILE: endpoint, startpoint, slack in ps, path group.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TRACE_STAGE)

if {$stage eq "placed"} {
  load_design 3_4_place_resized.odb 2_floorplan.sdc
  if {[info exists ::env(TRACE_SIGNAL_RC)] && $::env(TRACE_SIGNAL_RC) ne ""} {
    lassign $::env(TRACE_SIGNAL_RC) resistance capacitance
    set_wire_rc -signal -resistance $resistance -capacitance $capacitance
  }
  if {[info exists ::env(TRACE_SLICE_LATENCY)] && $::env(TRACE_SLICE_LATENCY) ne ""} {
    set slice_clocks [get_pins -of_objects [get_cells u_slice*] -filter "name == clk"]
    set_clock_latency -$::env(TRACE_SLICE_LATENCY) $slice_clocks
  }
  estimate_parasitics -placement
} elseif {$stage eq "estimated"} {
  set ::clock_tree_built 1
  load_design 6_final.odb 6_final.sdc
  set_propagated_clock [all_clocks]
  if {[info exists ::env(TRACE_SIGNAL_RC)] && $::env(TRACE_SIGNAL_RC) ne ""} {
    lassign $::env(TRACE_SIGNAL_RC) resistance capacitance
    set_wire_rc -signal -resistance $resistance -capacitance $capacitance
  }
  estimate_parasitics -placement
} elseif {$stage eq "routed"} {
  set ::clock_tree_built 1
  load_design 6_final.odb 6_final.sdc
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} else {
  error "TRACE_STAGE must be placed, estimated or routed, not $stage"
}

set count 0
set out [open $::env(TRACE_FILE) w]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 1e6] {
  set end [get_property $path_end endpoint]
  set start [get_property $path_end startpoint]
  puts $out [format "%s %s %.1f %s" [get_full_name $end] [get_full_name $start] \
    [get_property $path_end slack] [get_full_name [get_property $path_end endpoint_clock]]]
  incr count
}
close $out
if {$count == 0} {
  error "no paths found"
}
puts [format "trace %s: %d endpoint paths, setup WNS %.1f ps at SS" $stage $count [worst_slack -max -scene slow]]
