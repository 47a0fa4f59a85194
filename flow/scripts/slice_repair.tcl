# cre_slice after the clock tree: the SRAMs on the register tree, the scan
# chains by clock leaf, the port budgets against the built tree, then setup
# and hold repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tells whether the clock reaches a buffer of the tree from the clock port
# through buffers alone, with no clock gate on the way.
proc ungated {inst} {
  while {1} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [$inst findITerm A] eq "NULL"} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    set inst [$driver getInst]
  }
}

# Leaf buffers of the ungated tree: the drivers of register clock pins
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set leaf [$driver getInst]
  if {[dict exists $leaves [$leaf getName]] || ![ungated $leaf]} continue
  dict set leaves [$leaf getName] $leaf
}
if {![dict size $leaves]} {
  utl::error FLW 950 "the clock tree has no leaf buffer"
}

# SRAMs onto the register tree
# Each macro gets a buffer of its own beside its clock pins, on the net that
# feeds the nearest ungated leaf buffer, so that it is clocked with the
# registers around it. The buffer is a strong one, because a bank's two clock
# pins load it with 50 fF, and a copy of the leaf cell came 30 to 50 ps late.
set sram_buffers {}
dict for {name pins} $::slice_macro_clocks {
  set inst [$block findInst $name]
  set x 0
  set y 0
  foreach pin $pins {
    set box [[$inst findITerm $pin] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
  }
  set nearest ""
  set best 1e12
  dict for {leaf_name leaf} $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set load_pins {}
  foreach pin $pins {
    [$inst findITerm $pin] connect $feed
    lappend load_pins "$name/$pin"
  }
  set buffer [insert_buffer -buffer_cell $::env(SLICE_MACRO_CLOCK_BUFFER) -load_pins $load_pins \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name "${name}_clock_buffer" -net_name "${name}_clock"]
  dict set sram_buffers $name $buffer
  puts [format "%s clocked from the net of leaf %s, %.1f um away" $name [$nearest getName] \
    [expr {$best / double($dbu)}]]
}

# SRAM clocks ahead of the registers
# The SRAMs have a typical timing view only, so they ask 50 ps of hold on
# every input at FF too, where the registers that write them run twice as
# fast. Each SRAM clock buffer therefore climbs the tree, a buffer at a time,
# until it clocks its SRAM SLICE_MACRO_CLOCK_AHEAD ps or more ahead of the
# registers' mean arrival at FF. Writes and reads of every SRAM have well
# over 100 ps of setup slack at SS to give.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target [expr {$register_mean - $::env(SLICE_MACRO_CLOCK_AHEAD)}]
dict for {name pins} $::slice_macro_clocks {
  set input [[dict get $sram_buffers $name] findITerm A]
  set sram_pin [get_pins $name/[lindex $pins 0]]
  while {[get_property $sram_pin arrival_min_rise] > $target} {
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
    $input disconnect
    $input connect [[[$driver getInst] findITerm A] getNet]
    estimate_parasitics -placement
  }
  puts [format "%s clocked from net %s at %.1f ps at FF, the registers' mean at %.1f ps" $name \
    [[$input getNet] getName] [get_property $sram_pin arrival_min_rise] $register_mean]
}

# Port buffers
# Placement buffers the inputs, but passed log_ready by, which meets an OR
# gate straight from its pin. Every data input that still reaches more than
# one buffer or inverter gets a buffer here, kept from later repair.
set clock_ports [lmap port [get_property [get_clocks *] sources] { get_name $port }]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  set loads [$net getITerms]
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [regexp {^(BUF|INV)} [$first getName]]} continue
  set buffer [insert_buffer -buffer_cell $::env(SLICE_PORT_BUFFER) -net [$net getName] \
    -buffer_name "[$bterm getName]_port_buffer"]
  set_dont_touch $buffer
  puts "[$bterm getName] buffered"
}
detailed_placement

# Scan chains by clock leaf
source [file join [file dirname [info script]] scan_reorder.tcl]

# Port budgets
# The constraints are read again with the tree built, so that every port
# delay counts from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
source [file join [file dirname [info script]] dead_cells.tcl]
remove_dead_buffers "the repair after the tree"
check_dead_cells "the repair after the tree"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
