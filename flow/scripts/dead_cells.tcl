# Cells whose outputs drive nothing
# Rebuffering during timing-driven global placement and setup repair can
# leave a buffer or inverter behind after its loads have moved to a new one.
# Each stage that repairs sweeps such cells, and every later stage stops on
# any cell that still drives nothing.

set ::idle_cells {}

proc dead_cells {} {
  set dead {}
  foreach inst [[ord::get_db_block] getInsts] {
    # Spare gates drive nothing until a fix uses them, and a metal fix
    # leaves the cells that it replaces in place, connected as they were
    if {[string match spare_* [$inst getName]] || [dict exists $::idle_cells [$inst getName]]} {
      continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        incr loaded
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          incr loaded
          break
        }
      }
    }
    if {$outputs && !$loaded} {
      lappend dead $inst
    }
  }
  return $dead
}

proc remove_dead_buffers {stage} {
  set removed 0
  while {1} {
    set found 0
    foreach inst [dead_cells] {
      set function [[$inst getMaster] getName]
      if {![regexp {^(BUF|HB|INV)} $function]} {
        continue
      }
      odb::dbInst_destroy $inst
      incr removed
      incr found
    }
    if {!$found} {
      break
    }
  }
  puts "dead cells: $removed buffers and inverters that drove nothing removed after $stage"
}

proc check_dead_cells {stage} {
  set dead [dead_cells]
  if {[llength $dead]} {
    set names [lmap inst [lrange $dead 0 9] { $inst getName }]
    error "dead cells: [llength $dead] cells drive nothing after $stage: [join $names {, }]"
  }
  puts "dead cells: none after $stage"
}
