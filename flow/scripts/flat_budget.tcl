# Minimum port delays of the slice, measured on the flat design
source [file join [file dirname [info script]] flat_load.tcl]

# Register means of each slice
# A slice's SDC counts its port budgets from the mean clock arrival at its own
# registers, so the flat arrivals are taken against the same reference.
set means [dict create]
foreach name $block_names {
  set times {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match $name/* [get_full_name $pin]] || [is_macro_pin $pin]} {
      continue
    }
    lappend times [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
  dict set means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc pin_min {pin property} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_min_$edge]
    if {$value ne "" && $value ne "INF" && $value ne "-INF" && abs($value) < 1e6} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$values]
}

# Port groups
# An input's figure is its earliest data arrival at the slice's first cells,
# after the mean. An output's is the hold slack of the top's capture less the
# output's own earliest arrival after the mean: the largest minimum output
# delay that the slice could be given and still see the top's real hold.
set report [open [input FLAT_REPORT] w]
puts $report "Slice port figures, mode $mode, corner $corner (ps, after each slice's register mean)\n"
set groups [dict create]
set unread {}
foreach name $block_names {
  set mean [dict get $means $name]
  puts $report [format "%s register mean %.1f" $name $mean]
  foreach port [get_pins -of_objects [get_cells $name]] {
    set port_name [string range [get_full_name $port] [string length $name/] end]
    regsub {\[\d+\]$} $port_name {} group
    set net [get_nets -quiet $name/$port_name]
    if {![llength $net]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set earliest ""
      foreach load $loads {
        set value [pin_min $load arrival]
        if {$value ne "" && ($earliest eq "" || $value < $earliest)} {
          set earliest $value
        }
      }
      if {$earliest eq ""} {
        lappend unread $name/$port_name
        continue
      }
      dict lappend groups [list input $group] [expr {$earliest - $mean}]
    } else {
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      foreach driver $drivers {
        set arrival [pin_min $driver arrival]
        set slack [pin_min $driver slack]
        if {$arrival eq "" || $slack eq ""} {
          lappend unread $name/$port_name
          continue
        }
        dict lappend groups [list output $group] [expr {$slack - ($arrival - $mean)}]
      }
    }
  }
}

puts $report "\ndirection  port                 pins  least    mean"
set least [dict create input {} output {}]
foreach key [lsort [dict keys $groups]] {
  lassign $key direction group
  set values [dict get $groups $key]
  set low [tcl::mathfunc::min {*}$values]
  dict lappend least $direction [list $low $group]
  puts $report [format "%-9s  %-20s %5d  %7.1f  %7.1f" $direction $group [llength $values] $low \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
close $report

foreach direction {input output} {
  set sorted [lsort -real -index 0 [dict get $least $direction]]
  puts [format "flat: %s %s least %.1f ps at %s" $corner $direction [lindex $sorted 0 0] [lindex $sorted 0 1]]
}
puts "flat: [llength $unread] slice pins without a figure[expr {[llength $unread] ? ": [join [lrange $unread 0 5] {, }]" : ""}]"
