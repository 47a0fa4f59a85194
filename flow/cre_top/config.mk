# cre_top layout settings
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = cre_top
export DESIGN_NICKNAME = cre_top
export PLATFORM = asap7

# Views of the hardened slice
export TOP_SLICE_VIEWS ?= $(TOP_ROOT)/build/cre_slice/views
export TOP_SLICE_LEF ?= $(TOP_SLICE_VIEWS)/cre_slice.lef
export TOP_SLICE_LIB_SLOW ?= $(TOP_SLICE_VIEWS)/cre_slice_slow.lib
export TOP_SLICE_LIB_FAST ?= $(TOP_SLICE_VIEWS)/cre_slice_fast.lib

# Synthesis
# The netlist comes from our own synthesis; the flow starts at 1_synth.
export SYNTH_NETLIST_FILES = $(TOP_ROOT)/build/cre_top/synth/cre_top.v
export SDC_FILE = $(TOP_ROOT)/constraints/cre_top/func.sdc
export TOP_SDC = $(SDC_FILE)
export FLOW_TEST_FREE = 1
# The layout is closed at the faster speed grade, 935 MHz (1069 ps), and
# signed off at both; synthesis keeps the 850 MHz clock (SYNTH_CLK_PERIOD),
# so that the netlist and its area stay those of release 1.2.
export CRE_CLK_PERIOD = 1069
# Thresholds: RVT first, which gives the flops, and LVT and SLVT for the
# repairs to swap to where setup needs them
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_SLICE_LIB_FAST)
export ADDITIONAL_LEFS = $(TOP_SLICE_LEF)
export ADDITIONAL_LIBS = $(TOP_SLICE_LIB_SLOW)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# Margins, bands and channels in um. The die follows from them and the slice
# outline. Above the slices only M7 is free, so every wire between columns
# runs in the bands or in the channel between the rows. About 1,430 nets cross
# the gap west of u_slice1, and bands of 16 um give them about 1,700 tracks
# where 12 um gave 1,350.
export TOP_CHANNEL = 12
export TOP_WEST = 12
export TOP_EAST = 4
export TOP_SOUTH_BAND = 16
export TOP_NORTH_BAND = 16
export TOP_CORE_MARGIN = 1.08
TOP_OUTLINE = python3 $(TOP_ROOT)/flow/scripts/top_floorplan.py --lef $(TOP_SLICE_LEF) \
  --channel $(TOP_CHANNEL) --west $(TOP_WEST) --east $(TOP_EAST) \
  --south $(TOP_SOUTH_BAND) --north $(TOP_NORTH_BAND) --core-margin $(TOP_CORE_MARGIN)
export DIE_AREA := $(shell $(TOP_OUTLINE) die)
export CORE_AREA := $(shell $(TOP_OUTLINE) core)

# The slices and the pins are placed together at the floorplan; all pins
# then stand fixed and the pin placer is not run.
export FOOTPRINT_TCL = $(TOP_ROOT)/flow/scripts/top_floorplan.tcl
export TAPCELL_TCL = $(TOP_ROOT)/flow/scripts/top_tapcell.tcl
export PDN_TCL = $(TOP_ROOT)/flow/scripts/top_pdn.tcl

# Rows keep 2 um from the slices' west and east edges and 1 um from their pin
# edges. Pieces under 14 um, in the channels and margins, get no tap and are
# dropped.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1
export TOP_ROW_MIN_WIDTH = 14

# The macro placer would otherwise put soft blockages round the fixed slices
# and crowd the bands.
export MACRO_PLACE_HALO = 0 0

# Scan
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_ROOT)/flow/scripts/scan_stitch.tcl
export SCAN_MAX_LENGTH = 700
export SCAN_STRIPE = 5.4
export SCAN_SYNC_FIRST_STAGE = u_clock_reset.u_sync.meta*
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R

# Placement
# Timing-driven global placement buffers and sizes in passes at density
# overflows of 0.30 and 0.18, and keeps what the passes at or under
# GPL_KEEP_OVERFLOW did. The pass at 0.30 runs with the cells half spread and
# kept 4,915 buffers (+19% of the area) that the setup repair later built on;
# the pass at 0.18 sees nearly final places. With no pass kept (0), the
# repairs after placement bunched the log merge in the south band below
# u_slice1's west pins and global routing ended 790 to 1,306 tracks over
# (runs/top_cells_1.rst).
export GPL_KEEP_OVERFLOW = 0.2
# Estimates before global routing take the signal RC of the layers that the
# routed top gives its long nets (layer_rc.tcl): 18.6 ohm and 0.164 fF a um
# over the nets of 50 um and more (make top-net-layers on the routed top of
# release 1.1), against the platform's 32.3 ohm and 0.173 fF.
export LAYER_PARASITICS_FILE = $(TOP_ROOT)/flow/cre_top/layer_rc.tcl
export TOP_SIGNAL_WIRE_R = 0.0186
export TOP_SIGNAL_WIRE_C = 0.164
# Spare cells, about 1% of the cell area: six clusters by the register slave
# with flops of clk_lite and clk, and seven along each band. The register
# slave's clusters lean to two-input NAND and NOR gates and inverters, which
# address decodes take most of: the trial synthesis of the metal patch in
# spare kinds gave 26 NOR2, 19 NAND2, 17 INV, 5 AOI22 and 2 OAI22.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_ROOT)/flow/scripts/spare_cells.tcl
export SPARE_FLOP = SDFHx1_ASAP7_75t_R
export SPARE_CLOCKS = clk clk
export SPARE_GATES = NAND2xp5_ASAP7_75t_R NOR2xp33_ASAP7_75t_R INVx1_ASAP7_75t_R AOI22xp5_ASAP7_75t_R \
  OAI22xp5_ASAP7_75t_R BUFx2_ASAP7_75t_R
export SPARE_TIED_HIGH = NAND2 AOI22
export SPARE_MACRO_GAP = 3
export SPARE_WEST_COLUMNS = 3
export SPARE_WEST_PITCH = 11
export SPARE_WEST_GATES = NAND2xp5_ASAP7_75t_R NAND2xp5_ASAP7_75t_R NAND2xp5_ASAP7_75t_R NAND2xp5_ASAP7_75t_R \
  NAND2xp5_ASAP7_75t_R NOR2xp33_ASAP7_75t_R NOR2xp33_ASAP7_75t_R NOR2xp33_ASAP7_75t_R NOR2xp33_ASAP7_75t_R \
  NOR2xp33_ASAP7_75t_R INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R \
  AOI22xp5_ASAP7_75t_R OAI22xp5_ASAP7_75t_R BUFx2_ASAP7_75t_R
export SPARE_WEST_CLOCKS = u_clock_reset.u_lite_gate.u_icg/GCLK u_clock_reset.u_lite_gate.u_icg/GCLK clk
export SPARE_BAND_CLUSTERS = 7
export PLACE_DENSITY = 0.55
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_DETAIL_PLACE_TCL = $(TOP_ROOT)/flow/scripts/top_place_repair.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree
# The tree starts at the south-west clock pin and allows for the slices' own
# latency. Its bound on skew is the top's 30 ps of the 100 ps budget; the
# slices keep their share inside them. The tree builder's options stand in
# TOP_CTS_OPTIONS.
export PRE_CTS_TCL = $(TOP_ROOT)/flow/scripts/top_cts.tcl
export TOP_CTS_OPTIONS = $(TOP_ROOT)/tools/top_cts.tcl
export TOP_CLOCK_SKEW = 30

# Delay in front of each slice clock pin, added on the routed top (see
# top_clock_eco.tcl): a chain of LVT buffers, each measured and chosen from
# this list, that brings each slice clock pin within the tolerance of the
# latest one at SS.
export TOP_SLICE_CLOCK_CELLS = BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export TOP_SLICE_CLOCK_TOLERANCE = 3
# Leaves whose latest register comes more than the margin (ps) after the
# percentile of the top's register arrivals at SS are sized for it (see
# top_clock_eco.tcl)
export TOP_LATE_LEAF_PERCENTILE = 98
export TOP_LATE_LEAF_MARGIN = 3

# Repair on the routed top's extracted wires (see top_clock_eco.tcl): the
# clock leaf slew at SS that stands for sign-off's 60 ps at TT, and the hold
# margin. Detailed routing took about 3.5 ps of hold from the repair's
# estimate at FF, and flat timing reads the stream inputs' hold another 2 to
# 4 ps lower, because its port budgets count from the mean over the slices'
# registers too, which the slice clock balance sets at SS. A margin of 5 ps
# left flat timing +2.3 ps and 10 ps left +4.7 ps, under the 5 ps goal
# (runs/release_15_1.rst). The stream inputs take TOP_STREAM_HOLD_MARGIN ps
# more (see top_clock_eco.tcl): with 15 ps for every path, the first layout
# of release 1.6 read -2.9 ps flat on m_res_tready into the result skid
# buffer, and with 10 ps more for the stream inputs +12.2 ps
# (runs/release_16_1.rst).
export TOP_CLOCK_LEAF_SLEW = 55
export TOP_CLOCK_LEAF_BUFFERS = $(CTS_BUF_LIST)
export TOP_ROUTED_HOLD_MARGIN = 15
export TOP_STREAM_HOLD_MARGIN = 10
export TOP_SLEW_BUFFER = BUFx12f_ASAP7_75t_L
export TOP_SLEW_INVERTER = INVx8_ASAP7_75t_L

# LVT buffers. With the platform's RVT ones the routed tree put the registers
# at 551 to 619 ps at SS, against 595 ps for the tree and the slices together.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L \
  BUFx24_ASAP7_75t_L

# Repair after the tree
# The constraints are read again once the tree is built, so that the port
# budgets follow it, and setup is then repaired at both corners.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_ROOT)/flow/scripts/top_repair.tcl
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
# Recovery after the setup repair (see top_repair.tcl): every path with
# slack gives back buffers and size while setup keeps 60 ps on the estimate.
# With 40 ps the routed top kept +30.7 ps at SS, under the 35 ps that a
# later ECO needs; with 60 ps it kept +69.1 ps (runs/top_cells_1.rst).
export TOP_RECOVER_PERCENT = 100
export TOP_RECOVER_MARGIN = 60

# Hold is repaired on the routed top alone, after the slice clock pins are
# balanced: repaired after the tree as well, the top took 400 hold buffers on
# the unbalanced clock there and 699 more on the routed top. 1 repairs after
# the tree too.
export TOP_HOLD_AFTER_TREE = 0

# Cells that hold repair may use (see hold_cells.tcl): the kit's larger delay
# cells, which the platform bars with its other weak cells. With HB2xp67 and
# the smallest buffer also free, the repair took those for most ends
# (runs/top_cells_1.rst).
export TOP_HOLD_CELLS = */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R
# The few ends that the first round leaves take smaller cells too, where
# setup has room for a few ps only (see top_clock_eco.tcl)
export TOP_HOLD_CELLS_LATE = */HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R \
  */HB4xp67_ASAP7_75t_R */BUFx2_ASAP7_75t_R

# Routing
# M7 over a slice: the nets that must cross a slice of each row (the plan's
# count), and the router's gcell size, to which the pin-edge rows are kept
export TOP_M7_CROSSINGS_SOUTH = 200
export TOP_M7_CROSSINGS_NORTH = 149
export TOP_GCELL_SIZE = 0.57

# Global routing repairs on its own parasitics. ASAP7 has no antenna rules,
# so the antenna steps only check. Fill cells close every row.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_ROOT)/flow/scripts/top_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_ROOT)/flow/scripts/top_grt_repair.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_ROOT)/flow/scripts/top_clock_eco.tcl
export POST_FILLCELL_TCL = $(TOP_ROOT)/flow/scripts/top_fill.tcl
