# Hand-off SDC of one level, revision, speed grade and mode. We read the
# project's constraints in a timing session of the routed layout with every
# corner loaded on the extracted wires and the clock tree marked built, so
# that the stream budgets take a register clock pin near the mean clock
# arrival at every corner as their reference, and write_sdc writes them out
# with every value resolved. The file then sources nothing and reads no
# variable.

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff-sdc: input $name is not set"
    exit 1
  }
  return $::env($name)
}

set out_file [input HANDOFF_OUT]
set corners [input HANDOFF_CORNERS]

# Layout and corners
# The kit's Liberty files warn at every output timing group (STA-1212).
suppress_message STA 1212
define_corners {*}$corners
foreach corner $corners {
  foreach lib [input HANDOFF_LIBS_$corner] {
    read_liberty -corner $corner $lib
  }
}
read_db [input HANDOFF_ODB]
foreach corner $corners {
  read_spef -corner $corner [input HANDOFF_SPEF_$corner]
}

# Constraints with the tree built
# The layout flow's switch that frees the test inputs must not reach this
# session, since the function constraints hold them at their function values.
unset -nocomplain ::env(FLOW_TEST_FREE)
set ::env(CRE_CLK_PERIOD) [input HANDOFF_PERIOD]
set ::clock_tree_built 1
read_sdc [input HANDOFF_SDC]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

set part $out_file.part
write_sdc -no_timestamp -digits 6 $part
set in [open $part]
set body [read $in]
close $in
file delete $part

# write_sdc names the first corner's library on each driving cell, which no
# session at another corner has, so the cell is left to be found by name.
regsub -all -line {^(set_driving_cell) -library \S+ } $body {\1 } body

set references [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]*\}\]} $body]]
if {![llength $references]} {
  puts "handoff-sdc: no port budget in the written constraints names a -reference_pin"
  exit 1
}

# Header, then write_sdc's text
set out [open $out_file.next w]
puts $out "# [input HANDOFF_TITLE]"
puts $out "# Written by flow/scripts/handoff_sdc.tcl from [input HANDOFF_SDC] in a timing"
puts $out "# session of the routed layout (corners $corners, extracted wires, clock tree"
puts $out "# built). Times in ps, loads in fF. The stream budgets count from a register"
puts $out "# clock pin near the mean clock arrival at the registers at every corner:"
foreach reference $references {
  puts $out "#   $reference"
}
puts -nonewline $out $body
close $out
file rename -force $out_file.next $out_file
puts "handoff-sdc: wrote $out_file, [llength $references] reference pin(s)"
