# cre_slice, mode func (ps, fF)

# Clock
# The core clock's period in ps comes from the speed grade: 1176 at 850 MHz
# and 1069 at 935 MHz. Each grade's sign-off configuration sets
# CRE_CLK_PERIOD for its modes, and the layout flow sets it to the grade that
# the layout is closed at.
if {![info exists ::env(CRE_CLK_PERIOD)]} {
  error "CRE_CLK_PERIOD, the clk period in ps of the speed grade, is not set"
}
set clk_period $::env(CRE_CLK_PERIOD)
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test input at its function value. The layout flow sets FLOW_TEST_FREE to
# leave scan_en free, so that the shift paths also get hold repair.
if {![info exists ::env(FLOW_TEST_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files and the log RAM have a typical view only.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Every slice port meets a register of the top, whose wire may cross a slice
# and a channel, so the top takes 60% of the period and the slice the rest:
# 706 ps at 850 MHz and 641 ps at 935 MHz.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {round(0.6 * $clk_period)}]

# Data inputs change no earlier than 40 ps after the mean arrival at FF: the
# top's launching register and its shortest wire, measured flat, leave more
# than that. Scan inputs keep 0, since their wires run straight from pins.
set input_floor 40

# Bin stream
set bin_in [get_ports {bin_tdata[*] bin_tvalid bin_tlast bin_tuser}]
set_input_delay {*}$outside -max $port_budget $bin_in
set_input_delay {*}$outside -min $input_floor $bin_in
set_output_delay {*}$outside -max $port_budget [get_ports bin_tready]
set_output_delay {*}$outside -min 0 [get_ports bin_tready]

# Tile descriptor and context load
set tile_in [get_ports {tile_valid tile_pic init_valid init_ctx[*] init_word[*]}]
set tile_out [get_ports {tile_ready init_req}]
set_input_delay {*}$outside -max $port_budget $tile_in
set_input_delay {*}$outside -min $input_floor $tile_in
set_output_delay {*}$outside -max $port_budget $tile_out
set_output_delay {*}$outside -min 0 $tile_out

# Tile totals
set tot_out [get_ports {tot_valid tot_data[*] tot_last tot_pic tot_ovf}]
set_output_delay {*}$outside -max $port_budget $tot_out
set_output_delay {*}$outside -min 0 $tot_out
set_input_delay {*}$outside -max $port_budget [get_ports tot_ready]
set_input_delay {*}$outside -min $input_floor [get_ports tot_ready]

# CTU log
set log_out [get_ports {log_valid log_data[*] log_ctu[*] log_last}]
set_output_delay {*}$outside -max $port_budget $log_out
set_output_delay {*}$outside -min 0 $log_out
set_input_delay {*}$outside -max $port_budget [get_ports log_ready]
set_input_delay {*}$outside -min $input_floor [get_ports log_ready]

# Counters: the clear, the readout select and word, and the busy flag
set stat_out [get_ports {stat_word[*] stat_busy}]
set stat_in [get_ports {cfg_clear stat_sel[*]}]
set_output_delay {*}$outside -max $port_budget $stat_out
set_output_delay {*}$outside -min 0 $stat_out
set_input_delay {*}$outside -max $port_budget $stat_in
set_input_delay {*}$outside -min $input_floor $stat_in

# Reset
# rst_n comes registered from the top's reset pipeline, so it is an ordinary
# synchronous input.
set_input_delay {*}$outside -max $port_budget [get_ports rst_n]
set_input_delay {*}$outside -min $input_floor [get_ports rst_n]

# Test ports
# They are wired to the top's test ports and carry no data in function, but
# take the same budget, so that scan_en gets a buffer tree when the flow
# leaves it free.
set test_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $port_budget $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
