# Spare cells of a placed or routed level, held against the flow's settings

set failures 0
proc item {ok text} {
  global failures
  set text [string trimright $text]
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc listed {items} {
  if {![llength $items]} {
    return ""
  }
  return " [lrange $items 0 9][expr {[llength $items] > 10 ? " ..." : ""}]"
}

# Settings
set required {CHECK_ODB DESIGN_NAME SPARE_FLOP SPARE_GATES SPARE_CLOCKS SPARE_TIED_HIGH}
if {[info exists ::env(DESIGN_NAME)] && $::env(DESIGN_NAME) eq "cre_top"} {
  lappend required SPARE_WEST_GATES SPARE_WEST_CLOCKS SPARE_WEST_COLUMNS SPARE_BAND_CLUSTERS
}
set missing_settings [lmap name $required { if {[info exists ::env($name)]} continue; set name }]
if {[llength $missing_settings]} {
  puts "FAIL settings not set: $missing_settings"
  exit 1
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tie_masters {TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R}

# Expected clusters and their gates and flop clocks, found as the placement
# script finds them
set clusters {}
switch $::env(DESIGN_NAME) {
  cre_slice {
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {$master eq "fakeregfile_128x64"} {
        set name [string map {u_bank_ spare_state_ .u_mem ""} [$inst getName]]
      } elseif {$master eq "fakeram_256x64"} {
        set name spare_log
      } else {
        continue
      }
      dict set clusters $name [list $::env(SPARE_GATES) $::env(SPARE_CLOCKS)]
    }
    foreach name {spare_bins spare_tiles} {
      dict set clusters $name [list $::env(SPARE_GATES) $::env(SPARE_CLOCKS)]
    }
  }
  cre_top {
    for {set column 0} {$column < $::env(SPARE_WEST_COLUMNS)} {incr column} {
      foreach row {0 1} {
        dict set clusters spare_west_${column}_$row [list $::env(SPARE_WEST_GATES) $::env(SPARE_WEST_CLOCKS)]
      }
    }
    for {set index 0} {$index < $::env(SPARE_BAND_CLUSTERS)} {incr index} {
      foreach band {south north} {
        dict set clusters spare_${band}_$index [list $::env(SPARE_GATES) $::env(SPARE_CLOCKS)]
      }
    }
  }
  default {
    item 0 "no spare regions known for $::env(DESIGN_NAME)"
  }
}

# Expected cells: cluster, role, cell and either the tie net of a gate's
# inputs or the clock of a flop
set expected {}
dict for {cluster setting} $clusters {
  lassign $setting gates clocks
  dict set expected ${cluster}_tiehi [list $cluster tie [lindex $tie_masters 0] ${cluster}_high]
  dict set expected ${cluster}_tielo [list $cluster tie [lindex $tie_masters 1] ${cluster}_low]
  set count {}
  foreach master $gates {
    regexp {^([A-Z]+\d*)} $master -> kind
    set index [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
    dict set count $kind [expr {$index + 1}]
    set tie [expr {$kind in $::env(SPARE_TIED_HIGH) ? "high" : "low"}]
    dict set expected ${cluster}_[string tolower $kind]_$index [list $cluster gate $master ${cluster}_$tie]
  }
  set index 0
  foreach clock $clocks {
    dict set expected ${cluster}_flop_$index [list $cluster flop $::env(SPARE_FLOP) $clock]
    incr index
  }
}

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict set spares [$inst getName] $inst
  }
}

# Inventory by cluster
set absent {}
set present {}
dict for {name entry} $expected {
  lassign $entry cluster role master
  if {![dict exists $spares $name]} {
    dict lappend absent $cluster $name
    continue
  }
  set found [[[dict get $spares $name] getMaster] getName]
  if {$found ne $master} {
    dict lappend absent $cluster "$name ($found, not $master)"
    continue
  }
  lappend present $name
}
dict for {cluster setting} $clusters {
  lassign $setting gates clocks
  set missing [expr {[dict exists $absent $cluster] ? [dict get $absent $cluster] : {}}]
  item [expr {![llength $missing]}] \
    "$cluster: tie pair, [llength $gates] gates and [llength $clocks] flops, [llength $missing] missing or of another cell[listed $missing]"
}
set unexpected [lmap name [dict keys $spares] { if {[dict exists $expected $name]} continue; set name }]
item [expr {[dict size $clusters] > 0 && ![llength $unexpected]}] \
  "[dict size $spares] spare cells in [dict size $clusters] clusters, [llength $unexpected] outside them[listed $unexpected]"

# Placement: fixed, on a row's site grid in its orientation, inside the core
# and on no other cell. Before detailed placement (CHECK_STAGE global) the
# other cells are not yet legal, so only the fixed ones are held.
set legal [expr {![info exists ::env(CHECK_STAGE)] || $::env(CHECK_STAGE) ne "global"}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box dy] [$row getSpacing] [$row getOrient]]
}
set flipped {R0 MY MY R0 MX R180 R180 MX}

set row_cells {}
set large {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {!$legal && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set entry [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $rows [$box yMin]] && [$box dy] == [lindex [dict get $rows [$box yMin]] 0 2]} {
    dict lappend row_cells [$box yMin] $entry
  } else {
    lappend large $entry
  }
}

set loose {}
set off_grid {}
set overlapping {}
foreach name $present {
  set inst [dict get $spares $name]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend loose "$name ([$inst getPlacementStatus])"
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set on_row 0
  if {[dict exists $rows $y0]} {
    foreach row [dict get $rows $y0] {
      lassign $row row_x0 row_x1 height step orient
      if {$x0 >= $row_x0 && $x1 <= $row_x1 && ($x0 - $row_x0) % $step == 0 && $y1 - $y0 == $height
          && [$inst getOrient] in [list $orient [dict get $flipped $orient]]} {
        set on_row 1
      }
    }
  }
  set inside [expr {$x0 >= [$core xMin] && $y0 >= [$core yMin] && $x1 <= [$core xMax] && $y1 <= [$core yMax]}]
  if {!$on_row || !$inside} {
    lappend off_grid $name
  }
  set neighbours [expr {[dict exists $row_cells $y0] ? [dict get $row_cells $y0] : {}}]
  foreach other [concat $neighbours $large] {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {$other_name ne $name && $x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      lappend overlapping "$name on $other_name"
    }
  }
}
item [expr {![llength $loose]}] "[llength $loose] spare cells not fixed[listed $loose]"
item [expr {![llength $off_grid]}] \
  "[llength $off_grid] spare cells off a row's site grid or orientation, or outside the core[listed $off_grid]"
set others [expr {$legal ? "another cell" : "a fixed cell"}]
item [expr {![llength $overlapping]}] "[llength $overlapping] spare cells overlapping $others[listed $overlapping]"

# Ties and outputs: every gate input and flop D on its own cluster's tie
# net, and no gate output connected
set untied {}
set connected_outputs {}
foreach name $present {
  lassign [dict get $expected $name] cluster role master tie
  set inst [dict get $spares $name]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set net [$iterm getNet]
    set pin [$mterm getName]
    if {$role eq "gate" && [$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL" || [$net getName] ne $tie} {
        lappend untied "$name/$pin ([expr {$net eq "NULL" ? "open" : [$net getName]}])"
      }
    } elseif {$role eq "gate" && [$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        lappend connected_outputs "$name/$pin ([$net getName])"
      }
    } elseif {$role eq "flop" && $pin eq "D"} {
      if {$net eq "NULL" || [$net getName] ne "${cluster}_low"} {
        lappend untied "$name/$pin ([expr {$net eq "NULL" ? "open" : [$net getName]}])"
      }
    }
  }
}
item [expr {![llength $untied]}] "[llength $untied] gate inputs and flop D pins off their cluster's tie net[listed $untied]"
item [expr {![llength $connected_outputs]}] "[llength $connected_outputs] gate outputs connected[listed $connected_outputs]"

# Tie nets on nothing but their own cluster's spare inputs
set stray {}
foreach name $present {
  lassign [dict get $expected $name] cluster role master tie
  if {$role ne "tie"} continue
  set net NULL
  foreach iterm [[dict get $spares $name] getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [$net getName] ne $tie} {
    lappend stray "$name drives [expr {$net eq "NULL" ? "nothing" : [$net getName]}], not $tie"
    continue
  }
  foreach load [$net getITerms] {
    set load_name [[$load getInst] getName]
    if {$load_name eq $name} continue
    set pin [[$load getMTerm] getName]
    set entry [expr {[dict exists $expected $load_name] ? [dict get $expected $load_name] : {}}]
    lassign $entry load_cluster load_role
    if {$load_cluster ne $cluster || $load_role eq "tie" || ($load_role eq "flop" && $pin ne "D")
        || [[$load getMTerm] getIoType] ne "INPUT"} {
      lappend stray "$load_name/$pin on $tie"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend stray "port [$bterm getName] on $tie"
  }
}
item [expr {![llength $stray]}] "[llength $stray] tie cells driving other than their cluster's spare inputs[listed $stray]"

# Clock and scan enable: each traced back through buffers and inverters to
# a port or to the first other cell. Hold buffers count as buffers, since
# the routed top has them on its scan chains.
proc repeater {inst} {
  set master [[$inst getMaster] getName]
  foreach prefix {BUF HB INV CKINV} {
    if {[string match $prefix* $master]} {
      return 1
    }
  }
  return 0
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {}
}

proc root_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list open $inversions]
    }
    lassign [driver $net] kind term
    if {$kind eq ""} {
      return [list undriven $inversions]
    }
    if {$kind eq "port"} {
      return [list [$term getName] $inversions]
    }
    set inst [$term getInst]
    if {![repeater $inst]} {
      return [list "[$inst getName]/[[$term getMTerm] getName]" $inversions]
    }
    if {[string match *INV* [[$inst getMaster] getName]]} {
      incr inversions
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return [list "too deep" $inversions]
}

set misclocked {}
set unenabled {}
set flops {}
set clock_of {}
foreach name $present {
  lassign [dict get $expected $name] cluster role master clock
  if {$role ne "flop"} continue
  lappend flops $name
  set inst [dict get $spares $name]
  lassign [root_of [[$inst findITerm CLK] getNet]] root inversions
  dict set clock_of $name $root
  if {$root ne $clock || $inversions % 2} {
    lappend misclocked "$name ($root, $inversions inversions, not $clock)"
  }
  lassign [root_of [[$inst findITerm SE] getNet]] root inversions
  if {$root ne "scan_en" || $inversions % 2} {
    lappend unenabled "$name ($root, $inversions inversions)"
  }
}
item [expr {![llength $misclocked]}] \
  "[llength $misclocked] of [llength $flops] spare flops off their clock through buffers and inverter pairs[listed $misclocked]"
item [expr {![llength $unenabled]}] \
  "[llength $unenabled] of [llength $flops] spare flops with SE off scan_en through buffers and inverter pairs[listed $unenabled]"

# Scan chains: each walked from its scan_in port, through SI to QN, to a
# scan_out port or a slice's scan input. The next scan input after a net is
# an SI pin on it, one behind up to 16 buffers and inverters of a repair (the
# placed top has links deeper than four), or else the chain's output port.
proc chain_step {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  # A top chain may run on into a slice, whose own run checks the rest
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]
        && [string match scan_in* [[$iterm getMTerm] getName]]} {
      return [list port "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {$depth > 0} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![repeater [$iterm getInst]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[[$output getMTerm] getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
        set step [chain_step [$output getNet] [expr {$depth - 1}]]
        if {[llength $step]} {
          return $step
        }
      }
    }
  }
  return {}
}

set chained {}
set limit [llength [$block getInsts]]
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  set chain {}
  set end ""
  while {$net ne "NULL" && [llength $chain] <= $limit} {
    lassign [chain_step $net 16] kind object
    if {$kind ne "flop"} {
      if {$kind eq "port"} {
        set end $object
      }
      break
    }
    lappend chain [$object getName]
    set net [[$object findITerm QN] getNet]
  }
  if {$end eq ""} continue
  foreach name $chain {
    if {[dict exists $spares $name]} {
      lappend chained $name
    }
  }
}
set unchained {}
foreach name $flops {
  if {$name in $chained} continue
  set inst [dict get $spares $name]
  set own [expr {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]}]
  lappend unchained "$name[expr {$own ? " (SI on its own QN)" : ""}]"
}
item [expr {![llength $unchained]}] \
  "[llength $unchained] of [llength $flops] spare flops on no chain from a scan_in to a scan_out port[listed $unchained]"

# Inventory by region, kind and clock
set kinds {tie nand2 nor2 inv aoi22 oai22 buf flop}
set counts {}
set areas {}
set total 0.0
dict for {name inst} $spares {
  if {![regexp {^spare_([a-z]+)} $name -> region]} {
    set region other
  }
  set master [$inst getMaster]
  set master_name [$master getName]
  if {$master_name in $tie_masters} {
    set kind tie
  } elseif {$master_name eq $::env(SPARE_FLOP)} {
    set kind flop
  } elseif {[regexp {^([A-Z]+\d*)} $master_name -> kind]} {
    set kind [string tolower $kind]
  } else {
    set kind other
  }
  if {$kind ni $kinds} {
    lappend kinds $kind
  }
  dict incr counts "$region $kind"
  dict incr counts "$region cells"
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  dict set areas $region [expr {([dict exists $areas $region] ? [dict get $areas $region] : 0.0) + $area}]
  set total [expr {$total + $area}]
  if {$kind eq "flop"} {
    set clock [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : "unknown"}]
    dict incr counts "$region clock $clock"
  }
}
set regions {}
dict for {cluster setting} $clusters {
  regexp {^spare_([a-z]+)} $cluster -> region
  dict incr regions $region
}
dict for {name inst} $spares {
  if {![regexp {^spare_([a-z]+)} $name -> region]} {
    set region other
  }
  if {![dict exists $regions $region]} {
    dict set regions $region 0
  }
}

proc count {key} {
  return [expr {[dict exists $::counts $key] ? [dict get $::counts $key] : 0}]
}
puts "spare cells by region and kind"
puts [format "  %-8s %8s %6s %s %9s" region clusters cells [join [lmap kind $kinds { format %6s $kind }] ""] "area um2"]
dict for {region clusters_in_region} $regions {
  set area [expr {[dict exists $areas $region] ? [dict get $areas $region] : 0.0}]
  puts [format "  %-8s %8d %6d %s %9.3f" $region $clusters_in_region [count "$region cells"] \
    [join [lmap kind $kinds { format %6d [count "$region $kind"] }] ""] $area]
}
puts "spare flops by clock"
dict for {key value} $counts {
  if {[lindex $key 1] ne "clock"} continue
  puts [format "  %-8s %4d on %s" [lindex $key 0] $value [lindex $key 2]]
}
puts [format "spare cells: %d cells in %d clusters, %.3f um2" [dict size $spares] [dict size $clusters] $total]

puts "[expr {$failures ? {FAIL} : {PASS}}]: $failures failed"
if {$failures} {
  exit 1
}
