# cre_slice, ECO revision: -D variant=eco -D work=build/eco
design = "build/eco/src/designs/cre_slice$grade.json"

# The layout ECO starts from the routed base slice. Its eight new select
# flops join existing clk leaves, so they are new sinks of the frozen tree.
[frozen]
start = "build/cre_slice/final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["u_state_loop.rdata_forward_q*"]
reason = "the ECO adds the eight rdata_q forward-select flops (u_state_loop.rdata_forward_q), which join existing clk leaves beside rdata_q"

# ECO allowance per slice
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 400

# Context-coded bins per slice per 100 cycles of the sustained workload, with
# no stall cycles taken out of the span, since the ECO revision has none
[[goal]]
figure = "bench_bin_rate_raw_pct"
min = 100.0
