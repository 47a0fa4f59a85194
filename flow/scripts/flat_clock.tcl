# Insertion delay and skew of each clock at every register of the flat design
source [file join [file dirname [info script]] flat_load.tcl]

set limits [dict create clk [input FLAT_CLK_LATENCY] clk_lite [input FLAT_LITE_LATENCY]]
set skew_limit [input FLAT_SKEW]
set clock_port [input FLAT_CLOCK_PORT]

# Arrivals
# A register's insertion is its rising clock arrival midway between the early
# and the late path. With the SDC's equal early and late derates that is the
# delay without derates. The latest late arrival is printed beside it.
set arrivals [dict create]
set late [dict create]
set stray {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] != 1} {
    lappend stray "[get_full_name $pin] ([llength $clocks] clocks)"
    continue
  }
  set group [expr {[is_macro_pin $pin] ? "macros" : "registers"}]
  set max [get_property $pin arrival_max_rise]
  set min [get_property $pin arrival_min_rise]
  dict lappend arrivals $clocks $group [level $pin] [get_full_name $pin] [expr {($max + $min) / 2}]
  dict lappend late $clocks $max
}
item [expr {![llength $stray]}] \
  "clock pins: [llength $stray] reached by no clock or by more than one[expr {[llength $stray] ? ": [join [lrange $stray 0 4] {, }]" : ""}]"

set report [open [input FLAT_REPORT] w]
puts $report "Flat clock arrivals of $top with $block_count x $block, mode $mode, corner $corner (ps)\n"

proc spread {values} {
  set sorted [lsort -real $values]
  return [list [llength $values] [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [lindex $sorted end]]
}

foreach clock [lsort [dict keys $limits]] {
  if {![dict exists $arrivals $clock]} {
    item 0 "$clock $corner: no register reached"
    continue
  }
  set limit [dict get $limits $clock]

  # By level and kind of pin
  set by_level [dict create]
  set register_times {}
  set macro_times {}
  set earliest {}
  set latest {}
  foreach {group where name time} [dict get $arrivals $clock] {
    dict lappend by_level [list $group $where] $time
    if {$group eq "registers"} {
      lappend register_times $time
      if {$earliest eq "" || $time < [lindex $earliest 1]} {
        set earliest [list $name $time]
      }
      if {$latest eq "" || $time > [lindex $latest 1]} {
        set latest [list $name $time]
      }
    } else {
      lappend macro_times $time
    }
  }
  puts $report "== $clock"
  puts $report [format "%-10s %-10s %6s %8s %8s %8s" pins level count min mean max]
  foreach key [lsort [dict keys $by_level]] {
    lassign [spread [dict get $by_level $key]] count min mean max
    puts $report [format "%-10s %-10s %6d %8.1f %8.1f %8.1f" {*}$key $count $min $mean $max]
  }
  puts $report [format "earliest register %s at %.1f" {*}$earliest]
  puts $report [format "latest register %s at %.1f" {*}$latest]
  puts $report [format "latest late arrival at any pin %.1f" [tcl::mathfunc::max {*}[dict get $late $clock]]]
  foreach instance $blocks {
    foreach pin [get_pins -of_objects $instance] {
      if {$clock in [lmap reaching [get_property $pin clocks] { get_name $reaching }]} {
        puts $report [format "block clock pin %s at %.1f" [get_full_name $pin] \
          [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]]
      }
    }
  }
  foreach {group where name time} [dict get $arrivals $clock] {
    if {$group eq "macros"} {
      puts $report [format "macro clock pin %s at %.1f" $name $time]
    }
  }

  # How each block takes the clock at its clock port: the slew at the pin
  # and at the first cells of its tree, and its registers' mean arrival
  # after the pin. A block's tree runs longer where its pin is driven slowly,
  # which the timing view's one latency from the pin does not show.
  if {$clock eq $clock_port} {
    foreach instance $blocks {
      set prefix "[get_full_name $instance]/"
      set pin [get_pins -quiet $prefix$clock_port]
      if {$pin eq ""} {
        item 0 "$clock $corner: no pin $prefix$clock_port"
        continue
      }
      if {[get_property $pin arrival_max_rise] eq "" || [get_property $pin arrival_min_rise] eq ""} {
        item 0 "$clock $corner: no arrival at [get_full_name $pin]"
        continue
      }
      set pin_time [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
      set inner {}
      foreach load [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]] {
        if {[get_full_name $load] eq [get_full_name $pin] || [get_property $load direction] ne "input"
            || [get_property $load arrival_max_rise] eq ""} continue
        lappend inner [format "%s at %.1f, slew %.1f" [get_full_name $load] \
          [expr {([get_property $load arrival_max_rise] + [get_property $load arrival_min_rise]) / 2}] \
          [get_property $load slew_max_rise]]
      }
      set times {}
      foreach {group where name time} [dict get $arrivals $clock] {
        if {$group eq "registers" && [string first $prefix $name] == 0} {
          lappend times $time
        }
      }
      if {![llength $inner] || ![llength $times]} {
        item 0 "$clock $corner: [get_full_name $pin] reaches [llength $inner] cells and [llength $times] registers inside"
        continue
      }
      lassign [spread $times] count min mean max
      puts $report [format "block clock entry %s: slew %.1f at the pin; %s; %d registers %.1f after the pin (mean)" \
        [get_full_name $pin] [get_property $pin slew_max_rise] [join $inner "; "] $count [expr {$mean - $pin_time}]]
    }
  }
  puts $report ""

  # Registers
  lassign [spread $register_times] count min mean max
  item [expr {$max <= $limit}] [format "%s %s: insertion %.1f ps at most (limit %s), mean %.1f, over %d registers" \
    $clock $corner $max $limit $mean $count]
  item [expr {$max - $min <= $skew_limit}] [format "%s %s: skew %.1f ps (limit %s), %.1f to %.1f" \
    $clock $corner [expr {$max - $min}] $skew_limit $min $max]

  # Macros
  # The slice clocks its SRAMs ahead of its registers on purpose, so only
  # their insertion is judged, not their place in the skew.
  if {[llength $macro_times]} {
    lassign [spread $macro_times] count min mean max
    item [expr {$max <= $limit}] [format "%s %s: macro clock pins, insertion %.1f ps at most (limit %s), %.1f to %.1f over %d pins" \
      $clock $corner $max $limit $min $max $count]
  }
}

close $report
puts "flat: clock $corner took [elapsed] s, $failures failed"
exit [expr {$failures ? 1 : 0}]
