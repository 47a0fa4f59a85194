# Wires as the router writes them, for a metal fix: their pieces and
# shapes, pins' shapes, connected groups of shapes, and a wire's encoding
# from its pieces. Sourced by metal_route.tcl.

# Pins of a net, by key: instance/pin or port/name
proc pin_keys {net} {
  set keys {}
  foreach iterm [$net getITerms] {
    lappend keys "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend keys "port/[$bterm getName]"
  }
  return [lsort $keys]
}

proc pin_object {key} {
  set block [ord::get_db_block]
  if {[string match port/* $key]} {
    return [$block findBTerm [string range $key 5 end]]
  }
  set cut [string last / $key]
  return [[$block findInst [string range $key 0 [expr {$cut - 1}]]] findITerm [string range $key [expr {$cut + 1}] end]]
}

# Metal shapes of a pin: {layer xmin ymin xmax ymax}
proc pin_shapes {key} {
  set object [pin_object $key]
  set shapes {}
  if {[string match port/* $key]} {
    foreach bpin [$object getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  } else {
    foreach geometry [$object getGeometries] {
      lassign $geometry layer rect
      if {[$layer getType] ne "ROUTING"} continue
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}

proc pin_centre {key} {
  set xs 0
  set ys 0
  set shapes [pin_shapes $key]
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set xs [expr {$xs + ($x0 + $x1) / 2.0}]
    set ys [expr {$ys + ($y0 + $y1) / 2.0}]
  }
  return [list [expr {$xs / [llength $shapes]}] [expr {$ys / [llength $shapes]}]]
}

# A wire as segments, each {layer ops}, ops {P x y ext} {V via} {R x0 y0 x1 y1}.
# The router writes each piece as a path of its own; a wire with junctions,
# shorts, virtual wires or rules is not edited.
proc wire_segments {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set current {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH} {
      if {[llength $current]} {
        lappend segments $current
      }
      if {[$decoder getWireType] ne "ROUTED"} {
        return -code error "wire type [$decoder getWireType]"
      }
      set current [list [[$decoder getLayer] getName] {}]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
      lset current 1 end+1 [list P $x $y -1]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y ext
      lset current 1 end+1 [list P $x $y $ext]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lset current 1 end+1 [list V [[$decoder getTechVia] getName]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lset current 1 end+1 [list R {*}[$decoder getRect]]
    } else {
      return -code error "wire opcode $op"
    }
  }
  if {[llength $current]} {
    lappend segments $current
  }
  return $segments
}

# Pieces of a segment: {rect layer xmin ymin xmax ymax} for wires and
# rectangles, {via name x y} for vias
proc segment_pieces {segment} {
  set tech [ord::get_db_tech]
  lassign $segment layer ops
  set pieces {}
  set last {}
  foreach op $ops {
    switch [lindex $op 0] {
      P {
        lassign $op - x y ext
        set width [[$tech findLayer $layer] getWidth]
        set half [expr {$width / 2}]
        if {$ext < 0} {
          set ext $half
        }
        if {[llength $last]} {
          lassign $last lx ly
          if {$lx == $x} {
            lappend pieces [list rect $layer [expr {$x - $half}] [expr {min($y, $ly) - $ext}] \
              [expr {$x + $half}] [expr {max($y, $ly) + $ext}]]
          } elseif {$ly == $y} {
            lappend pieces [list rect $layer [expr {min($x, $lx) - $ext}] [expr {$y - $half}] \
              [expr {max($x, $lx) + $ext}] [expr {$y + $half}]]
          } else {
            return -code error "diagonal wire"
          }
        }
        set last [list $x $y]
      }
      V {
        set via [$tech findVia [lindex $op 1]]
        if {$via eq "NULL"} {
          return -code error "via [lindex $op 1] is not a technology via"
        }
        lappend pieces [list via [lindex $op 1] {*}$last]
        if {[[$via getBottomLayer] getName] eq $layer} {
          set layer [[$via getTopLayer] getName]
        } else {
          set layer [[$via getBottomLayer] getName]
        }
      }
      R {
        lassign $op - x0 y0 x1 y1
        lassign $last x y
        lappend pieces [list rect $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
    }
  }
  return $pieces
}

# Shapes of a segment: {layer xmin ymin xmax ymax}, via cuts included
proc segment_shapes {segment} {
  set tech [ord::get_db_tech]
  set shapes {}
  foreach piece [segment_pieces $segment] {
    if {[lindex $piece 0] eq "rect"} {
      lappend shapes [lrange $piece 1 end]
      continue
    }
    lassign $piece - name x y
    foreach box [[$tech findVia $name] getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $shapes
}

proc shapes_touch {a b} {
  foreach sa $a {
    lassign $sa la ax0 ay0 ax1 ay1
    foreach sb $b {
      lassign $sb lb bx0 by0 bx1 by1
      if {$la eq $lb && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
        return 1
      }
    }
  }
  return 0
}

proc segments_level {segments} {
  set tech [ord::get_db_tech]
  set level 0
  foreach segment $segments {
    foreach shape [segment_shapes $segment] {
      set found [$tech findLayer [lindex $shape 0]]
      if {[$found getType] eq "ROUTING"} {
        set level [expr {max($level, [$found getRoutingLevel])}]
      }
    }
  }
  return $level
}

# Connected groups of items, each item a list of shapes: lists of indices
proc find_root {name i} {
  upvar 1 $name parent
  while {$parent($i) != $i} {
    set parent($i) $parent($parent($i))
    set i $parent($i)
  }
  return $i
}

proc shape_groups {items} {
  set count [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[shapes_touch [lindex $items $i] [lindex $items $j]]} {
        set ri [find_root parent $i]
        set rj [find_root parent $j]
        if {$ri != $rj} {
          set parent($ri) $rj
        }
      }
    }
  }
  set groups {}
  for {set i 0} {$i < $count} {incr i} {
    dict lappend groups [find_root parent $i] $i
  }
  return [dict values $groups]
}

# Pins joined by metal, with the removed items left out: a sorted list of
# groups of pin items (items from count on are pins)
proc pin_partition {adjacent count total removed} {
  set seen {}
  set partition {}
  for {set start $count} {$start < $total} {incr start} {
    if {[dict exists $seen $start]} continue
    set group {}
    set queue [list $start]
    dict set seen $start 1
    while {[llength $queue]} {
      set item [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$item >= $count} {
        lappend group $item
      }
      foreach next [dict get $adjacent $item] {
        if {[dict exists $seen $next] || [dict exists $removed $next]} continue
        dict set seen $next 1
        lappend queue $next
      }
    }
    lappend partition [lsort -integer $group]
  }
  return [lsort $partition]
}

# A patch: a rectangle that the router adds to a wire for its area
proc is_patch {segment} {
  set ops [lindex $segment 1]
  return [expr {[llength $ops] == 2 && [lindex $ops 1 0] eq "R"}]
}

# Whether the route may change a segment: all its metal on the allowed
# layers, or a via alone whose lower layer is (its cut goes with a dead end,
# and the wire above ends where it stood)
proc segment_low {segment top_level} {
  set tech [ord::get_db_tech]
  set ops [lindex $segment 1]
  if {[llength $ops] == 2 && [lindex $ops 1 0] eq "V"} {
    set via [$tech findVia [lindex $ops 1 1]]
    set level [expr {min([[$via getBottomLayer] getRoutingLevel], [[$via getTopLayer] getRoutingLevel])}]
  } else {
    set level [segments_level [list $segment]]
  }
  return [expr {$level <= $top_level}]
}

# Groups of a net's kept wire and pins: group_of (item -> group), the
# driver's group and each group's pins
proc wire_groups {remaining kept driver} {
  set items [lmap segment $remaining {segment_shapes $segment}]
  set count [llength $items]
  foreach key $kept {
    lappend items [pin_shapes $key]
  }
  set driver_item [expr {$count + [lsearch -exact $kept $driver]}]
  set group_of {}
  set main_group -1
  set group_pins {}
  set index 0
  foreach group [shape_groups $items] {
    foreach item $group {
      dict set group_of $item $index
    }
    if {$driver_item in $group} {
      set main_group $index
    }
    lappend group_pins [lmap item $group {if {$item < $count} continue; lindex $kept [expr {$item - $count}]}]
    incr index
  }
  return [list $group_of $main_group $group_pins]
}

proc encode_segments {wire segments} {
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach segment $segments {
    lassign $segment layer ops
    $encoder newPath [$tech findLayer $layer] ROUTED
    foreach op $ops {
      switch [lindex $op 0] {
        P {
          lassign $op - x y ext
          if {$ext < 0} {
            $encoder addPoint $x $y
          } else {
            $encoder addPoint $x $y $ext
          }
        }
        V {
          $encoder addTechVia [$tech findVia [lindex $op 1]]
        }
        R {
          $encoder addRect {*}[lrange $op 1 end]
        }
      }
    }
  }
  $encoder end
}

proc move_pin {key net} {
  set object [pin_object $key]
  set inst_held 0
  if {![string match port/* $key]} {
    set inst [$object getInst]
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set old [$object getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $object disconnect
    $old setDoNotTouch $old_held
  }
  $object connect $net
  $net setDoNotTouch $held
  if {$inst_held} {
    $inst setDoNotTouch 1
  }
}

proc driver_key {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "port/[$bterm getName]"
    }
  }
  return ""
}

# Pieces of metal of a net with its pins: a piece of wire that reaches no
# pin counts as a piece too
proc net_pieces {net} {
  set wire [$net getWire]
  set segments [expr {$wire eq "NULL" ? {} : [wire_segments $wire]}]
  set items [lmap segment $segments {segment_shapes $segment}]
  set count [llength $items]
  set keys [pin_keys $net]
  foreach key $keys {
    lappend items [pin_shapes $key]
  }
  set pieces {}
  foreach group [shape_groups $items] {
    set pins [lmap item $group {if {$item < $count} continue; lindex $keys [expr {$item - $count}]}]
    lappend pieces [expr {[llength $pins] ? [lindex $pins 0] : "wire alone"}]
  }
  return $pieces
}
