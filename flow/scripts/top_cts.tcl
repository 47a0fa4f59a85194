# cre_top clock tree settings, before the tree is built

# The platform estimates clock wires at about 51 ohm/um. The tree is routed
# on M4 to M7, so we estimate it with M5's values instead.
set_wire_rc -clock -layer M5

# The tree balances each slice's own latency, the max_clock_tree_path of its
# clock pin, against the top's registers. We print it so that the log shows
# which views the tree was built for.
foreach {corner lib} [list slow $::env(TOP_SLICE_LIB_SLOW) fast $::env(TOP_SLICE_LIB_FAST)] {
  set file [open $lib]
  set text [read $file]
  close $file
  set pin [string range $text [string first {pin("clk")} $text] end]
  set latency "none"
  if {[regexp {max_clock_tree_path;.*?cell_rise\([^)]*\)\s*\{[^\}]*?values\("([^"]*)"} $pin -> values]} {
    set values [split $values ","]
    set latency "[lindex $values 0] to [lindex $values end] ps over the input slews"
  }
  puts "slice clock pin latency at $corner: $latency ([file tail $lib])"
}

# Options of the tree builder, where the flow names a file for them
if {[info exists ::env(TOP_CTS_OPTIONS)] && $::env(TOP_CTS_OPTIONS) ne ""} {
  source $::env(TOP_CTS_OPTIONS)
}

# Spare flops join the tree once it is built. The tree builder would take
# them as sinks of their own, and with clusters in the bands north and south
# of the slices it led branches across the slices on M7, where the routing
# over a slice has one or two tracks a gcell. Each spare flop's clock pin is
# taken off its clock net here, with the registers of that net, and the repair
# after the tree puts it on the leaf net of the nearest of those registers.
set ::spare_flop_clocks {}
set ::spare_clock_registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_*_flop_* [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 970 "spare flop [$inst getName] has no clock before the tree"
  }
  set net_name [$net getName]
  if {![dict exists $::spare_clock_registers $net_name]} {
    set registers {}
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {[string match spare_* [$sink getName]]} continue
      if {![regexp {^(DFF|SDF)} [[$sink getMaster] getName]]} continue
      lappend registers [$sink getName]
    }
    if {[llength $registers] == 0} {
      utl::error FLW 971 "spare flop [$inst getName]: no register on $net_name to take a leaf from"
    }
    dict set ::spare_clock_registers $net_name $registers
  }
  dict set ::spare_flop_clocks [$inst getName] $net_name
  $clock_pin disconnect
}
puts "spare flops off their clock nets until the tree is built: [dict size $::spare_flop_clocks]"
