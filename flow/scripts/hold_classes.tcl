# Hold buffers of a routed level by the kind of path that they pad

read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
set prefix $::env(HOLD_PREFIX)

proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {[string match {BUF*} [$master getName]] || [string match {HB*} [$master getName]]}]
}

proc group_name {name} {
  regsub -all {\[\d+\]} $name {} name
  return $name
}

# The kind of a pin at either end of a chain
proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return "[$master getName] [group_name [[$iterm getMTerm] getName]]"
  }
  if {[$master isSequential]} {
    return register
  }
  return logic
}

proc bterm_kind {bterm} {
  return "port [group_name [$bterm getName]]"
}

# Walk back from a buffer, through buffers and logic, to the start points
proc source_kinds {inst} {
  set kinds {}
  set seen [dict create]
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach input [$current getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set net [$input getNet]
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend kinds [bterm_kind $bterm]
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set next [$driver getInst]
        set kind [pin_kind $driver]
        if {$kind eq "logic"} {
          lappend queue $next
        } else {
          lappend kinds $kind
        }
      }
    }
  }
  return [lsort -unique $kinds]
}

# Walk forward to every load that is no buffer
proc sink_kinds {inst} {
  set kinds {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend kinds [bterm_kind $bterm]
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        if {[is_buffer $next]} {
          lappend queue $next
        } else {
          lappend kinds [pin_kind $load]
        }
      }
    }
  }
  return [lsort -unique $kinds]
}

set classes [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match $prefix [$inst getName]]} {
    continue
  }
  incr total
  set class "[join [source_kinds $inst] {, }] -> [join [sink_kinds $inst] {, }]"
  dict incr classes $class
}

set rows {}
dict for {class count} $classes {
  lappend rows [list $count $class]
}
puts "hold buffers: $total"
foreach row [lsort -integer -decreasing -index 0 $rows] {
  puts [format "%6d  %s" {*}$row]
}
