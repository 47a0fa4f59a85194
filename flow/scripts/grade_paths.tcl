# Setup at SS of a routed level at the clock period of a speed grade, for the
# table of where the period goes (grade_paths.py). One session, one corner:
# the slow Liberty and the extracted wires of the slow corner.
#   GRADE_ODB, GRADE_SPEF    the routed database and its SS parasitics
#   GRADE_LIBS               Liberty files of the slow corner, macros included
#   GRADE_SDC                the level's function constraints; CRE_CLK_PERIOD
#                            sets the period
#   GRADE_ENDS               out: every endpoint, its startpoint and slack (ps)
#   GRADE_PATHS              out: the worst path of the GRADE_DETAIL worst
#                            endpoints, as JSON
foreach name {GRADE_ODB GRADE_SPEF GRADE_LIBS GRADE_SDC GRADE_ENDS GRADE_PATHS GRADE_DETAIL} {
  if {![info exists ::env($name)]} {
    error "grade_paths: $name is not set"
  }
}

read_db $::env(GRADE_ODB)
foreach lib $::env(GRADE_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(GRADE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(GRADE_SPEF)

set count 0
set out [open $::env(GRADE_ENDS) w]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 1e6] {
  puts $out [format "%s %s %.1f" [get_full_name [get_property $path_end endpoint]] \
    [get_full_name [get_property $path_end startpoint]] [get_property $path_end slack]]
  incr count
}
close $out
if {$count == 0} {
  error "grade_paths: no timed endpoint"
}
report_checks -path_delay max -group_path_count $::env(GRADE_DETAIL) -endpoint_path_count 1 \
  -format json > $::env(GRADE_PATHS)
puts [format "grade_paths: %d endpoints at %s ps, setup WNS %.1f ps at SS" $count $::env(CRE_CLK_PERIOD) \
  [worst_slack -max]]
