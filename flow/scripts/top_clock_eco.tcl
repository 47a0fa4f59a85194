# Slice clock pins, balanced on the routed top
# The tree builder balances the top's registers against each slice's latest
# register (max_clock_tree_path of its view) and reaches the east column by
# a longer branch. On the routed top of release 1.1 the slices' registers came
# out 6 to 16 ps before the top's mean at SS and FF, but u_slice2's 18 ps
# after it (flat clock, no delay), and two buffers in front of every slice
# clock pin, as release 1.0 had, put them 39 to 66 ps after it at SS. So each
# slice clock pin gets a short chain of buffers that brings it to a target at
# SS (below). Release 1.2 gave every step one BUFx4, counted as
# 25 ps: its slice pins spread 38.7 ps before and 22.5 ps after (one buffer
# added 34 ps), which raised the flat skew from 41.3 to 50.7 ps. Now each
# buffer of a chain is measured: of TOP_SLICE_CLOCK_CELLS the one that brings
# the pin closest to the target, early or late, and the chain ends within
# TOP_SLICE_CLOCK_TOLERANCE ps of it or where no buffer comes closer. A leaf
# buffer that drives the pin alone is sized first, the same way. The buffers go in after detailed routing,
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
foreach inst $slices {
  set arrival([$inst getName]) [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
}

# The target of every slice clock pin: the top's own registers' mean arrival
# at SS less the slice's mean register latency from its clk pin (written with
# its views), so that the slices' registers sit at the top's mean. Flat
# timing takes its port reference as the mean over all registers, the top's
# as the mean over its own; with the slices' registers 11 ps early at FF
# (release 1.3's first build, pins brought to the latest slice pin), flat
# hold at the stream inputs missed by 16.2 ps where the top alone met it.
set latency_file [open $::env(TOP_SLICE_REGISTER_LATENCY)]
set slice_latency [string trim [read $latency_file]]
close $latency_file
if {![string is double -strict $slice_latency]} {
  error "slice clock: $::env(TOP_SLICE_REGISTER_LATENCY) holds '$slice_latency', not a latency in ps"
}
set total 0.0
set count 0
foreach clock_pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
  if {[[[$block findInst [get_full_name [get_cells -of_objects $clock_pin]]] getMaster] isBlock]} continue
  set total [expr {$total + [get_property $clock_pin arrival_max_rise]}]
  incr count
}
set target [expr {$total / $count - $slice_latency}]
puts [format "slice clock pins: the top's registers at %.1f ps mean at SS, a slice's %.1f ps after its pin: target %.1f ps" \
  [expr {$total / $count}] $slice_latency $target]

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
set cells $::env(TOP_SLICE_CLOCK_CELLS)
set tolerance $::env(TOP_SLICE_CLOCK_TOLERANCE)
proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}
foreach inst $slices {
  set name [$inst getName]
  set pin "$name/clk"
  set box [[[$inst getMaster] findMTerm clk] getBBox]
  lassign [$inst getLocation] x y
  set location [list [expr {($x + ([$box xMin] + [$box xMax]) / 2) / double($dbu)}] \
    [expr {($y + [$box yMin]) / double($dbu) - 1.0}]]
  # First the buffer that drives the pin alone, if the tree gave it one: of
  # the cells, the size that brings the pin closest, which moves it by a few
  # ps where a buffer more would add 20 or more.
  set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] 0]
  set resized ""
  if {$driver ne "" && [llength [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]] == 1} {
    set leaf [get_full_name [get_cells -of_objects $driver]]
    set master [get_property [get_cells $leaf] ref_name]
    if {$master in $cells} {
      set best $master
      set best_gap [expr {$target - [pin_arrival $pin]}]
      foreach cell $cells {
        replace_cell $leaf $cell
        set gap [expr {$target - [pin_arrival $pin]}]
        if {abs($gap) < abs($best_gap)} {
          set best $cell
          set best_gap $gap
        }
      }
      replace_cell $leaf $best
      if {$best ne $master} {
        set resized "$leaf $master to $best, "
        # Its pins moved with the new size: the net into it is routed again too
        lappend touched [[[$block findInst $leaf] findITerm A] getNet]
      }
    }
  }
  set load $pin
  set chain {}
  for {set index 0} {$index < 4 && $target - [pin_arrival $pin] > $tolerance} {incr index} {
    set before [pin_arrival $pin]
    set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $load] \
      -location $location -buffer_name "${name}_clock_delay_$index" -net_name "${name}_clock_delay_$index"]
    set best ""
    set best_gap [expr {$target - $before}]
    foreach cell $cells {
      replace_cell [$buffer getName] $cell
      set gap [expr {$target - [pin_arrival $pin]}]
      if {abs($gap) < abs($best_gap)} {
        set best $cell
        set best_gap $gap
      }
    }
    if {$best eq ""} {
      # No buffer brings the pin closer: the chain ends without this one.
      remove_buffers [list [$buffer getName]]
      break
    }
    replace_cell [$buffer getName] $best
    lappend chain $best
    set load "[$buffer getName]/A"
  }
  puts [format "slice clock pin %s at %.1f ps at SS, target %.1f ps: %s%d delay buffers (%s), now %.1f ps" \
    $name $arrival($name) $target $resized [llength $chain] [join $chain " "] [pin_arrival $pin]]
  if {[llength $chain] || $resized ne ""} {
    lappend touched [[$inst findITerm clk] getNet]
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
# Late leaves of the top's own registers
# On the routed top of release 1.2 the latest registers were the reduction's
# hold_q in the channel between the rows, on leaves that reach them over long
# wires: 13 to 25 ps after the rest. Each leaf whose latest register comes
# more than TOP_LATE_LEAF_MARGIN ps after the TOP_LATE_LEAF_PERCENTILE of the
# top's register arrivals at SS takes, of TOP_CLOCK_LEAF_BUFFERS, the size
# that brings that register earliest (on the release 1.3 trial, BUFx4 to
# BUFx12f moved one such leaf's registers from 462.2 to 450.9 ps). It runs in
# the first round of the repair below, whose routing takes up every cell that
# changed: sized alone after the slice clock delay, the larger leaves left
# shorts that the router could not clear.
proc latest_sink {leaf} {
  set latest 0.0
  foreach sink [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/Y]] -filter "direction == input"] {
    set latest [expr {max($latest, [get_property $sink arrival_max_rise])}]
  }
  return $latest
}

proc size_late_leaves {} {
  set register_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"]
  set arrivals {}
  foreach clock_pin $register_pins {
    lappend arrivals [get_property $clock_pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set bound [expr {[lindex $arrivals [expr {int([llength $arrivals] * $::env(TOP_LATE_LEAF_PERCENTILE) / 100.0)}]] \
    + $::env(TOP_LATE_LEAF_MARGIN)}]
  set late_leaves [dict create]
  foreach clock_pin $register_pins {
    if {[get_property $clock_pin arrival_max_rise] <= $bound} continue
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set leaf [get_full_name [get_cells -of_objects $driver]]
    if {[get_property [get_cells $leaf] ref_name] in $::env(TOP_CLOCK_LEAF_BUFFERS)} {
      dict set late_leaves $leaf 1
    }
  }
  puts [format "late leaves: %d with registers after %.1f ps at SS" [dict size $late_leaves] $bound]
  foreach leaf [dict keys $late_leaves] {
    set master [get_property [get_cells $leaf] ref_name]
    set before [latest_sink $leaf]
    set best $master
    set best_arrival $before
    foreach cell $::env(TOP_CLOCK_LEAF_BUFFERS) {
      replace_cell $leaf $cell
      set sized_arrival [latest_sink $leaf]
      if {$sized_arrival < $best_arrival - 1.0} {
        set best $cell
        set best_arrival $sized_arrival
      }
    }
    replace_cell $leaf $best
    puts [format "late leaf %s: %s to %s, latest register %.1f to %.1f ps" $leaf $master $best $before $best_arrival]
  }
}

set leaf_limit $::env(TOP_CLOCK_LEAF_SLEW)
set buffers $::env(TOP_CLOCK_LEAF_BUFFERS)

proc slew_misses {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  return [regexp -all {\(VIOLATED\)} $text]
}

# Hold margin of the stream inputs
# Flat timing counts the stream ports from the mean clock arrival over every
# register, the slices' included, and at FF the slices' registers sit before
# the top's own, so flat timing reads these inputs' hold lower than the top
# alone does: on the first layout of release 1.6 its reference came 8.7 ps
# earlier, and m_res_tready into the result skid buffer read -2.9 ps flat
# against +8.5 ps for the top. This session alone counts the stream inputs'
# minimum delay from the top register nearest its mean arrival at both
# corners, less TOP_STREAM_HOLD_MARGIN ps, so that the hold repair gives
# these paths that much more margin than the rest.
proc register_near_mean {} {
  set pins {}
  foreach clock_pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    set late [get_property $clock_pin arrival_max_rise]
    set early [get_property $clock_pin arrival_min_rise]
    if {$late eq "" || $early eq ""} continue
    lappend pins [list $clock_pin $late $early]
  }
  set count [llength $pins]
  set late_mean [expr {[tcl::mathop::+ {*}[lmap entry $pins { lindex $entry 1 }]] / $count}]
  set early_mean [expr {[tcl::mathop::+ {*}[lmap entry $pins { lindex $entry 2 }]] / $count}]
  set best ""
  set best_offset ""
  foreach entry $pins {
    lassign $entry clock_pin late early
    set offset [expr {max(abs($late - $late_mean), abs($early - $early_mean))}]
    if {$best eq "" || $offset < $best_offset} {
      set best $clock_pin
      set best_offset $offset
    }
  }
  return $best
}

set stream_inputs [get_ports {s_bin_tdata[*] s_bin_tvalid[*] s_bin_tlast[*] s_bin_tuser[*] s_desc_tdata[*]
  s_desc_tvalid m_res_tready m_log_tready}]
set stream_reference [register_near_mean]
set_input_delay -clock clk -reference_pin $stream_reference -min [expr {-$::env(TOP_STREAM_HOLD_MARGIN)}] \
  $stream_inputs
puts [format "stream inputs: minimum delay -%s ps from %s" $::env(TOP_STREAM_HOLD_MARGIN) \
  [get_full_name $stream_reference]]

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
    size_late_leaves
  }
  # Hold, on the balanced clock, in every round that misses it. Most hold
  # cells of the top sit behind its stream inputs and slice outputs (637 and
  # 246 of 1,099 on the routed top of release 1.1), whose ends need up to
  # about 40 ps at FF; one delay cell of TOP_HOLD_CELLS gives that where a
  # repair with every buffer free had put one to four small cells on each
  # end, so the first round takes those. The ends left after it need a few
  # ps where setup has too
  # little room for one of those: release 1.3's first build ended rounds 2 to
  # 4 at -1.5 ps on one end behind m_res_tready with +75.9 ps of setup, which
  # no HB3 or HB4 fitted. Later rounds also take the smaller cells of
  # TOP_HOLD_CELLS_LATE.
  source [file join [file dirname [info script]] hold_cells.tcl]
  if {$round == 1} {
    with_hold_cells { repair_timing -hold -hold_margin $::env(TOP_ROUTED_HOLD_MARGIN) -verbose }
  } elseif {$hold < 0} {
    with_hold_cells { repair_timing -hold -hold_margin $::env(TOP_ROUTED_HOLD_MARGIN) -verbose } \
      $::env(TOP_HOLD_CELLS_LATE)
  }
  if {$round == 1} {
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
