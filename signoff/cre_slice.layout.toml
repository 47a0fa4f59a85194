# cre_slice: the built files, macros, ports and allowances that both speed
# grades share. Each grade's configuration (cre_slice.toml at 850 MHz,
# cre_slice_935.toml at 935 MHz) includes it with its own limits and modes.

[files]
synth = "$work/cre_slice/synth/cre_slice.v"
def = "$work/cre_slice/final.def"
gds = "$work/cre_slice/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Port budgets of the slice constraints: the top's registers take 60% of the
# period in function and of the scan clock in shift, so that the function
# budgets follow the speed grade's period. Data inputs change no earlier than
# 40 ps after the mean arrival, from the top's measured paths: 3.74% is 40 ps
# of the 935 MHz period and 44 ps of the 850 MHz one.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [3.74, 60]
output_pct = [0.0, 60]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.040, 6.0]
output_ns = [0.0, 6.0]

[[allow]]
what = "unread_input"
names = ["bin_tdata[13]", "bin_tdata[14]", "bin_tdata[15]"]
reason = "bits 15:13 of a bin beat are reserved and ignored by the specification"
