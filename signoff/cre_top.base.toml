# cre_top, base revision
design = "design$grade.json"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response of this revision is OKAY, as the interface specifies"
