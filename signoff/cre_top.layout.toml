# cre_top: the built files, macros, ports and allowances that both speed
# grades share. Each grade's configuration (cre_top.toml at 850 MHz,
# cre_top_935.toml at 935 MHz) includes it with its own limits and modes.

[files]
synth = "$work/cre_top/synth/cre_top.v"
def = "$work/cre_top/final.def"
gds = "$work/cre_top/final.gds"

[[macro]]
name = "cre_slice"
lef = "$work/cre_slice/views/cre_slice.lef"
gds = "$work/cre_slice/final.gds"
lib = { slow = "$work/cre_slice/views/cre_slice_slow.lib", typical = "$work/cre_slice/views/cre_slice_typ.lib", fast = "$work/cre_slice/views/cre_slice_fast.lib" }
# The slice's own run in the same grade, of the revision whose slices the
# top holds
report = "build/signoff/cre_slice$grade-$slice_run/report.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the block reset enters asynchronously and is synchronized by two clk registers"

# Scan ports carry no functional data; shift-mode ports are timed at 10 ns.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[allow]]
what = "unread_input"
names = [
  "s_bin_tdata[13]", "s_bin_tdata[14]", "s_bin_tdata[15]", "s_bin_tdata[29]", "s_bin_tdata[30]",
  "s_bin_tdata[31]", "s_bin_tdata[45]", "s_bin_tdata[46]", "s_bin_tdata[47]", "s_bin_tdata[61]",
  "s_bin_tdata[62]", "s_bin_tdata[63]", "s_bin_tdata[77]", "s_bin_tdata[78]", "s_bin_tdata[79]",
  "s_bin_tdata[93]", "s_bin_tdata[94]", "s_bin_tdata[95]", "s_desc_tdata[4]", "s_desc_tdata[5]",
  "s_desc_tdata[6]", "s_desc_tdata[7]", "s_desc_tdata[32]", "s_desc_tdata[33]", "s_desc_tdata[34]",
  "s_desc_tdata[35]", "s_desc_tdata[36]", "s_desc_tdata[37]", "s_desc_tdata[38]",
  "s_desc_tdata[39]", "s_desc_tdata[40]", "s_desc_tdata[41]", "s_desc_tdata[42]",
  "s_desc_tdata[43]", "s_desc_tdata[44]", "s_desc_tdata[45]", "s_desc_tdata[46]",
  "s_desc_tdata[47]", "s_desc_tdata[48]", "s_desc_tdata[49]", "s_desc_tdata[50]",
  "s_desc_tdata[51]", "s_desc_tdata[52]", "s_desc_tdata[53]", "s_desc_tdata[54]",
  "s_desc_tdata[55]", "s_desc_tdata[56]", "s_desc_tdata[57]", "s_desc_tdata[58]",
  "s_desc_tdata[59]", "s_desc_tdata[60]", "s_desc_tdata[61]", "s_desc_tdata[62]", "s_desc_tdata[63]"
]
reason = "reserved bits of the bin beat (15:13) and of the descriptor (7:4, 63:32) are ignored by the specification"

[[allow]]
what = "unread_input"
names = [
  "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]",
  "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]",
  "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]",
  "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]",
  "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]",
  "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"
]
reason = "registers are word aligned and CAND_SET, the widest writable register, holds bits 12:0"
