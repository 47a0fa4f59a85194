# Setup repair on the placed top, then legalize what it moved
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
source [file join [file dirname [info script]] dead_cells.tcl]
remove_dead_buffers "the repair after placement"
check_dead_cells "the repair after placement"
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max
report_tns
