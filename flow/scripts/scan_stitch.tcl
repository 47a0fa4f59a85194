# Scan chains, stitched by location after the first global placement. Each
# scan_in port that drives nothing yet starts a chain, which ends on the
# scan_out port of the same index. The flops run in a serpentine over stripes
# of rows from south to north, cut into equal chains.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stripe [expr {round($::env(SCAN_STRIPE) * $dbu)}]

source [file join [file dirname [info script]] dead_cells.tcl]
remove_dead_buffers "global placement"

# Removes the tie cells, buffers and inverters that drive only a net that
# nothing reads any more, from that net backwards. Placement's rebuffering
# leaves pairs of inverters on some scan inputs.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      lappend drivers [$iterm getInst]
    }
    if {[llength $drivers] != 1} {
      return
    }
    set driver [lindex $drivers 0]
    set master [[$driver getMaster] getName]
    if {![regexp {^(TIE|BUF|HB|INV)} $master]} {
      return
    }
    set next "NULL"
    if {![string match TIE* $master]} {
      set next [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# A buffer of its own for a chain port, next to its pin, as every other port
# has one
proc port_buffer {bterm name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] $name]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$pin xMin], [$core xMin])}] [expr {max([$pin yMin], [$core yMin])}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Chain ports
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} continue
  lappend chains $index
}
set chains [lsort -integer $chains]
if {[llength $chains] == 0} {
  utl::error FLW 940 "no free scan_in port to start a chain"
}

# Flops in serpentine order
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set band [expr {$y / $stripe}]
  set key [expr {$band % 2 ? -$x : $x}]
  lappend flops [list $band $key [$inst getName] $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]

set total [llength $flops]
set count [llength $chains]
set first 0
foreach index $chains {
  set length [expr {($total - $first) / $count}]
  incr count -1
  set part [lmap item [lrange $flops $first [expr {$first + $length - 1}]] { lindex $item 3 }]
  incr first $length

  # A chain must not end on a synchronizer's first stage, whose output may be
  # metastable in function. Such a flop trades places with its predecessor.
  if {[string match $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $part end] getName]]} {
    set part [lreplace $part end-1 end [lindex $part end] [lindex $part end-1]]
  }

  set in_term [$block findBTerm "scan_in\[$index\]"]
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$index"]
    $in_term connect $in_net
  }
  set buffer [port_buffer $in_term "scan_in_${index}_buffer"]
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_${index}_buffered"]
  [$buffer findITerm Y] connect $previous

  foreach inst $part {
    set si [$inst findITerm SI]
    set old [$si getNet]
    $si disconnect
    $si connect $previous
    if {$old ne "NULL"} {
      remove_dead_drivers $old
    }
    set previous [[$inst findITerm QN] getNet]
  }

  # scan_out leaves its tie cell, and the buffers after it, for the last
  # flop's output. Buffer removal in global placement can have handed the
  # port's name to a tie net that still feeds constant register inputs. That
  # net gets a name of its own here, or a Verilog writer would take it for
  # the port and tie those inputs to the scan output.
  set out_term [$block findBTerm "scan_out\[$index\]"]
  set old [$out_term getNet]
  if {$old ne "NULL"} {
    $out_term disconnect
    if {[$old getName] eq [$out_term getName]} {
      $old rename "scan_out_${index}_inner"
    }
    remove_dead_drivers $old
  }
  set buffer [port_buffer $out_term "scan_out_${index}_buffer"]
  [$buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block "scan_out_${index}_port"]
  [$buffer findITerm Y] connect $out_net
  $out_term connect $out_net

  puts "scan chain $index: [llength $part] flops, from [[lindex $part 0] getName] to [[lindex $part end] getName]"
  if {[llength $part] > $::env(SCAN_MAX_LENGTH)} {
    utl::warn FLW 941 "scan chain $index holds [llength $part] flops, over $::env(SCAN_MAX_LENGTH)"
  }
}

check_dead_cells "the scan stitch"
