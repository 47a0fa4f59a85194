# The netlist of a saved stage for the equivalence check, without tap cells
# and without the scan outputs, which the RTL ties low until the chains are
# stitched
read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# A metal fix puts the new registers of its synthesis on spare flops. Its
# report names each pair ("register NAME -> SPARE, ..."), and the proof's
# copy of the netlist gives each spare flop its register's name, so that the
# proof pairs them as it pairs every other register by name. The database is
# not written back, and the proof still has to show each pair equal: a wrong
# pair fails it.
if {[info exists ::env(NETLIST_PAIRS)] && $::env(NETLIST_PAIRS) ne ""} {
  set file [open $::env(NETLIST_PAIRS)]
  set lines [split [read $file] "\n"]
  close $file
  set pairs 0
  foreach line $lines {
    if {![regexp {^\s*register (\S+) -> (\S+),} $line -> register spare]} continue
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} {
      error "netlist: the fix's report pairs $register with $spare, which the layout lacks"
    }
    if {[$block findInst $register] ne "NULL"} {
      error "netlist: the layout already has an instance named $register"
    }
    $inst rename $register
    puts "netlist: spare flop $spare named $register for the proof"
    incr pairs
  }
  if {$pairs == 0} {
    error "netlist: no register pair in $::env(NETLIST_PAIRS)"
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_FILE)
