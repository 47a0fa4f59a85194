# Setup repair on the placed top, then legalize what it moved

# Scan port buffers
# The stitch puts each chain port's buffer next to its pin. The setup repair
# after the tree moved one of them 85 um into the crowded mouth of the
# channel, where its wire to the chain took 317 um of M2 and broke the slew
# limit. They are held in place and size from here on.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {scan_*_buffer} [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}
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
