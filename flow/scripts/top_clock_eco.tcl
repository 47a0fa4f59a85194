# Slice clock pins, balanced on the routed top
# The tree builder balances the top's registers against each slice's latest
# register (max_clock_tree_path of its view) and reaches the east column by
# a longer branch. On the routed top of release 1.1 the slices' registers came
# out 6 to 16 ps before the top's mean at SS and FF, but u_slice2's 18 ps
# after it (flat clock, no delay), and two buffers in front of every slice
# clock pin, as release 1.0 had, put them 39 to 66 ps after it at SS. So each
# slice clock pin gets the buffers that bring it to the latest slice clock
# pin, one step of TOP_SLICE_CLOCK_STEP ps at SS for each buffer, plus
# TOP_SLICE_CLOCK_BUFFERS for all. The buffers go in after detailed routing,
# because with them in before the repair the router did not close (M7 shorts
# over the slices), and only the slice clock nets are routed again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
define_process_corner -ext_model_index 0 X

proc extract_routed {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_2_route_extracted.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

extract_routed
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slices $inst
  }
}
set latest 0.0
foreach inst $slices {
  set arrival([$inst getName]) [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
  set latest [expr {max($latest, $arrival([$inst getName]))}]
}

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
foreach inst $slices {
  set name [$inst getName]
  set count [expr {$::env(TOP_SLICE_CLOCK_BUFFERS) + round(($latest - $arrival($name)) / $::env(TOP_SLICE_CLOCK_STEP))}]
  puts [format "slice clock pin %s at %.1f ps at SS, latest %.1f ps: %d delay buffers" $name $arrival($name) \
    $latest $count]
  if {$count == 0} continue
  set box [[[$inst getMaster] findMTerm clk] getBBox]
  lassign [$inst getLocation] x y
  set location [list [expr {($x + ([$box xMin] + [$box xMax]) / 2) / double($dbu)}] \
    [expr {($y + [$box yMin]) / double($dbu) - 1.0}]]
  lappend touched [[$inst findITerm clk] getNet]
  set load "$name/clk"
  for {set index 0} {$index < $count} {incr index} {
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
# against 60) on two of its registers. Each round extracts the routed wires,
# repairs them with every standing cell locked, and routes again only the
# nets whose cells were added, resized or moved. The hold buffers of the first
# round left new slew misses, so rounds go on until the extracted wires show
# none, four at most.
set leaf_limit $::env(TOP_CLOCK_LEAF_SLEW)
set buffers $::env(TOP_CLOCK_LEAF_BUFFERS)

proc slew_misses {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  return [regexp -all {\(VIOLATED\)} $text]
}

for {set round 1} {$round <= 4} {incr round} {
  extract_routed
  set misses [slew_misses]
  set hold [worst_slack -min]
  puts [format "repair on the extracted wires, round %d: %d slew misses, hold WNS %.1f ps" $round $misses $hold]
  if {$round > 1 && $misses == 0 && $hold >= 0} {
    break
  }

  set before [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  global_route -start_incremental
  if {$round == 1} {
    # Hold, on the balanced clock. Most hold cells of the top sit behind its
    # stream inputs and slice outputs (637 and 246 of 1,099 on the routed top
    # of release 1.1), whose ends need up to about 40 ps at FF; one delay cell
    # of TOP_HOLD_CELLS gives that where a repair with every buffer free had
    # put one to four small cells on each end.
    source [file join [file dirname [info script]] hold_cells.tcl]
    with_hold_cells { repair_timing -hold -hold_margin $::env(TOP_ROUTED_HOLD_MARGIN) -verbose }

    # Clock leaves
    # A leaf whose farthest sinks see too slow an edge takes the next stronger
    # buffer of the tree's list.
    set slow_leaves [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
      if {[get_property $pin slew_max] <= $leaf_limit} continue
      set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
      dict set slow_leaves [get_full_name [get_cells -of_objects $driver]] 1
    }
    foreach name [dict keys $slow_leaves] {
      set index [lsearch $buffers [[[$block findInst $name] getMaster] getName]]
      if {$index >= 0 && $index + 1 < [llength $buffers]} {
        replace_cell $name [lindex $buffers [expr {$index + 1}]]
        puts "clock leaf $name: [lindex $buffers $index] to [lindex $buffers [expr {$index + 1}]]"
      }
    }
  }
  if {$round == 1} {
    repair_design -slew_margin 10 -verbose
  } else {
    # The buffers that the first round put on the slowest nets were sized
    # on their estimate, and routed through the crowded channel their wires
    # came out longer. Their drivers now take a strong buffer instead.
    with_output_to_variable text { report_check_types -max_slew -violators }
    foreach {- pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
      set is_load [expr {[get_property [get_pins $pin] direction] eq "input"}]
      if {$is_load} {
        set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] 0]
      } else {
        set driver [get_pins $pin]
      }
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      set stronger [expr {[string match BUF* $master] ? $::env(TOP_SLEW_BUFFER) :
        [string match INV* $master] ? $::env(TOP_SLEW_INVERTER) : ""}]
      if {$stronger ne "" && $stronger ne $master} {
        replace_cell [get_full_name $cell] $stronger
        puts "slew at $pin: driver [get_full_name $cell] $master to $stronger"
      } elseif {$stronger eq $master && $is_load} {
        # A strong driver that still misses sits on a wire that the router
        # took round the crowded channel (317 um of M2 for 83 um between the
        # pins, on one scan input). Three buffers along the straight line
        # cut it into quarters.
        set from [[$block findInst [get_full_name $cell]] getLocation]
        set to [[$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]] getLocation]
        set load $pin
        foreach share {0.75 0.5 0.25} {
          set place [list [expr {([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])) / $dbu}] \
            [expr {([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])) / $dbu}]]
          set buffer [insert_buffer -buffer_cell $::env(TOP_SLEW_BUFFER) -load_pins [list $load] -location $place]
          set load "[$buffer getName]/A"
        }
        puts "slew at $pin: three buffers along the wire from [get_full_name $cell]"
      }
    }
  }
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
  puts "repair on the extracted wires, round $round: [dict size $rerouted] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_repair_$round.rpt -verbose 1
  check_dead_cells "the repair on the extracted wires"
}
