# cre_top, mode func (ps, fF)

# Clocks
# The core clock's period in ps comes from the speed grade: 1176 at 850 MHz
# and 1069 at 935 MHz. Each grade's sign-off configuration sets
# CRE_CLK_PERIOD for its modes, and the layout flow sets it to the grade that
# the layout is closed at.
if {![info exists ::env(CRE_CLK_PERIOD)]} {
  error "CRE_CLK_PERIOD, the clk period in ps of the speed grade, is not set"
}
set clk_period $::env(CRE_CLK_PERIOD)
create_clock -name clk -period $clk_period [get_ports clk]

# The divider's gate opens on every other clk cycle, so its output is high for
# the first half of those cycles.
create_generated_clock -name clk_lite -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_clock_reset.u_lite_gate.u_icg/GCLK]

# Forwarded AXI4-Lite clock. The master is clocked from this pin, so the
# AXI4-Lite budgets below count from it.
create_generated_clock -name lite_clk -source [get_pins u_clock_reset.u_port_gate.u_icg/CLK] \
  -master_clock clk_lite -divide_by 1 [get_ports lite_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test inputs at their function values. The layout flow sets FLOW_TEST_FREE to
# leave them free, so that shift paths also get hold repair.
if {![info exists ::env(FLOW_TEST_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files and the log RAM have a typical view only. They are found
# only when the slices are timed flat, hence the quiet query.
set typical_only [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram_256x64}]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

# Stream ports, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set bin_in [get_ports {s_bin_tdata[*] s_bin_tvalid[*] s_bin_tlast[*] s_bin_tuser[*]}]
set_input_delay {*}$outside -max 530 $bin_in
set_input_delay {*}$outside -min 0 $bin_in
set_output_delay {*}$outside -max 530 [get_ports {s_bin_tready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {s_bin_tready[*]}]

set desc_in [get_ports {s_desc_tdata[*] s_desc_tvalid}]
set_input_delay {*}$outside -max 470 $desc_in
set_input_delay {*}$outside -min 0 $desc_in
set_output_delay {*}$outside -max 470 [get_ports s_desc_tready]
set_output_delay {*}$outside -min 0 [get_ports s_desc_tready]

set res_out [get_ports {m_res_tdata[*] m_res_tvalid m_res_tlast}]
set_output_delay {*}$outside -max 650 $res_out
set_output_delay {*}$outside -min 0 $res_out
set_input_delay {*}$outside -max 650 [get_ports m_res_tready]
set_input_delay {*}$outside -min 0 [get_ports m_res_tready]

set log_out [get_ports {m_log_tdata[*] m_log_tvalid m_log_tlast m_log_tuser[*]}]
set_output_delay {*}$outside -max 590 $log_out
set_output_delay {*}$outside -min 0 $log_out
set_input_delay {*}$outside -max 590 [get_ports m_log_tready]
set_input_delay {*}$outside -min 0 [get_ports m_log_tready]

# AXI4-Lite, from the forwarded clock at its pin
set lite_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set lite_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay -clock lite_clk -max 1180 $lite_in
set_input_delay -clock lite_clk -min 0 $lite_in
set_output_delay -clock lite_clk -max 1180 $lite_out
set_output_delay -clock lite_clk -min 0 $lite_out

# The readies and the response valids are forced low at the pins by the
# clk_lite domain's reset, a clk register. It changes only while lite_clk is
# stopped, or one clk cycle after the last lite_clk edge before it stops, so
# no lite_clk edge samples that change.
# The testbench assertions lite_ready_quiet and lite_valid_quiet check this in
# every run.
set_false_path -from [get_clocks clk] -to [get_ports {s_axil_awready s_axil_wready s_axil_arready
  s_axil_bvalid s_axil_rvalid}]

# Test ports
# They carry no data in function and have no budget in the specification. We
# give them 100 ps outside the block, so that they only have to reach their
# pins within the cycle, and so that scan_en gets a buffer tree where the flow
# leaves it free.
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 100 $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset
# rst_n is asynchronous and enters a two-register synchronizer, so it has no
# hold check and only a bound on its wire.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
