# Checks of the final ECO database

read_db $::env(ECO_CHECK_ODB)
set block [ord::get_db_block]

source [file join [file dirname [info script]] dead_cells.tcl]
if {[info exists ::env(ECO_CHECK_IDLE)]} {
  set handle [open $::env(ECO_CHECK_IDLE)]
  foreach name [split [string trim [read $handle]] "\n"] {
    dict set ::idle_cells $name 1
  }
  close $handle
}
check_dead_cells "the ECO"

# Scan chains
# Each chain runs from its scan_in port to its scan_out port through no more
# flops than the limit, and every flop is in a chain. The next element after
# a net is an SI pin on it, or the scan_out port, or either behind buffers
# and inverters, or else the scan input of a hardened block, whose own run
# checks the chain.
proc scan_next {net} {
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
  set block_input {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] isBlock]} {
      set block_input [list block $inst]
    }
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} continue
    set step [scan_next [[$inst findITerm Y] getNet]]
    if {[lindex $step 0] in {flop port}} {
      return $step
    }
    if {[llength $step]} {
      set block_input $step
    }
  }
  return $block_input
}

set chained 0
set failures 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  set length 0
  while {1} {
    lassign [scan_next $net] kind object
    if {$kind ne "flop" || $length > 4 * $::env(SCAN_MAX_LENGTH)} break
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {$kind eq "block" && $length == 0} {
    puts "scan chain $index: in block [$object getName]"
    continue
  }
  set end [expr {$kind eq "port" ? $object : "nothing"}]
  incr chained $length
  puts "scan chain $index: $length flops, ends on $end"
  if {$end ne "scan_out\[$index\]"} {
    puts "error: scan chain $index does not end on scan_out\[$index\]"
    incr failures
  }
  if {$length > $::env(SCAN_MAX_LENGTH)} {
    puts "error: scan chain $index holds $length flops, over $::env(SCAN_MAX_LENGTH)"
    incr failures
  }
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
  }
}
puts "scan flops: $flops, in chains: $chained"
if {$flops != $chained} {
  puts "error: [expr {$flops - $chained}] scan flops are in no chain"
  incr failures
}
if {$failures} {
  error "ECO check: $failures failures"
}
