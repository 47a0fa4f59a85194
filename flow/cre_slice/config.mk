# cre_slice layout settings
SLICE_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = cre_slice
export DESIGN_NICKNAME = cre_slice
export PLATFORM = asap7

# Synthesis
# The netlist comes from our own synthesis; the flow starts at 1_synth.
export SYNTH_NETLIST_FILES = $(SLICE_ROOT)/build/cre_slice/synth/cre_slice.v
export SDC_FILE = $(SLICE_ROOT)/constraints/cre_slice/func.sdc
export FLOW_TEST_FREE = 1

# Thresholds, clock and corners
# The layout is closed at the faster speed grade, 935 MHz (1069 ps), and
# signed off at both; synthesis keeps the 850 MHz clock (SYNTH_CLK_PERIOD),
# so that the netlist and its area stay those of release 1.2.
export CRE_CLK_PERIOD = 1069
# Thresholds: RVT first, which gives the flops, and LVT and SLVT for the
# repairs to swap to where setup needs them
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_MACRO_LIBS)
SLICE_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LIBS = $(SLICE_MACRO_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The outline was fixed at RTL freeze (commit f4e2ff2): a 1.6:1 core sized so
# that cells (flops at their scan size), taps and macros of that netlist fill
# 52% of it, with a 1.08 um margin (four rows) for the pins. slice_outline.py
# derived it from that netlist, and a new synthesis no longer moves it.
export DIE_AREA = 0 0 68.634 108.54
export CORE_AREA = 1.08 1.08 67.554 107.46
export SLICE_UTILIZATION = 0.52
export SLICE_ASPECT = 1.6
export SLICE_MARGIN = 1.08
export SLICE_TAP_DISTANCE = 25
export SLICE_ROW_MIN_WIDTH = 14
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# The macro column: banks 2 um above the core's south edge, and the log RAM
# 1.8 um below its north edge with at least 2 um between them, where the core
# is tall enough (else in the north-east corner)
export SLICE_COLUMN_WIDTH = 16.72
export SLICE_COLUMN_BOTTOM = 2.0
export SLICE_COLUMN_TOP = 1.8
export SLICE_COLUMN_MIDDLE_MIN = 2.0

export FOOTPRINT_TCL = $(SLICE_ROOT)/flow/scripts/slice_floorplan.tcl
export TAPCELL_TCL = $(SLICE_ROOT)/flow/scripts/slice_tapcell.tcl
export PDN_TCL = $(SLICE_ROOT)/flow/scripts/slice_pdn.tcl
export SLICE_PIN_PITCH = 0.144

# ECO room: 6 um strips along the bank pin faces, half of their rows blocked
export SLICE_ECO_STRIP = 6

# Scan
export POST_FLOORPLAN_TCL = $(SLICE_ROOT)/flow/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(SLICE_ROOT)/flow/scripts/scan_stitch.tcl
export SCAN_MAX_LENGTH = 700
export SCAN_STRIPE = 5.4
export SCAN_SYNC_FIRST_STAGE = *.meta*
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R

# Spare cells: seven clusters, one beside each bank's pin face, one facing
# the log RAM's pins and two by the bin and tile pins, as many as the
# utilization ceiling leaves room for
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_ROOT)/flow/scripts/spare_cells.tcl
export SPARE_FLOP = SDFHx1_ASAP7_75t_R
export SPARE_CLOCKS = clk clk
export SPARE_GATES = NAND2xp5_ASAP7_75t_R NOR2xp33_ASAP7_75t_R INVx1_ASAP7_75t_R AOI22xp5_ASAP7_75t_R \
  OAI22xp5_ASAP7_75t_R BUFx2_ASAP7_75t_R
export SPARE_TIED_HIGH = NAND2 AOI22
export SPARE_MACRO_GAP = 3.5
export SPARE_MACRO_HALO = $(MACRO_ROWS_HALO_X)
export SPARE_PIN_REACH = 4

# Placement and routing layers
export PLACE_DENSITY = 0.60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export SKIP_REPORT_METRICS = 1

# Clock tree
# The slice takes 50 ps of the 100 ps skew budget. The tree builder reserves
# part of its bound for routing, so the bound is set below the share.
export PRE_CTS_TCL = $(SLICE_ROOT)/flow/scripts/slice_cts.tcl
export SLICE_CTS_OPTIONS = $(SLICE_ROOT)/tools/slice_cts.tcl
export SLICE_CLOCK_SKEW = 40
export SLICE_MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L

# LVT clock buffers, as at the top. With RVT ones the slice's own latency fell
# from 235 ps at SS to 125 ps at FF while the top's LVT tree fell from 150 to
# 93 ps, so a top tree balanced at SS clocked its registers 19 ps after the
# slices' at FF.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L \
  BUFx24_ASAP7_75t_L
export SLICE_MACRO_CLOCK_AHEAD = 10

# Repair after the tree
# The flow drops SDC_FILE before this step, so the constraints come in under a
# name of our own.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_ROOT)/flow/scripts/slice_repair.tcl
export SLICE_SDC_FILE = $(SLICE_ROOT)/constraints/cre_slice/func.sdc
export HOLD_SLACK_MARGIN = 10
# Setup is repaired to 30 ps beyond the period, the room that the ECO's
# forwarding mux takes on the state loop, whose placement and tree it freezes
export SETUP_SLACK_MARGIN = 30
export SLICE_PORT_BUFFER = BUFx2_ASAP7_75t_R

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_ROOT)/flow/scripts/slice_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(SLICE_ROOT)/flow/scripts/route_check.tcl
export SLICE_PIN_FACE_BLOCK = 0.15
export PRE_DETAIL_ROUTE_TCL = $(SLICE_ROOT)/flow/scripts/slice_fill.tcl

# Final report
export POST_FINAL_REPORT_TCL = $(SLICE_ROOT)/flow/scripts/slice_final.tcl
