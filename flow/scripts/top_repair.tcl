# Timing repair after the tree, at both corners

# Spare flops on the leaf net of the nearest register of their clock net,
# as top_cts.tcl recorded them before the tree
set block [ord::get_db_block]
dict for {spare net_name} $::spare_flop_clocks {
  set inst [$block findInst $spare]
  lassign [$inst getLocation] x y
  set best ""
  foreach name [dict get $::spare_clock_registers $net_name] {
    lassign [[$block findInst $name] getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  set leaf [[[$block findInst $best] findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  puts [format "spare flop %s on %s (%s, %.1f um away)" $spare [$leaf getName] $best \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
# The port budgets count from the mean clock arrival at the registers, which
# only exists once the tree is built. SDC_FILE is unset by this stage, so the
# constraints come in under TOP_SDC.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# AXI4-Lite inputs in shift
# In function these inputs count from the lite_clk pin, in shift from the mean
# clock arrival at the registers, which comes about 50 ps earlier. The flow
# times only the function constraints, and the first routed top missed hold
# by 37 ps on them in shift. A second minimum delay from the mean arrival
# gives the repair that check too; the committed constraints are unchanged.
set lite_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay $lite_in
estimate_parasitics -placement

puts [format "before repair: setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]

# Setup, with the margin of the configuration
repair_timing_helper -setup

# Recovery
# Cells and sizes that no path needs are given back where setup keeps
# TOP_RECOVER_MARGIN ps on the estimate: buffers are taken out and cells
# made smaller or slower. It runs before hold repair, which then sees the
# paths as they stay.
if {$::env(TOP_RECOVER_PERCENT) > 0} {
  puts [format "before recovery: setup WNS %.1f ps" [worst_slack -max]]
  report_design_area
  repair_timing -recover_power $::env(TOP_RECOVER_PERCENT) -setup_margin $::env(TOP_RECOVER_MARGIN) -verbose
  puts [format "after recovery: setup WNS %.1f ps" [worst_slack -max]]
  report_design_area
}
# Hold, here only where TOP_HOLD_AFTER_TREE asks for it: the slice clock pins
# are balanced on the routed top (top_clock_eco.tcl), and hold is judged
# there. Repair takes the delay cells of TOP_HOLD_CELLS (hold_cells.tcl).
if {$::env(TOP_HOLD_AFTER_TREE)} {
  source [file join [file dirname [info script]] hold_cells.tcl]
  with_hold_cells { repair_timing_helper -hold }
}
source [file join [file dirname [info script]] dead_cells.tcl]
remove_dead_buffers "the repair after the tree"
check_dead_cells "the repair after the tree"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Results at each corner
foreach corner {slow fast} {
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
report_clock_skew -digits 1
report_clock_latency -digits 1
report_clock_latency -include_internal_latency -digits 1
