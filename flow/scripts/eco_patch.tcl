# ECO of a routed level, up to the global routes of the changed nets

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_base.odb eco_0_base.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)

source $::env(ECO_CHANGES)

# Routing layers as the floorplan set them
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Rule check of the base, against which the routed ECO is checked
drt::check_drc -output_file $::env(REPORTS_DIR)/eco_base_check.rpt

# Where every cell stands before the ECO
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Nets whose pins change, and the cells that the placement must place
set touched {}
set placed {}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc eco_connect {iterm name} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [eco_net $name]
  dict set touched $name 1
}

global_route -start_incremental

# Scan chains
# The element after a flop in its chain: the next SI pin that its QN reaches,
# through buffers and inverters, or where the chain ends at a scan_out port,
# the input of the buffer that drives the port. The repairs of a base closed
# at 935 MHz share one buffer tree between a flop's functional loads and its
# next SI (u_state_loop.forward_q: four levels of rebuffers, the SI on a
# branch of its own), so every branch of the tree is searched, and only that
# one pin is moved.
proc scan_successor {flop} {
  set pending [list [list [[$flop findITerm QN] getNet] "NULL"]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry hop into
    if {$hop eq "NULL" || [dict exists $seen [$hop getName]]} continue
    dict set seen [$hop getName] 1
    if {$into ne "NULL" && [llength [$hop getBTerms]] && [string match scan_out* [[lindex [$hop getBTerms] 0] getName]]} {
      return $into
    }
    foreach load [$hop getITerms] {
      if {![$load isInputSignal]} continue
      if {[[$load getMTerm] getName] eq "SI"} {
        return $load
      }
      if {[regexp {^(BUF|HB|INV|CKINV)} [[[$load getInst] getMaster] getName]]} {
        lappend pending [list [[[$load getInst] findITerm Y] getNet] $load]
      }
    }
  }
  return "NULL"
}

# Removed registers leave their chains: the successor takes the SI net.
foreach name $eco_removed_registers {
  set inst [$block findInst $name]
  set successor [scan_successor $inst]
  if {$successor ne "NULL"} {
    eco_connect $successor [[[$inst findITerm SI] getNet] getName]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  odb::dbInst_destroy $inst
}

# Cells remapped in place
# The patch gives a combinational cell that drove a changed point alone the
# cell of the new logic. It keeps its name and place; the placement moves it
# only where the new cell does not fit.
foreach item $eco_remapped {
  lassign $item name master connections
  set old [$block findInst $name]
  lassign [$old getLocation] x y
  set orient [$old getOrient]
  foreach iterm [$old getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  odb::dbInst_destroy $old
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    eco_connect [$inst findITerm $pin] $net
  }
  dict set placed $name 1
}

# New cells of the patch
foreach item $eco_cells {
  lassign $item name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net} $connections {
    eco_connect [$inst findITerm $pin] $net
  }
  dict set placed $name 1
}

# Rewired points
foreach item $eco_rewires {
  lassign $item inst_name pin net
  if {$inst_name eq "port"} {
    set bterm [$block findBTerm $pin]
    set old [$bterm getNet]
    dict set touched [$old getName] 1
    $bterm disconnect
    $bterm connect [eco_net $net]
    dict set touched $net 1
  } else {
    eco_connect [[$block findInst $inst_name] findITerm $pin] $net
  }
}

# Location of a cell from the placed cells on its nets, with wide nets left out
proc eco_centre {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced]} continue
      lassign [$other getAvgXY] found px py
      if {!$found} continue
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# New registers
# Each scan flop joins the clock leaf of the nearest register of its clock,
# takes that register's scan enable, and follows it in its scan chain.
foreach item $eco_registers {
  lassign $item name master d_net q_net domain
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
    utl::error FLW 970 "new register $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster "SDFHx${size}_ASAP7_75t_${vt}"] $name]
  eco_connect [$inst findITerm D] $d_net
  eco_connect [$inst findITerm QN] $q_net
  lassign [eco_centre $inst] x y
  set nearest "NULL"
  set best 1e18
  foreach member [dict get $eco_domains $domain] {
    set sibling [$block findInst $member]
    lassign [$sibling getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $sibling
    }
  }
  eco_connect [$inst findITerm CLK] [[[$nearest findITerm CLK] getNet] getName]
  eco_connect [$inst findITerm SE] [[[$nearest findITerm SE] getNet] getName]
  set successor [scan_successor $nearest]
  if {$successor eq "NULL"} {
    utl::error FLW 974 "no scan chain runs on from [$nearest getName]"
  }
  eco_connect [$inst findITerm SI] [[$successor getNet] getName]
  eco_connect $successor $q_net
  $inst setLocation $x $y
  dict set placed $name 1
  puts [format "%s on clock net %s and in the chain after %s, %.1f um from it" $name \
    [[[$inst findITerm CLK] getNet] getName] [$nearest getName] [expr {$best / double($dbu)}]]
}

# Dead logic
# Cells whose outputs reach nothing any more go, until none is left. That
# takes the logic that the patch left dead and any earlier idle cell.
set removed {}
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[string match spare_* [$inst getName]]} continue
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} {
        incr used
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          incr used
          break
        }
      }
    }
    if {$outputs > 0 && $used == 0} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
        if {[$iterm isOutputSignal]} {
          lappend nets $net
        }
      }
    }
    dict unset placed [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
      }
    }
  }
}
puts "dead logic: [llength $removed] cells removed"
foreach line $removed {
  puts "  removed $line"
}

# Supply pins of the new cells
global_connect
source [file join [file dirname [info script]] dead_cells.tcl]
check_dead_cells "the logic patch"

# Nets that lost every pin
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched $name
  } elseif {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

write_db $results/eco_1_patch.odb

# Room beside the bank pin faces
# The slice's floorplan blocked every other pair of rows in a strip along
# each pin face of the bank column. Those blockages go. A level without such
# strips keeps its blockages.
set strip_boxes {}
if {[info exists ::env(SLICE_ECO_STRIP)]} {
  set reach [expr {round(($::env(SLICE_ECO_STRIP) + $::env(MACRO_ROWS_HALO_X) + 1.0) * $dbu)}]
  set faces {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    lappend faces [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL" || [$blockage isSoft]} continue
    set box [$blockage getBBox]
    set near 0
    foreach face $faces {
      if {abs([$box xMin] - $face) <= $reach && abs([$box xMax] - $face) <= $reach} {
        set near 1
      }
    }
    if {!$near} continue
    lappend strip_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
puts "placement blockages of the ECO strips removed: [llength $strip_boxes]"

# Start locations: new cells at the centre of the cells that they connect,
# twice, so that cells fed by other new cells follow them
set cells [lmap name [dict keys $placed] { $block findInst $name }]
foreach pass {1 2} {
  foreach inst $cells {
    if {[dict exists $start [$inst getName]]} continue
    set centre [eco_centre $inst]
    if {![llength $centre]} continue
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
}

# Free room for the cells to place
# Where a cell's start location lies on standing cells, the legalizer, with
# every standing cell locked, puts it on the nearest free sites, which on a
# dense top were 175.7 um away from its connections (the release 1.2 base:
# the long wire to it broke the slew limit at 22 pins). Each cell is moved
# first to the nearest run of fill in a row that holds it with a site to
# spare on either side, so that no standing cell moves. The top asks for this
# with ECO_FREE_ROOM = 1; the slice's new cells go to the free strips that
# its floorplan keeps beside the register files, as before.
proc fill_runs {} {
  set block [ord::get_db_block]
  set by_row [dict create]
  foreach fill [$block getInsts] {
    if {[[$fill getMaster] getType] ne "CORE_SPACER"} continue
    set box [$fill getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$fill getOrient]]
  }
  set runs {}
  dict for {y fills} $by_row {
    set run {}
    foreach fill [lsort -integer -index 0 $fills] {
      lassign $fill x_low x_high y_high orient
      if {[llength $run] && [lindex $run 1] == $x_low} {
        lset run 1 $x_high
      } else {
        if {[llength $run]} {
          lappend runs $run
        }
        set run [list $x_low $x_high $y $y_high $orient]
      }
    }
    if {[llength $run]} {
      lappend runs $run
    }
  }
  return $runs
}

# The cells of a list that the base lacks
proc new_cells {cells start} {
  set found {}
  foreach inst $cells {
    if {![dict exists $start [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc place_on_fill {cells} {
  if {![info exists ::env(ECO_FREE_ROOM)] || !$::env(ECO_FREE_ROOM)} {
    return
  }
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set runs [fill_runs]
  set moved 0
  foreach inst $cells {
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [$box xMin]
    set y [$box yMin]
    set best {}
    set best_distance {}
    foreach run $runs {
      lassign $run x_low x_high y_low y_high orient
      if {$y_high - $y_low != $height || $x_high - $x_low < $width + 2 * $site_width} continue
      set left [expr {$x_low + $site_width}]
      set right [expr {$x_high - $site_width - $width}]
      set place_x [expr {min(max($x, $left), $right)}]
      set place_x [expr {$x_low + (($place_x - $x_low) / $site_width) * $site_width}]
      set distance [expr {abs($place_x - $x) + abs($y_low - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best [list $place_x $y_low $orient]
        set best_distance $distance
      }
    }
    if {![llength $best]} {
      utl::error FLW 974 "no run of fill holds [$inst getName]"
    }
    lassign $best place_x place_y orient
    if {$place_x == $x && $place_y == $y} continue
    $inst setOrient $orient
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    puts [format "free room for %s: %.1f um from its start location" [$inst getName] \
      [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
    incr moved
    # The sites that it takes are no longer free for the next cell
    set runs [lmap run $runs {
      lassign $run x_low x_high y_low y_high orient
      if {$y_low != $place_y || $x_high <= $place_x || $x_low >= $place_x + $width} {
        set run
      } else {
        continue
      }
    }]
  }
  puts "cells moved onto free room: $moved of [llength $cells]"
}

# Fill gives way under each cell to place, with a site to spare on either
# side.
proc clear_fill {cells} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set removed 0
  foreach inst $cells {
    if {![$inst isPlaced]} {
      utl::error FLW 971 "new cell [$inst getName] connects to no placed cell"
    }
    set box [$inst getBBox]
    set x_low [expr {[$box xMin] - $site_width}]
    set x_high [expr {[$box xMax] + $site_width}]
    foreach fill [$block getInsts] {
      if {[[$fill getMaster] getType] ne "CORE_SPACER"} continue
      set fill_box [$fill getBBox]
      if {[$fill_box xMax] <= $x_low || [$fill_box xMin] >= $x_high} continue
      if {[$fill_box yMax] <= [$box yMin] || [$fill_box yMin] >= [$box yMax]} continue
      odb::dbInst_destroy $fill
      incr removed
    }
  }
  puts "fill cells removed under the cells to place: $removed"
}

# Cells that the base lacks or holds in another size, fill aside
proc changed_cells {start} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    if {![dict exists $start $name] || [lindex [dict get $start $name] 2] ne [$master getName]} {
      lappend cells $inst
    }
  }
  return $cells
}

place_on_fill [new_cells $cells $start]
clear_fill $cells

# Legal places for the ECO's cells alone
# Every cell that the ECO leaves as it was is locked around the legalization
# and set PLACED again after it, so that only new and changed cells move.
proc lock_unchanged {start} {
  set statuses {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [lindex [dict get $start $name] 2] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend statuses $inst
    }
  }
  return $statuses
}

proc unlock {statuses} {
  foreach inst $statuses {
    $inst setPlacementStatus PLACED
  }
}

set locked [lock_unchanged $start]
detailed_placement
unlock $locked
check_placement -verbose
write_db $results/eco_2_place.odb

# Timing on placement estimates for the new nets
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Legal places for the cells that a repair added or changed
proc place_changed {start} {
  set cells [changed_cells $start]
  place_on_fill [new_cells $cells $start]
  clear_fill $cells
  set locked [lock_unchanged $start]
  detailed_placement
  unlock $locked
  check_placement -verbose
  estimate_parasitics -placement
  return $cells
}

# Slew and load
# A net that the patch maps onto the base can gain many loads. The 112 bank
# selects of the slice share one qualifier, which the base drove with an
# INVx1 to 7 loads. The slice repairs slew and load with buffers within the
# allowance. The top may buffer no existing net and takes the operand
# buffers below instead.
if {$::env(ECO_REPAIR) eq "buffers"} {
  repair_design -verbose
  set cells [place_changed $start]
}

# Operand buffers
# The top adds no repair of its own, but an operand that a weak driver sends
# across the top to an ECO cell can break the slew limit at that driver's
# loads. Such an ECO pin gets a buffer beside the driver, which drives that
# pin alone, so that no existing connection changes. The placement's estimate
# reads the slew of such a wire low: on the release 1.4 top it gave 248 ps
# where the routed wire had 364 ps against the limit of 320. A pin is
# therefore buffered when its net's worst slew on the estimate comes within
# 30 percent of its limit (74% was read on that wire).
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
    utl::error FLW 974 "operand buffers: no slew check read for net $net_name"
  }
  return $ratio
}
if {$::env(ECO_REPAIR) eq "sizing"} {
  set operand_buffers 0
  set operand_span 100
  set operand_strong_buffer BUFx6f_ASAP7_75t_R
  set slew_ceiling [expr {1.0 - $slew_margin_percent / 100.0}]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getFirstOutput] eq "NULL"} continue
      set ratio [worst_slew_ratio [$net getName]]
      puts [format "operand %s of %s: worst slew %.0f%% of its limit on the estimate" [$net getName] \
        [$inst getName]/[[$iterm getMTerm] getName] [expr {100.0 * $ratio}]]
      if {$ratio <= $slew_ceiling} continue
      lassign [[$net getFirstOutput] getAvgXY] found x y
      set name "[$inst getName]_[[$iterm getMTerm] getName]_buffer"
      # A pin far from the driver takes a stronger buffer: on release 1.6's
      # first ECO top a BUFx2 drove 202 um, and the pin read 398 ps of slew
      # against 320 at SS. Buffers along the wire would stand over the
      # slices, whose nearest free room lay 30 to 50 um off the line.
      lassign [$inst getLocation] px py
      set span [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
      set buffer_cell [expr {$span > $operand_span ? $operand_strong_buffer : "BUFx2_ASAP7_75t_R"}]
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
      puts [format "operand buffer on %s for %s: %s, %.0f um from the pin" [$net getName] \
        [$inst getName]/[[$iterm getMTerm] getName] $buffer_cell $span]
      incr operand_buffers
    }
  }
  if {$operand_buffers} {
    set cells [place_changed $start]
  }
}

# Worst slack, in ps, of the paths through the outputs of the ECO's cells
proc eco_worst_slack {cells kind corner} {
  set pins {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  set worst 1e6
  foreach path [find_timing_paths -through $pins -path_delay $kind -corner $corner -group_path_count 1] {
    set worst [expr {min($worst, [$path slack] * 1e12)}]
  }
  return $worst
}

# Repair within the cell allowance
# Setup at the slow corner and hold at the fast one are repaired only where
# the paths through the ECO's cells miss. The base's own paths are left as
# signed off, since placement estimates can show a routed path that met as a
# miss of a few ps. Setup repair only sizes cells. At the slice hold repair
# may add no more buffers than the allowance leaves after the patch; at the
# top the ECO adds no cell for timing.
set eco_setup [eco_worst_slack $cells max slow]
set eco_hold [eco_worst_slack $cells min fast]
puts [format "paths through the ECO's cells: setup %.1f ps, hold %.1f ps" $eco_setup $eco_hold]
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    incr added
  }
}
set allowance [expr {$::env(ECO_MAX_ADDED) - $added}]
puts "cells added by the patch: $added, allowance left: $allowance"
if {$added > $::env(ECO_MAX_ADDED)} {
  utl::error FLW 972 "the patch adds $added cells, over the limit of $::env(ECO_MAX_ADDED)"
}
if {$eco_setup < 0} {
  repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose
}
if {$eco_hold < 0} {
  if {$::env(ECO_REPAIR) eq "sizing" || $allowance <= 0} {
    utl::error FLW 973 "hold through the ECO's cells misses by [format %.1f $eco_hold] ps and the ECO may add\
      no buffer"
  }
  set percent [expr {100.0 * $allowance / [llength [$block getInsts]]}]
  repair_timing -hold -max_buffer_percent $percent -verbose
  clear_fill [changed_cells $start]
}
set locked [lock_unchanged $start]
detailed_placement
unlock $locked
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Refill ahead of detailed routing, as the base flow fills. The former
# strips are filled too, since an ECO cell in a strip row would otherwise
# stand on an n-well that reaches no tap.
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Nets to route again: those whose pins changed, and those of every cell
# that is new, changed or moved
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] x y master
    if {[list {*}[$inst getLocation] [[$inst getMaster] getName]] eq [list $x $y $master]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "nets to route again: [dict size $touched], $destroyed of them had wires"
global_route -end_incremental
write_db $results/eco_3_grt.odb

set out [open $::env(ECO_NETS) w]
puts $out [join [lsort [dict keys $touched]] "\n"]
close $out

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
