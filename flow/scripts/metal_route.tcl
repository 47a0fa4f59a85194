# Routing of a metal fix that changes as few masks as it can, sourced by
# metal_patch.tcl once the fix is wired.
#
# Every net that the fix leaves alone keeps its wire and is held, for the
# time of the route, as special wires of its own, which the routers take as
# obstructions and do not rip up. A new net is routed whole on the allowed
# layers (METAL_ROUTE_BOTTOM to METAL_ROUTE_TOP). A changed net keeps its
# wire: the pieces that touch a pin that left it, or come within twice the
# layer's spacing of it, are cut out, and so are the dead ends that the cut
# leaves on the allowed layers. Its new pins, and any pin that the cut
# parted from its driver, are then joined again. Where the net's wire lies
# on the allowed layers alone, the router joins them to the kept wire
# itself. Otherwise a branch is routed on the allowed layers from the kept
# pin or wire of the driver's group that lies nearest to them, and merged
# into the net's wire. So only the allowed layers change, and, where a cut
# takes a via off a wire above them, that via's cut layer.
#
# Every changed net ends in one piece of metal with all its pins, or the
# script stops.

source [file join [file dirname [info script]] metal_wires.tcl]

set route_bottom $::env(METAL_ROUTE_BOTTOM)
set route_top $::env(METAL_ROUTE_TOP)
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $route_top] getRoutingLevel]

# Classes of the changed nets
set route_whole {}
set edits {}
set route_lines {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {![dict exists $start_pins $name] || $wire eq "NULL"} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend route_whole $name
    lappend route_lines "$name: new, routed whole"
    continue
  }
  if {[catch {wire_segments $wire} segments]} {
    utl::error FLW 960 "metal route: the wire of $name can't be edited: $segments"
  }
  dict set edits $name $segments
}

# Edits: cut, then the pins to join
set branches {}
set inplace {}
set held_owner {}
set index 0
foreach name [dict keys $edits] {
  set net [$block findNet $name]
  set segments [dict get $edits $name]
  set now [pin_keys $net]
  set before [dict get $start_pins $name]
  set lost [lmap key $before {if {$key in $now} continue; set key}]
  set gained [lmap key $now {if {$key in $before} continue; set key}]
  set kept [lmap key $now {if {$key in $gained} continue; set key}]

  # Cut: every segment that touches a pin that left
  # A pin that left is kept clear by twice its layer's spacing, the room of
  # a line end, since the wire near it is of another net now
  set lost_shapes {}
  foreach key $lost {
    foreach shape [pin_shapes $key] {
      lassign $shape layer_name x0 y0 x1 y1
      set margin [expr {2 * [[$tech findLayer $layer_name] getSpacing]}]
      lappend lost_shapes [list $layer_name [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
        [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
  }
  set cut_segments {}
  set remaining {}
  foreach segment $segments {
    if {[llength $lost_shapes] && [shapes_touch [segment_shapes $segment] $lost_shapes]} {
      lappend cut_segments $segment
    } else {
      lappend remaining $segment
    }
  }

  set driver [driver_key $net]
  if {$driver eq "" || $driver ni $kept} {
    utl::error FLW 961 "metal route: $name has no kept driver"
  }

  # Dead ends, from the cut outwards: a segment that the route may change
  # goes if the kept pins stay joined as they were without it; a patch goes
  # once it touches nothing that stays. Items 0 to count-1 are the remaining
  # segments, then the kept pins.
  set items [lmap segment $remaining {segment_shapes $segment}]
  set count [llength $items]
  foreach key $kept {
    lappend items [pin_shapes $key]
  }
  set total [llength $items]
  set adjacent {}
  for {set i 0} {$i < $total} {incr i} {
    dict set adjacent $i {}
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $total} {incr j} {
      if {[shapes_touch [lindex $items $i] [lindex $items $j]]} {
        dict lappend adjacent $i $j
        dict lappend adjacent $j $i
      }
    }
  }
  set base_partition [pin_partition $adjacent $count $total {}]
  set cut_shapes {}
  foreach segment $cut_segments {
    lappend cut_shapes {*}[segment_shapes $segment]
  }
  set frontier {}
  for {set i 0} {$i < $count} {incr i} {
    if {[llength $cut_shapes] && [shapes_touch [lindex $items $i] $cut_shapes]} {
      lappend frontier $i
    }
  }
  set pruned {}
  set tried {}
  while {[llength $frontier]} {
    set i [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set segment [lindex $remaining $i]
    if {[dict exists $tried $i] || [dict exists $pruned $i] || [is_patch $segment]
        || ![segment_low $segment $top_level]} continue
    dict set tried $i 1
    set trial $pruned
    dict set trial $i 1
    if {[pin_partition $adjacent $count $total $trial] ne $base_partition} continue
    set pruned $trial
    foreach next [dict get $adjacent $i] {
      if {$next < $count && ![dict exists $pruned $next]} {
        lappend frontier $next
        dict unset tried $next
      }
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    if {[dict exists $pruned $i] || ![is_patch [lindex $remaining $i]]} continue
    set live 0
    foreach next [dict get $adjacent $i] {
      if {$next < $count && ![dict exists $pruned $next] && ![is_patch [lindex $remaining $next]]} {
        incr live
      }
    }
    if {!$live} {
      dict set pruned $i 1
    }
  }
  set dead [dict size $pruned]
  set left {}
  for {set i 0} {$i < $count} {incr i} {
    if {[dict exists $pruned $i]} {
      lappend cut_segments [lindex $remaining $i]
    } else {
      lappend left [lindex $remaining $i]
    }
  }
  set remaining $left

  # Groups after the cut: pins that the cut parted from the driver's group
  # are joined again
  lassign [wire_groups $remaining $kept $driver] group_of main_group group_pins
  set parted {}
  for {set g 0} {$g < [llength $group_pins]} {incr g} {
    if {$g != $main_group} {
      lappend parted {*}[lindex $group_pins $g]
    }
  }
  set count [llength $remaining]

  # Wire that no pin reaches any more goes too
  set keep_segments {}
  set keep_groups {}
  set floating 0
  for {set i 0} {$i < $count} {incr i} {
    set g [dict get $group_of $i]
    if {![llength [lindex $group_pins $g]]} {
      lappend cut_segments [lindex $remaining $i]
      incr floating
      continue
    }
    lappend keep_segments [lindex $remaining $i]
    lappend keep_groups $g
  }
  set join [concat $gained $parted]
  set line [format "%s: edited, %d of %d segments cut at %d pins that left (%d dead ends, %d with no pin left),\
    %d pins to join (%d new, %d parted)" $name [llength $cut_segments] [llength $segments] [llength $lost] \
    $dead $floating [llength $join] [llength $gained] [llength $parted]]

  # The branch starts at the kept pin of the driver's group nearest to the
  # pins to join. The kept wire on that pin, and the groups of the parted
  # pins, belong to the branch while it is routed, so that no shape of
  # another net covers its pins.
  set owners [lrepeat [llength $keep_segments] $name]
  if {[llength $join] && [segments_level $segments] <= $top_level} {
    # Wire on the allowed layers alone: the router joins the pins to the kept
    # wire itself, and may reroute any of it there
    dict set held_owner $name [list $keep_segments $owners $cut_segments]
    odb::dbWire_destroy [$net getWire]
    set wire [odb::dbWire_create $net]
    encode_segments $wire $keep_segments
    dict set inplace $name 1
    append line ", joined by the router on the kept wire"
    lappend route_lines $line
    continue
  }
  if {[llength $join]} {
    set cx 0.0
    set cy 0.0
    foreach key $join {
      lassign [pin_centre $key] x y
      set cx [expr {$cx + $x / [llength $join]}]
      set cy [expr {$cy + $y / [llength $join]}]
    }
    set anchor ""
    set best 1e18
    foreach key [lindex $group_pins $main_group] {
      if {![string match port/* $key] && [[[[pin_object $key] getInst] getMaster] isBlock]} continue
      lassign [pin_centre $key] x y
      set span [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$span < $best} {
        set best $span
        set anchor $key
      }
    }
    # A wire of the driver's group on the allowed layers may be nearer: the
    # branch then ends on it, through a pin of its own for the time of the
    # route
    set anchor_wire -1
    set bottom_level [[$tech findLayer $route_bottom] getRoutingLevel]
    for {set i 0} {$i < [llength $keep_segments]} {incr i} {
      if {[lindex $keep_groups $i] != $main_group} continue
      set segment [lindex $keep_segments $i]
      set ops [lindex $segment 1]
      if {[llength $ops] != 2 || [lindex $ops 0 0] ne "P" || [lindex $ops 1 0] ne "P"} continue
      set level [[$tech findLayer [lindex $segment 0]] getRoutingLevel]
      if {$level < $bottom_level || $level > $top_level} continue
      lassign [lindex [segment_shapes $segment] 0] - x0 y0 x1 y1
      set dx [expr {$cx < $x0 ? $x0 - $cx : ($cx > $x1 ? $cx - $x1 : 0)}]
      set dy [expr {$cy < $y0 ? $y0 - $cy : ($cy > $y1 ? $cy - $y1 : 0)}]
      if {$dx + $dy < $best} {
        set best [expr {$dx + $dy}]
        set anchor_wire $i
      }
    }
    if {$anchor eq "" && $anchor_wire < 0} {
      utl::error FLW 962 "metal route: $name has no kept pin or wire to join its new pins to"
    }
    set branch_name "metal_branch_$index"
    set branch [odb::dbNet_create $block $branch_name]
    if {$anchor_wire >= 0} {
      set anchor_segment [lindex $keep_segments $anchor_wire]
      set anchor_shapes [segment_shapes $anchor_segment]
      lassign [lindex $anchor_shapes 0] layer_name x0 y0 x1 y1
      # The branch's pin is a square of the wire's width on the wire's end
      # nearest the pins to join. The branch then ends on a point of the kept
      # wire, where the two join; one that ended inside the wire's length
      # overlapped it without a junction, and extraction left it open.
      set half [expr {min($x1 - $x0, $y1 - $y0) / 2}]
      set end ""
      set end_span 1e18
      foreach point [lindex $anchor_segment 1] {
        lassign $point - px py
        set span [expr {abs($px - $cx) + abs($py - $cy)}]
        if {$span < $end_span} {
          set end_span $span
          set end [list $px $py]
        }
      }
      lassign $end px py
      set bterm [odb::dbBTerm_create $branch "metal_anchor_$index"]
      $bterm setIoType INOUT
      $bterm setSigType SIGNAL
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer $layer_name] [expr {$px - $half}] [expr {$py - $half}] \
        [expr {$px + $half}] [expr {$py + $half}]
      $bpin setPlacementStatus FIRM
      set anchor "wire [lindex $anchor_segment 0] [lrange [lindex $anchor_shapes 0] 1 end] at its end $px $py"
      set anchor_pin "port/metal_anchor_$index"
    } else {
      set anchor_shapes [pin_shapes $anchor]
      set anchor_pin $anchor
      move_pin $anchor $branch
    }
    incr index
    foreach key $join {
      move_pin $key $branch
    }
    for {set i 0} {$i < [llength $keep_segments]} {incr i} {
      if {[lindex $keep_groups $i] != $main_group
          || [shapes_touch [segment_shapes [lindex $keep_segments $i]] $anchor_shapes]} {
        lset owners $i $branch_name
      }
    }
    # At a pin anchor the kept wire, up to the next via for a pin, is left
    # out of the hold, so that the router finds the access that the wire
    # had. An anchor wire stays held as the branch's own, since other new
    # nets were routed over it where it was left out, but the vias at its
    # ends are left out: held, they hemmed in the branch's pin.
    set hole {}
    if {$anchor_wire >= 0} {
      for {set i 0} {$i < [llength $keep_segments]} {incr i} {
        if {$i != $anchor_wire && [shapes_touch [segment_shapes [lindex $keep_segments $i]] $anchor_shapes]} {
          lappend hole $i
        }
      }
    } else {
      set near {}
      for {set i 0} {$i < [llength $keep_segments]} {incr i} {
        if {[shapes_touch [segment_shapes [lindex $keep_segments $i]] $anchor_shapes]} {
          lappend hole $i
          lappend near {*}[segment_shapes [lindex $keep_segments $i]]
        }
      }
      for {set i 0} {$i < [llength $keep_segments]} {incr i} {
        if {$i in $hole} continue
        set segment [lindex $keep_segments $i]
        if {[segments_level [list $segment]] <= $top_level && [shapes_touch [segment_shapes $segment] $near]} {
          lappend hole $i
        }
      }
    }
    foreach i $hole {
      lset owners $i ""
    }
    dict set branches $name [list $branch_name $anchor_pin $join $anchor]
    append line [format ", branch %s from %s, %.1f um from the pins' centre" $branch_name $anchor \
      [expr {$best / double($dbu)}]]
  }
  dict set held_owner $name [list $keep_segments $owners $cut_segments]
  odb::dbWire_destroy [$net getWire]
  lappend route_lines $line
}

# Hold every other routed net as special wires of its own
set shape [odb::dbShape]
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $inplace $name]} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set count 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  if {$count == 0} {
    utl::error FLW 963 "metal route: the wire of $name gave no shapes to hold"
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $swire]
}

# The edited nets' kept wire, held under its owner for the route
set held_swires {}
set held_special {}
foreach name [dict keys $held_owner] {
  if {[dict exists $inplace $name]} continue
  lassign [dict get $held_owner $name] segments owners
  set swires {}
  foreach segment $segments owner $owners {
    if {$owner eq ""} continue
    set owner_net [$block findNet $owner]
    if {![dict exists $swires $owner]} {
      dict set swires $owner [odb::dbSWire_create $owner_net ROUTED]
    }
    set swire [dict get $swires $owner]
    foreach piece [segment_pieces $segment] {
      if {[lindex $piece 0] eq "via"} {
        lassign $piece - via_name x y
        odb::dbSBox_create $swire [$tech findVia $via_name] $x $y NONE
      } else {
        lassign $piece - layer_name x0 y0 x1 y1
        odb::dbSBox_create $swire [$tech findLayer $layer_name] $x0 $y0 $x1 $y1 NONE
      }
    }
  }
  lappend held_swires {*}[dict values $swires]
  # The edited net waits, special, with no pins to route; its branch is routed
  set net [$block findNet $name]
  $net setSpecial
  lappend held_special $net
}
puts "metal route: [llength $held] nets held, [llength $route_whole] routed whole, [dict size $edits] edited,\
  [dict size $branches] branches, on $route_bottom-$route_top"
foreach line $route_lines {
  puts "metal route: $line"
}

set_routing_layers -signal $route_bottom-$route_top
global_route -verbose -congestion_report_file $reports/metal_route_congestion.rpt
detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
  -output_drc $reports/metal_route_drc.rpt -verbose 1

# Release: held wires back, edited nets rebuilt from their kept wire and
# their branch's
foreach entry $held {
  lassign $entry net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}
foreach swire $held_swires {
  odb::dbSWire_destroy $swire
}
foreach net $held_special {
  $net clearSpecial
}
foreach name [dict keys $held_owner] {
  if {[dict exists $inplace $name]} continue
  set net [$block findNet $name]
  lassign [dict get $held_owner $name] segments
  set wire [odb::dbWire_create $net]
  encode_segments $wire $segments
  if {[dict exists $branches $name]} {
    lassign [dict get $branches $name] branch_name anchor join anchor_text
    set branch [$block findNet $branch_name]
    set branch_wire [$branch getWire]
    if {$branch_wire eq "NULL"} {
      utl::error FLW 964 "metal route: the branch $branch_name of $name was not routed"
    }
    # A kept via whose cut the branch's own via overlaps gives way to it
    set branch_cuts {}
    foreach segment [wire_segments $branch_wire] {
      foreach shape [segment_shapes $segment] {
        if {[[$tech findLayer [lindex $shape 0]] getType] eq "CUT"} {
          lappend branch_cuts $shape
        }
      }
    }
    set merged {}
    set dropped 0
    foreach segment $segments {
      set ops [lindex $segment 1]
      if {[llength $ops] == 2 && [lindex $ops 1 0] eq "V"} {
        set cuts [lmap shape [segment_shapes $segment] {
          if {[[$tech findLayer [lindex $shape 0]] getType] ne "CUT"} continue
          set shape
        }]
        if {[shapes_touch $cuts $branch_cuts]} {
          incr dropped
          continue
        }
      }
      lappend merged $segment
    }
    if {$dropped} {
      odb::dbWire_destroy $wire
      set wire [odb::dbWire_create $net]
      encode_segments $wire $merged
      lappend route_lines "$name: $dropped kept vias give way to the branch's at $anchor"
    }
    $wire append $branch_wire
    if {[string match port/metal_anchor_* $anchor]} {
      odb::dbBTerm_destroy [$block findBTerm [string range $anchor 5 end]]
    } else {
      move_pin $anchor $net
    }
    foreach key $join {
      move_pin $key $net
    }
    odb::dbNet_destroy $branch
  }
}
foreach name $route_whole {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    utl::error FLW 965 "metal route: the changed net $name was not routed"
  }
}

# Every changed net in one piece of metal with all its pins
set open_nets {}
foreach name [lsort [concat [dict keys $held_owner] $route_whole]] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set pieces [net_pieces $net]
  if {[llength $pieces] != 1} {
    lappend open_nets "$name in [llength $pieces] pieces: [join $pieces {, }]"
  }
}
foreach line $open_nets {
  puts "metal route: open: $line"
}
if {[llength $open_nets]} {
  utl::error FLW 966 "metal route: [llength $open_nets] changed nets are open"
}
set handle [open $reports/metal_route.txt w]
foreach line $route_lines {
  puts $handle $line
}
close $handle
