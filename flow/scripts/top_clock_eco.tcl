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

# Repair on the extracted wires
# Hold is repaired after the tree on the placement's estimate, and slew on the
# global routes. The first routed top still missed hold by 4.3 ps at FF from
# scan_in[0], three nets of the setup repair ended with up to 0.70 ns of slew
# against 0.32 ns, and one clock leaf put 81 ps of slew at SS (76.5 ps at TT,
# against 60) on two of its registers. We extract the routed wires, repair
# those on them with every standing cell locked, and route again only the nets
# whose cells were added, resized or moved.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_extracted.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
repair_design -slew_margin 10 -verbose

# Clock leaves
# The tree's repair leaves a leaf whose farthest sinks see too slow an edge.
# Each such leaf takes the next stronger buffer of the tree's list.
set leaf_limit $::env(TOP_CLOCK_LEAF_SLEW)
set buffers $::env(TOP_CLOCK_LEAF_BUFFERS)
set slow_leaves [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property $pin slew_max] <= $leaf_limit} continue
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  dict set slow_leaves [get_full_name [get_cells -of_objects $driver]] 1
}
foreach name [dict keys $slow_leaves] {
  set inst [$block findInst $name]
  set index [lsearch $buffers [[$inst getMaster] getName]]
  if {$index >= 0 && $index + 1 < [llength $buffers]} {
    replace_cell $name [lindex $buffers [expr {$index + 1}]]
    puts "clock leaf $name: [lindex $buffers $index] to [lindex $buffers [expr {$index + 1}]]"
  }
}

repair_timing -hold -hold_margin $::env(TOP_ROUTED_HOLD_MARGIN) -verbose
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Where the new cells found no room between locked ones, a second pass lets
# the few standing cells in their way give way too; their nets are routed
# again with the rest.
detailed_placement
check_placement -verbose

# Nets of new, resized or moved cells lose their wires
set rerouted [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "repair on the extracted wires: [dict size $rerouted] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_repair.rpt -verbose 1
check_dead_cells "the repair on the extracted wires"
