# Check of one hand-off SDC at one corner, read with the hand-off's own files
# (DEF, SPEF, the level's Liberty views) and the kit's. The SDC must read no
# other file and no variable, read without an error and without a name that
# matches nothing, and each stream budget's reference pin must lie within
# CHECK_WINDOW ps of the mean clock arrival at the registers of its clock.

set failures 0

proc item {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL input $name is not set"
    exit 1
  }
  return $::env($name)
}

set sdc [input CHECK_SDC]
set corner [input CHECK_CORNER]
set window [input CHECK_WINDOW]
set name "[file tail [file dirname [file dirname $sdc]]]/[file tail [file dirname $sdc]]/[file tail $sdc] at $corner"

# Text
set in [open $sdc]
set text [read $in]
close $in
set other_file {^\s*(source|read_sdc|include)\s}
set variable {\$(::)?env\(|\[info exists }
item [expr {![regexp -line $other_file $text]}] "$name: reads no other file"
item [expr {![regexp $variable $text]}] "$name: reads no variable"
set references {}
foreach {match pin} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
  lappend references $pin
}
set references [lsort -unique $references]
item [expr {[llength $references] > 0}] "$name: [llength $references] reference pin(s) in the port budgets"

# Hand-off files
suppress_message STA 1212
foreach lef [input CHECK_LEFS] {
  read_lef $lef
}
foreach lib [input CHECK_LIBS] {
  read_liberty $lib
}
read_def [input CHECK_DEF]
set spef [input CHECK_SPEF]
if {[llength $spef] != 1} {
  puts "FAIL $name: [llength $spef] SPEF files beside the DEF, expected 1"
  exit 1
}
read_spef $spef

# The constraints, between markers for the log's warnings
puts "handoff-check: reading $sdc"
set read_error [catch {read_sdc $sdc} message]
puts "handoff-check: read done"
item [expr {!$read_error}] "$name: reads without an error[expr {$read_error ? " ($message)" : ""}]"
if {$read_error} {
  exit 1
}

# Reference pins against the mean arrival of their clock's registers
foreach pin_name $references {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    item 0 "$name: reference pin $pin_name is in the design"
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    item 0 "$name: reference pin $pin_name is reached by [llength $clocks] clocks, expected 1"
    continue
  }
  set clock_name [get_property $clocks full_name]
  set total 0.0
  set count 0
  foreach clock_pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set arrival [get_property $clock_pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    item 0 "$name: no register clock pin of $clock_name has an arrival"
    continue
  }
  set mean [expr {$total / $count}]
  set arrival [get_property $pin arrival_max_rise]
  set offset [expr {$arrival - $mean}]
  item [expr {abs($offset) <= $window}] [format "%s: %s at %.1f ps, mean of %d %s registers %.1f ps, offset %+.1f ps (window %s ps)" \
    $name $pin_name $arrival $count $clock_name $mean $offset $window]
}

if {$failures} {
  exit 1
}
