# Spare cells for metal-only fixes. Clusters are placed after the macros, taps
# and pins and before global placement, as fixed cells named spare_*. Their
# regions come from the floorplan's objects: macro faces, pin faces and the
# bands between the slices at the top. Every gate input and every flop's D is
# tied through the cluster's own tie cells and no functional output is
# connected. Spare flops sit on their region's clock net; in a slice the tree
# builder hangs them on the nearest leaf, and at the top they join the leaf of
# the nearest register after the tree is built (top_cts.tcl). The scan
# stitch chains them like every other flop.

# The flow sources this file inside a procedure
global dbu occupied tie_high tie_low flop_master tied_high scan_en

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Cluster contents
set tie_high TIEHIx1_ASAP7_75t_R
set tie_low TIELOx1_ASAP7_75t_R
set flop_master $::env(SPARE_FLOP)
set gates $::env(SPARE_GATES)
set tied_high $::env(SPARE_TIED_HIGH)

# Clock nets by name in the SDC: a port, or the output pin of a clock gate
proc clock_net {source} {
  set block [ord::get_db_block]
  if {[regexp {^(.+)/(\w+)$} $source -> inst_name pin]} {
    set net [[[$block findInst $inst_name] findITerm $pin] getNet]
  } else {
    set net [[$block findBTerm $source] getNet]
  }
  if {$net eq "NULL"} {
    utl::error FLW 960 "spare cells: clock source $source has no net"
  }
  return $net
}

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 961 "spare cells: no scan_en net"
}

# Occupied boxes: everything placed so far, placement blockages, and the
# halo around each macro
set occupied {}
set halo [dbu 1.0]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  lappend occupied [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {x0 y0 x1 y1} {
  foreach box $::occupied {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# Cells of a cluster go into one row, abutted. The row nearest the target
# that has room wins, and within it the free span nearest the target.
proc place_row {insts x y} {
  set block [ord::get_db_block]
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set row_y [$box yMin]
    set height [$box dy]
    set distance_y [expr {abs($row_y + $height / 2 - $y)}]
    if {[llength $best] && $distance_y > [lindex $best 0]} continue
    set first [$box xMin]
    set last [expr {[$box xMax] - $width}]
    if {$last < $first} continue
    set start [expr {$first + (max(min($x - $width / 2, $last), $first) - $first) / $site * $site}]
    for {set step 0} {$step < 400} {incr step} {
      set found ""
      foreach sign {1 -1} {
        set left [expr {$start + $sign * $step * $site}]
        if {$left < $first || $left > $last} continue
        if {![overlaps $left $row_y [expr {$left + $width}] [expr {$row_y + $height}]]} {
          set found $left
          break
        }
      }
      if {$found ne ""} {
        set cost [expr {$distance_y + abs($found + $width / 2 - $x)}]
        if {![llength $best] || $cost < [lindex $best 1]} {
          set best [list $distance_y $cost $found $row_y $height [$row getOrient]]
        }
        break
      }
    }
  }
  if {![llength $best]} {
    utl::error FLW 962 "spare cells: no row has room near ([um $x], [um $y])"
  }
  lassign $best distance_y cost left row_y height orient
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    set left [expr {$left + [[$inst getMaster] getWidth]}]
  }
  lappend ::occupied [list [lindex $best 2] $row_y $left [expr {$row_y + $height}]]
}

proc new_inst {master name} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 963 "spare cells: no cell $master"
  }
  return [odb::dbInst_create [ord::get_db_block] $cell $name]
}

# One cluster: tie pair, gates and flops, each flop on the clock of its list
# entry
proc cluster {name x y clocks gates} {
  set block [ord::get_db_block]
  set high [new_inst $::tie_high "${name}_tiehi"]
  set low [new_inst $::tie_low "${name}_tielo"]
  set high_net [odb::dbNet_create $block "${name}_high"]
  set low_net [odb::dbNet_create $block "${name}_low"]
  [$high findITerm H] connect $high_net
  [$low findITerm L] connect $low_net
  set insts [list $high $low]

  set count [dict create]
  foreach master $gates {
    regexp {^([A-Z]+\d*)} $master -> kind
    set index [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
    dict set count $kind [expr {$index + 1}]
    set inst [new_inst $master "${name}_[string tolower $kind]_$index"]
    set tie [expr {[lsearch -exact $::tied_high $kind] >= 0 ? $high_net : $low_net}]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        [$inst findITerm [$mterm getName]] connect $tie
      }
    }
    $inst setDoNotTouch 1
    lappend insts $inst
  }

  set index 0
  foreach clock $clocks {
    set inst [new_inst $::flop_master "${name}_flop_$index"]
    set qn [odb::dbNet_create $block "${name}_flop_${index}_qn"]
    [$inst findITerm CLK] connect [clock_net $clock]
    [$inst findITerm D] connect $low_net
    [$inst findITerm SE] connect $::scan_en
    [$inst findITerm QN] connect $qn
    [$inst findITerm SI] connect $qn
    lappend insts $inst
    incr index
  }

  foreach inst [list $high $low] {
    $inst setDoNotTouch 1
  }
  foreach net [list $high_net $low_net] {
    $net setDoNotTouch 1
  }
  place_row $insts $x $y
  lassign [$high getLocation] left bottom
  puts [format "spare cluster %s at (%.2f, %.2f): %d gates, %d flops on %s" $name \
    [um $left] [um $bottom] [llength $gates] [llength $clocks] [join $clocks {, }]]
}

proc pins_box {pattern} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![info exists xs]} {
    utl::error FLW 964 "spare cells: no pin matches $pattern"
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc macros {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    utl::error FLW 965 "spare cells: no macro $master"
  }
  return $found
}

# Mean x of a macro's signal pins against its centre gives the face they are on
proc pin_face {inst} {
  set box [$inst getBBox]
  set sum 0
  set count 0
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    incr sum [expr {([$pin xMin] + [$pin xMax]) / 2}]
    lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
    incr count
  }
  set mean_x [expr {$sum / $count}]
  set mean_y [expr {[tcl::mathop::+ {*}$ys] / $count}]
  set side [expr {$mean_x < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}]
  return [list $side $mean_y]
}

set gap [dbu $::env(SPARE_MACRO_GAP)]
set clusters 0

switch $::env(DESIGN_NAME) {
  cre_slice {
    # State loop: one cluster beside each bank's pin face, beyond the halo
    # and the ECO room strip
    set strip [dbu [expr {$::env(SLICE_ECO_STRIP) + $::env(SPARE_MACRO_HALO)}]]
    foreach bank [macros fakeregfile_128x64] {
      lassign [pin_face $bank] side mean_y
      set box [$bank getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$side eq "west"} {
        set x [expr {[$box xMin] - $strip - $gap}]
      } else {
        set x [expr {[$box xMax] + $strip + $gap}]
      }
      set name [string map {u_bank_ spare_state_ .u_mem ""} [$bank getName]]
      cluster $name $x $y $::env(SPARE_CLOCKS) $gates
      incr clusters
    }

    # Log control: facing the log RAM's pins
    foreach ram [macros fakeram_256x64] {
      lassign [pin_face $ram] side mean_y
      set box [$ram getBBox]
      set x [expr {$side eq "west" ? [$box xMin] - $gap : [$box xMax] + $gap}]
      cluster spare_log $x $mean_y $::env(SPARE_CLOCKS) $gates
      incr clusters
    }

    # Bin queue and tile control: inside the south pin face of their ports
    set reach [dbu $::env(SPARE_PIN_REACH)]
    lassign [pins_box bin_t*] x0 y0 x1 y1
    cluster spare_bins [expr {($x0 + $x1) / 2 + $reach / 2}] [expr {[$core yMin] + $reach}] $::env(SPARE_CLOCKS) $gates
    lassign [pins_box tile_*] x0 y0 x1 y1
    cluster spare_tiles [expr {($x0 + $x1) / 2 + 2 * $reach}] [expr {[$core yMin] + 2 * $reach}] $::env(SPARE_CLOCKS) $gates
    incr clusters 2
  }

  cre_top {
    set slices [macros cre_slice]
    set south [tcl::mathfunc::min {*}[lmap inst $slices { [$inst getBBox] yMin }]]
    set north [tcl::mathfunc::max {*}[lmap inst $slices { [$inst getBBox] yMax }]]
    set west [tcl::mathfunc::min {*}[lmap inst $slices { [$inst getBBox] xMin }]]

    # Register slave: a grid east of the AXI4-Lite pin face, with flops of
    # both clocks, since the slave holds registers of both
    lassign [pins_box s_axil_*] x0 y0 x1 y1
    set pitch [dbu $::env(SPARE_WEST_PITCH)]
    set middle [expr {($y0 + $y1) / 2}]
    set west_clocks $::env(SPARE_WEST_CLOCKS)
    for {set column 0} {$column < $::env(SPARE_WEST_COLUMNS)} {incr column} {
      foreach row {0 1} {
        set x [expr {[$core xMin] + $pitch / 2 + $column * $pitch}]
        set y [expr {round($middle + ($row ? 1 : -1) * ($south - [$core yMin]) / 4)}]
        cluster spare_west_${column}_$row $x $y $west_clocks $::env(SPARE_WEST_GATES)
        incr clusters
      }
    }

    # Dispatcher and init engine in the south band, reduction and log merge
    # in the north band: clusters spread evenly along each band, east of the
    # register slave's grid
    set start [expr {[$core xMin] + $::env(SPARE_WEST_COLUMNS) * $pitch}]
    set span [expr {[$core xMax] - $start}]
    set count $::env(SPARE_BAND_CLUSTERS)
    for {set index 0} {$index < $count} {incr index} {
      set x [expr {round($start + ($index + 0.5) * $span / $count)}]
      cluster spare_south_$index $x [expr {([$core yMin] + $south) / 2}] $::env(SPARE_CLOCKS) $gates
      cluster spare_north_$index $x [expr {($north + [$core yMax]) / 2}] $::env(SPARE_CLOCKS) $gates
      incr clusters 2
    }
  }

  default {
    utl::error FLW 966 "spare cells: no regions for $::env(DESIGN_NAME)"
  }
}

global_connect

set area 0.0
set cells 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set area [expr {$area + [um [$box dx]] * [um [$box dy]]}]
  incr cells
}
puts [format "spare cells: %d clusters, %d cells, %.3f um2" $clusters $cells $area]
