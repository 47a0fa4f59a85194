# Connections of a database or a netlist, for the logic difference of the ECO

if {[info exists ::env(ECO_DUMP_ODB)]} {
  read_db $::env(ECO_DUMP_ODB)
} else {
  foreach lef $::env(ECO_DUMP_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(ECO_DUMP_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(ECO_DUMP_NETLIST)
  link_design $::env(ECO_DUMP_TOP)
}

set block [ord::get_db_block]
set out [open $::env(ECO_DUMP_FILE) w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $out [join [list port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]] "\t"]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  puts $out [join [list inst [$inst getName] [$master getName]] "\t"]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set direction [expr {[$iterm isOutputSignal] ? "OUTPUT" : "INPUT"}]
    puts $out [join [list pin [[$iterm getMTerm] getName] $direction [$net getName]] "\t"]
  }
}
close $out
