# Cells that layout added to the top, each traced to the logic around it.
# For every instance named by a repair step (hold, load_slew, max_length,
# rebuffer, split), the chain of added cells is followed back to the first
# cell or port that synthesis made, and forward to the first such loads. Each
# line of TRACE_CELLS: name, master, driver pin, first load pin, number of
# original loads, output net name, half-perimeter of the output net in um.
# TRACE_CELLS_DB names the database in the results folder.
read_db $::env(RESULTS_DIR)/$::env(TRACE_CELLS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pattern {^(hold|load_slew|max_length|rebuffer|split)\d+$}

proc added {inst} {
  return [regexp $::pattern [$inst getName]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# First driver that is not an added cell
proc origin {inst} {
  set seen 0
  while {[incr seen] < 200} {
    set net [input_net $inst]
    if {$net eq "NULL"} {
      return "-"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "-"
    }
    if {![added [$driver getInst]]} {
      return [pin_name $driver]
    }
    set inst [$driver getInst]
  }
  return "-"
}

# Original loads behind a chain of added cells
proc loads {net depth} {
  set found {}
  if {$depth > 50} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[added $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend found {*}[loads $next [expr {$depth + 1}]]
      }
    } else {
      lappend found [pin_name $iterm]
    }
  }
  return $found
}

set out [open $::env(TRACE_CELLS) w]
set count 0
foreach inst [$block getInsts] {
  if {![added $inst]} continue
  set net [output_net $inst]
  if {$net eq "NULL"} {
    error "added cell [$inst getName] drives no net"
  }
  set sinks [loads $net 0]
  set box [$net getTermBBox]
  set hpwl [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($dbu)}]
  puts $out [format "%s %s %s %s %d %s %.1f" [$inst getName] [[$inst getMaster] getName] [origin $inst] \
    [expr {[llength $sinks] ? [lindex $sinks 0] : "-"}] [llength $sinks] [$net getName] $hpwl]
  incr count
}
close $out
if {$count == 0} {
  error "no added cells found in $::env(TRACE_CELLS_DB)"
}
puts "trace cells: $count added cells of $::env(TRACE_CELLS_DB)"
