# Metal-only fix on the ECO revision's routed top. The logic difference goes
# onto spare cells in reach: each new gate takes a free spare of its kind and
# each new register a free spare flop of its clock. Only pins are rewired,
# and only the wires of the nets whose pins change are edited, on as few
# layers as metal_route.tcl can keep them to; no cell is added, removed,
# resized or moved.

source $::env(SCRIPTS_DIR)/load.tcl
load_design metal_0_eco.odb metal_0_eco.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

source $::env(METAL_CHANGES)
if {[llength $eco_remapped] || [llength $eco_removed_registers]} {
  utl::error FLW 990 "a metal fix can neither remap nor remove a cell"
}

if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
drt::check_drc -output_file $reports/metal_base_check.rpt

# Every cell as it stands
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Every net's pins as they stand
set start_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set keys {}
  foreach iterm [$net getITerms] {
    lappend keys "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend keys "port/[$bterm getName]"
  }
  dict set start_pins [$net getName] [lsort $keys]
}

set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] 1
  }
}

# Net names of the patch, new nets under the name that the patch gives
set renamed {}
proc patch_net {name} {
  global renamed
  set block [ord::get_db_block]
  if {[dict exists $renamed $name]} {
    set name [dict get $renamed $name]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Spare cells and their tie nets are do-not-touch for the repairs of the
# base, so they are released where the fix takes them.
proc reconnect {iterm name} {
  set old [$iterm getNet]
  touch $old
  [$iterm getInst] setDoNotTouch 0
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set net [patch_net $name]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  touch $net
}

# Clock of a pin: the net where the clock tree's buffers and inverters end
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return "none"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "none"
}

# Free spares: gates whose output is open, flops whose D is on a tie net
set free_gates {}
set free_flops {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} continue
  if {[string match SDFH* $master]} {
    if {[string match spare_*_low [[[$inst findITerm D] getNet] getName]]} {
      lappend free_flops $inst
    }
    continue
  }
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set open 0
    }
  }
  if {$open} {
    dict lappend free_gates $master $inst
  }
}
puts "free spares: [llength $free_flops] flops, [join [lmap {master insts} $free_gates {format "%d %s" [llength $insts] $master}] {, }]"

# The cells of the patch: new registers and new gates, with their nets
set items {}
foreach item $eco_registers {
  lassign $item name master d_net q_net domain
  lappend items [list register $name $master [list D $d_net QN $q_net] $domain]
}
foreach item $eco_cells {
  lassign $item name master connections
  lappend items [list gate $name $master $connections {}]
}
set net_items {}
foreach item $items {
  foreach {pin net} [lindex $item 3] {
    if {[string match @* $net]} continue
    dict lappend net_items $net [lindex $item 1]
  }
}

# Pins that the database places on a net of the patch: its driver, for a
# cell that reads the net, and its loads, for one that drives it. Idle
# spares are left out, and so are the loads of a wide net.
proc base_points {name side} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    return {}
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {[string match spare_* [[$iterm getInst] getName]]} continue
    if {$side eq "driver" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] located x y
    if {$located} {
      lappend found [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    if {($side eq "driver") != ([$bterm getIoType] eq "INPUT")} continue
    set box [$bterm getBBox]
    lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {$side eq "load" && [llength $found] > 24} {
    return {}
  }
  return $found
}
set known {}
foreach net [dict keys $net_items] {
  dict set known driver $net [base_points $net driver]
  dict set known load $net [base_points $net load]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest {candidates point} {
  lassign $point x y
  set best "NULL"
  set distance 1e18
  foreach inst $candidates {
    lassign [centre_of $inst] cx cy
    set span [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$span < $distance} {
      set distance $span
      set best $inst
    }
  }
  return [list $best $distance]
}

# The whole change's centre, for a cell that has nothing placed on its nets
# yet: the points that the patch changes
set points {}
foreach item $eco_rewires {
  set inst [$block findInst [lindex $item 0]]
  if {$inst ne "NULL"} {
    lappend points [centre_of $inst]
  }
}
if {![llength $points]} {
  utl::error FLW 991 "the patch changes no point"
}
set centre [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
  [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]

# Spares for the cells, one at a time, from the changed points back towards
# the logic that feeds them: the cell with most placed loads goes next, to
# the free spare of its kind nearest to those loads, drawn a quarter of the
# way towards its placed drivers. A register takes a spare flop of its own
# clock.
proc mean_point {points} {
  return [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
}

set chosen {}
set used {}
set pending $items
while {[llength $pending]} {
  set best_index -1
  set best_rank {}
  set index 0
  foreach item $pending {
    set loads {}
    set drivers {}
    foreach {pin net} [lindex $item 3] {
      if {[string match @* $net]} continue
      set output [expr {$pin in {Y QN}}]
      if {$output} {
        lappend loads {*}[dict get $known load $net]
      } else {
        lappend drivers {*}[dict get $known driver $net]
      }
      foreach other [dict get $net_items $net] {
        if {$other ne [lindex $item 1] && [dict exists $chosen $other]} {
          if {$output} {
            lappend loads [centre_of [dict get $chosen $other]]
          } else {
            lappend drivers [centre_of [dict get $chosen $other]]
          }
        }
      }
    }
    set rank [list [llength $loads] [llength $drivers]]
    if {$best_index < 0 || [lindex $rank 0] > [lindex $best_rank 0]
        || ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] > [lindex $best_rank 1])} {
      set best_index $index
      set best_rank $rank
      set best_loads $loads
      set best_drivers $drivers
    }
    incr index
  }
  set best_points [concat $best_loads $best_drivers]
  set item [lindex $pending $best_index]
  set pending [lreplace $pending $best_index $best_index]
  lassign $item kind name master connections domain
  if {[llength $best_loads] && [llength $best_drivers]} {
    lassign [mean_point $best_loads] load_x load_y
    lassign [mean_point $best_drivers] driver_x driver_y
    set point [list [expr {0.75 * $load_x + 0.25 * $driver_x}] [expr {0.75 * $load_y + 0.25 * $driver_y}]]
  } elseif {[llength $best_points]} {
    set point [mean_point $best_points]
  } else {
    set point $centre
  }

  if {$kind eq "register"} {
    set roots [lsort -unique [lmap member [dict get $eco_domains $domain] {
      clock_root [[$block findInst $member] findITerm CLK]
    }]]
    if {[llength $roots] != 1} {
      utl::error FLW 992 "the registers of $name's clock have clock roots $roots"
    }
    set candidates [lmap flop $free_flops {
      if {[clock_root [$flop findITerm CLK]] ne [lindex $roots 0]} continue
      set flop
    }]
    lassign [nearest $candidates $point] spare distance
    if {$spare eq "NULL"} {
      utl::error FLW 993 "no free spare flop on [lindex $roots 0] for $name"
    }
    set free_flops [lsearch -all -inline -exact -not $free_flops $spare]
  } else {
    if {![dict exists $free_gates $master]} {
      utl::error FLW 994 "no spare $master for $name"
    }
    lassign [nearest [dict get $free_gates $master] $point] spare distance
    if {$spare eq "NULL"} {
      utl::error FLW 995 "the spare ${master}s are used up at $name"
    }
    dict set free_gates $master [lsearch -all -inline -exact -not [dict get $free_gates $master] $spare]
  }
  dict set chosen $name $spare
  lappend used [format "%s %s -> %s, %.1f um from the mean of %d pins on its nets" $kind $name [$spare getName] \
    [expr {$distance / double($dbu)}] [llength $best_points]]
}

# Rewiring: a register's spare flop keeps its clock, scan enable and chain,
# and its QN net becomes the register's output
foreach item $items {
  lassign $item kind name master connections
  set spare [dict get $chosen $name]
  if {$kind eq "register"} {
    dict set renamed [dict get $connections QN] [[[$spare findITerm QN] getNet] getName]
  }
}
foreach item $items {
  lassign $item kind name master connections
  set spare [dict get $chosen $name]
  regexp {^(spare_.+)_[a-z0-9]+_\d+$} [$spare getName] -> cluster
  foreach {pin net} $connections {
    if {$kind eq "register" && $pin eq "QN"} continue
    set net [string map [list @tie_high ${cluster}_high @tie_low ${cluster}_low] $net]
    reconnect [$spare findITerm $pin] $net
  }
}

# Changed points
foreach item $eco_rewires {
  lassign $item inst_name pin net
  if {$inst_name eq "port"} {
    set bterm [$block findBTerm $pin]
    touch [$bterm getNet]
    $bterm disconnect
    set new [patch_net $net]
    $bterm connect $new
    touch $new
  } else {
    reconnect [[$block findInst $inst_name] findITerm $pin] $net
  }
}

# Cells that the fix leaves idle stay as they are: in place, their inputs
# where they were and their outputs on their nets, whose wires are cut only
# where a load left. So no net that feeds them changes. They are listed, with
# the cells that feed nothing else.
set idle {}
set idle_names {}
while {1} {
  set found 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[string match spare_* $name] || [dict exists $idle_names $name]} continue
    set outputs 0
    set live 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      incr outputs
      if {[llength [$net getBTerms]]} {
        incr live
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![dict exists $idle_names [[$load getInst] getName]]} {
          incr live
        }
      }
    }
    if {!$outputs || $live} continue
    dict set idle_names $name 1
    lappend idle "$name [$master getName], left connected"
    incr found
  }
  if {!$found} break
}

# Loads on weak base nets
# A spare input that joins a net of the base adds its wire to that net's
# driver. Where the net's worst slew on the placement's estimate comes within
# 30 percent of its limit (the ECO's operand margin: the estimate reads such
# wires low) and a buffer of the base repeats the net, the spare input takes
# that buffer's output, which carries the same value; the nearest such buffer
# serves. Where none does, the free spare buffer nearest to the net's driver
# repeats it for the spare input: on release 1.6's first fix, a spare AOI22
# in the south band loaded an AO32 by the register slave to 166% of its
# slew limit, and the path to rdata_q[17] missed setup at 935 MHz by
# 20.5 ps in flat timing. The equivalence proofs check the result like any
# other rewiring.
estimate_parasitics -placement
set slew_margin_percent 30
proc worst_slew_ratio {net_name} {
  with_output_to_variable slew_report { report_check_types -max_slew -net $net_name }
  set ratio ""
  foreach line [split $slew_report "\n"] {
    if {[regexp {^\S+\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+\s+\((MET|VIOLATED)\)} $line -> limit slew]} {
      if {$limit > 0 && ($ratio eq "" || $slew / $limit > $ratio)} {
        set ratio [expr {$slew / $limit}]
      }
    }
  }
  if {$ratio eq ""} {
    utl::error FLW 996 "loads on weak base nets: no slew check read for net $net_name"
  }
  return $ratio
}
set repeated {}
foreach name [dict keys $chosen] {
  set spare [dict get $chosen $name]
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} continue
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match spare_* [[$driver getInst] getName]]} continue
    set ratio [worst_slew_ratio [$net getName]]
    if {$ratio <= 1.0 - $slew_margin_percent / 100.0} continue
    set buffers {}
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [string match spare_* [$inst getName]]} continue
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend buffers $inst
    }
    if {![llength $buffers]} {
      lassign [nearest [dict get $free_gates BUFx2_ASAP7_75t_R] [centre_of [$driver getInst]]] buffer distance
      if {$buffer eq "NULL"} {
        lappend repeated [format "%s/%s on %s: %.0f%% of its slew limit, no buffer repeats it and no spare buffer\
          is free" [$spare getName] [[$iterm getMTerm] getName] [$net getName] [expr {100.0 * $ratio}]]
        continue
      }
      dict set free_gates BUFx2_ASAP7_75t_R \
        [lsearch -all -inline -exact -not [dict get $free_gates BUFx2_ASAP7_75t_R] $buffer]
      set base_net [$net getName]
      set repeat_net "metal_repeat_[$spare getName]_[[$iterm getMTerm] getName]"
      reconnect [$buffer findITerm A] $base_net
      reconnect [$buffer findITerm Y] $repeat_net
      reconnect $iterm $repeat_net
      # The repeater also takes the net's loads that lie farther from the
      # driver than itself, so that the driver's wire does not grow: on the
      # trial, the repeater's input alone took an INVxp33's net from within
      # its slew limit to 359 ps against 320 at SS.
      set driver_point [centre_of [$driver getInst]]
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {![$load isInputSignal] || $load_inst eq $buffer} continue
        lassign [centre_of $load_inst] lx ly
        if {abs($lx - [lindex $driver_point 0]) + abs($ly - [lindex $driver_point 1]) <= $distance} continue
        reconnect $load $repeat_net
        lappend repeated [format "%s/%s on %s: moved to the repeater %s" [$load_inst getName] \
          [[$load getMTerm] getName] $base_net [$buffer getName]]
      }
      lappend used [format "repeater of %s for %s/%s -> %s, %.1f um from its driver" $base_net \
        [$spare getName] [[$iterm getMTerm] getName] [$buffer getName] [expr {$distance / double($dbu)}]]
      lappend repeated [format "%s/%s on %s: %.0f%% of its slew limit, takes %s from spare buffer %s, %.1f um from\
        the driver" [$spare getName] [[$iterm getMTerm] getName] $base_net [expr {100.0 * $ratio}] $repeat_net \
        [$buffer getName] [expr {$distance / double($dbu)}]]
      continue
    }
    lassign [nearest $buffers [centre_of $spare]] buffer distance
    set output [[$buffer findITerm Y] getNet]
    lappend repeated [format "%s/%s on %s: %.0f%% of its slew limit, takes %s from %s, %.1f um away" \
      [$spare getName] [[$iterm getMTerm] getName] [$net getName] [expr {100.0 * $ratio}] \
      [$output getName] [$buffer getName] [expr {$distance / double($dbu)}]]
    reconnect $iterm [$output getName]
    touch $output
  }
}
foreach line $repeated {
  puts "loads on weak base nets: $line"
}

# Hold of the new registers
# A new register fed from the pins or over a short path can miss hold at the
# fast corner, and the fix can add no hold cell. The free spare buffers
# nearest to the register go in front of its D until the estimate on
# placement meets the margin with room for routing.
proc hold_slack {pin} {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay min -corner fast -group_path_count 1]
  if {![llength $paths]} {
    return 1e6
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

set hold_target [expr {$::env(HOLD_SLACK_MARGIN) + $::env(METAL_HOLD_ROOM)}]
set hold_lines {}
estimate_parasitics -placement
foreach item $items {
  lassign $item kind name
  if {$kind ne "register"} continue
  set flop [dict get $chosen $name]
  set slack [hold_slack [$flop getName]/D]
  set buffers {}
  while {$slack < $hold_target && [llength $buffers] < $::env(METAL_HOLD_BUFFERS)} {
    lassign [nearest [dict get $free_gates BUFx2_ASAP7_75t_R] [centre_of $flop]] buffer distance
    if {$buffer eq "NULL"} break
    dict set free_gates BUFx2_ASAP7_75t_R \
      [lsearch -all -inline -exact -not [dict get $free_gates BUFx2_ASAP7_75t_R] $buffer]
    set d_net [[[$flop findITerm D] getNet] getName]
    set delayed "metal_hold_[$flop getName]_[llength $buffers]"
    reconnect [$buffer findITerm A] $d_net
    reconnect [$buffer findITerm Y] $delayed
    reconnect [$flop findITerm D] $delayed
    lappend buffers [$buffer getName]
    lappend used [format "hold buffer of %s -> %s, %.1f um from the flop" $name [$buffer getName] \
      [expr {$distance / double($dbu)}]]
    estimate_parasitics -placement
    set slack [hold_slack [$flop getName]/D]
  }
  lappend hold_lines [format "%s on %s: hold %.1f ps estimated on placement, %d spare buffers in front" \
    $name [$flop getName] $slack [llength $buffers]]
}

# Nets that lost every pin
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# The base layers stay: every cell in its place, orientation and size
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    utl::error FLW 996 "the fix added $name"
  }
  if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $start $name]} {
    utl::error FLW 997 "the fix moved or resized $name"
  }
}
if {[llength [$block getInsts]] != [dict size $start]} {
  utl::error FLW 998 "the fix removed cells"
}

set report [open $reports/metal_patch.txt w]
puts $report "spare cells used [llength $used]"
foreach line $used {
  puts $report "  $line"
}
puts $report "hold of the new registers"
foreach line $hold_lines {
  puts $report "  $line"
}
puts $report "loads on weak base nets [llength $repeated]"
foreach line $repeated {
  puts $report "  $line"
}
puts $report "cells left idle [llength $idle]"
foreach line $idle {
  puts $report "  $line"
}
puts $report "nets to route again [dict size $touched]"
set handle [open $reports/metal_idle.txt w]
foreach line $idle {
  puts $handle [lindex $line 0]
}
close $handle
foreach name [lsort [dict keys $touched]] {
  puts $report "  $name"
}
close $report
puts "metal fix: [llength $used] spare cells used, [llength $idle] cells left idle, [dict size $touched] nets to\
  route again"

write_db $results/metal_1_patch.odb

source [file join [file dirname [info script]] metal_route.tcl]

proc rule_violations {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end]
}

drt::check_drc -output_file $reports/metal_route_check.rpt
set base_violations [rule_violations $reports/metal_base_check.rpt]
set new_violations 0
foreach violation [rule_violations $reports/metal_route_check.rpt] {
  if {$violation ni $base_violations} {
    incr new_violations
  }
}
if {$new_violations} {
  utl::error FLW 999 "the routed fix has $new_violations rule violations that the base has not"
}
if {![design_is_routed]} {
  utl::error FLW 989 "the routed fix has unrouted nets"
}

write_db $results/6_1_fill.odb
