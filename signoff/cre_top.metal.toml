# cre_top, metal revision: -D variant=metal -D work=build/metal -D slice_run=eco
design = "build/metal/src/design$grade.json"

# Context-coded bins per slice per 100 cycles of the sustained workload, with
# no stall cycles taken out of the span, since the metal revision keeps the
# ECO revision's slices
[[goal]]
figure = "bench_bin_rate_raw_pct"
min = 100.0

# The fix is made in metal and via layers on the ECO revision's routed top:
# the same cells in the same places, fill too, and the same clock tree
[frozen]
start = "build/eco/cre_top/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the metal revision rewires spare cells of the ECO revision's layout and routes only the changed nets"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "bit 0 of both AXI4-Lite responses is 0 in every response, OKAY (2'b00) and SLVERR (2'b10)"
