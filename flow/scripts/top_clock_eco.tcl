# Slice clock pins, balanced on the routed top
# The tree builder balances the top's registers against each slice's latest
# register (max_clock_tree_path of its view), not against their mean, and the
# routed wires add more to the top's long leaves than the tree's estimate. On
# the routed top the flat clock put the top's registers 26 ps after the
# slices' mean at SS and 23 ps at FF, so flat, the mean arrival that the
# port budgets count from moved 17 ps earlier and hold at the input ports
# missed by up to 19 ps at FF. Buffers in front of each slice clock pin take
# the slices to the top's mean. They go in after detailed routing, because
# with them in before the repair the router did not close (M7 shorts over the
# slices), and only the slice clock nets are routed again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Unchanged cells stay where they are
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
set touched {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [[[$inst getMaster] findMTerm clk] getBBox]
  lassign [$inst getLocation] x y
  set location [list [expr {($x + ([$box xMin] + [$box xMax]) / 2) / double($dbu)}] \
    [expr {($y + [$box yMin]) / double($dbu) - 1.0}]]
  lappend touched [[$inst findITerm clk] getNet]
  set load "$name/clk"
  for {set index 0} {$index < $::env(TOP_SLICE_CLOCK_BUFFERS)} {incr index} {
    set buffer [insert_buffer -buffer_cell $::env(TOP_SLICE_CLOCK_BUFFER) -load_pins [list $load] \
      -location $location -buffer_name "${name}_clock_delay_$index" -net_name "${name}_clock_delay_$index"]
    set load "[$buffer getName]/A"
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The nets into the new buffers lost their old ends
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_clock.rpt -verbose 1

source [file join [file dirname [info script]] dead_cells.tcl]
check_dead_cells "the slice clock delay"
