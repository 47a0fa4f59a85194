# Detailed routing of the ECO, for the flow's final report

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_3_grt.odb eco_0_base.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set route_args [list -output_drc $reports/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
write_db $results/eco_4_route.odb

# Antenna rounds
# A rerouted long net can break the antenna rules again, so repair and
# detailed routing alternate until the check is clean or the rounds run out.
set round 0
set violations [check_antennas -report_file $reports/eco_antennas.log]
while {$violations > 0 && $round < $::env(ECO_ANTENNA_ROUNDS)} {
  incr round
  repair_antennas -jumper_only
  detailed_route {*}$route_args
  set violations [check_antennas -report_file $reports/eco_antennas.log]
  puts "antenna round $round: $violations violations left"
}
if {$violations > 0} {
  utl::error FLW 980 "$violations antenna violations left after $round rounds"
}
write_db $results/eco_5_antenna.odb

# Routing check: no rule violation that the base lacks, and every net routed
proc rule_violations {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end]
}

drt::check_drc -output_file $reports/eco_route_check.rpt
set base_violations [rule_violations $reports/eco_base_check.rpt]
set new_violations 0
foreach violation [rule_violations $reports/eco_route_check.rpt] {
  if {$violation ni $base_violations} {
    incr new_violations
  }
}
if {$new_violations} {
  utl::error FLW 981 "the routed ECO has $new_violations rule violations that the base has not, see\
    $reports/eco_route_check.rpt"
}
if {![design_is_routed]} {
  utl::error FLW 982 "the routed ECO has unrouted nets"
}

write_db $results/6_1_fill.odb
