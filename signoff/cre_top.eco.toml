# cre_top, ECO revision: -D variant=eco -D work=build/eco
design = "build/eco/src/design$grade.json"

# The top changes only in the revision field of PARAMS, which reads 1, so
# every cell keeps its place and connections but for the read-data bit 16.
[frozen]
start = "build/cre_top/final.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement", "netlist"]
except = ["u_regs.rdata_q[16]*", "eco_revision*"]
reason = "REVISION is 1 in the ECO revision: the read data register of bit 16 (u_regs.rdata_q[16]) takes the PARAMS decode through the new cells eco_revision*"

# Context-coded bins per slice per 100 cycles of the sustained workload, with
# no stall cycles taken out of the span, since the ECO revision has none
[[goal]]
figure = "bench_bin_rate_raw_pct"
min = 100.0

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response of this revision is OKAY, as the interface specifies"
