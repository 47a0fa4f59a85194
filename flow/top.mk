# cre_top: synthesis with the slices as black boxes, then the layout stages

TOP_CONFIG := flow/cre_top/config.mk
TOP_WORK := build/cre_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/cre_top/base
TOP_NETLIST := $(TOP_WORK)/synth/cre_top.v
TOP_SDC := constraints/cre_top/func.sdc
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

TOP_SLICE_VIEWS ?= build/cre_slice/views
TOP_SLICE_LEF ?= $(TOP_SLICE_VIEWS)/cre_slice.lef
TOP_SLICE_LIB_SLOW ?= $(TOP_SLICE_VIEWS)/cre_slice_slow.lib
TOP_SLICE_LIB_FAST ?= $(TOP_SLICE_VIEWS)/cre_slice_fast.lib
TOP_SLICE_REGISTER_LATENCY ?= $(TOP_SLICE_VIEWS)/cre_slice_register_latency.txt
TOP_SLICE_GDS ?= build/cre_slice/final.gds
export TOP_SLICE_LEF TOP_SLICE_LIB_SLOW TOP_SLICE_LIB_FAST TOP_SLICE_REGISTER_LATENCY

# The layout flow on our netlist, from its first stage
TOP_FLOW = $(LAYOUT_FLOW) DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(CURDIR)/$(TOP_WORK) \
  -o $(CURDIR)/$(TOP_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(TOP_RESULTS)/1_2_yosys.sdc

# Stage inputs
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk $(TOP_SLICE_LIB_SLOW)
TOP_FLOORPLAN_INPUTS = $(TOP_NETLIST) $(TOP_CONFIG) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SLOW) \
  $(TOP_SLICE_LIB_FAST) flow/scripts/top_floorplan.py flow/scripts/top_floorplan.tcl \
  flow/scripts/top_tapcell.tcl flow/scripts/top_pdn.tcl flow/scripts/scan_swap.tcl
TOP_PLACE_INPUTS = $(TOP_RESULTS)/2_floorplan.odb $(TOP_CONFIG) flow/cre_top/layer_rc.tcl flow/scripts/spare_cells.tcl \
  flow/scripts/scan_stitch.tcl \
  flow/scripts/top_place_repair.tcl flow/scripts/top_timing.tcl flow/scripts/dead_cells.tcl
TOP_CTS_INPUTS = $(TOP_RESULTS)/3_place.odb $(TOP_CONFIG) $(TOP_SDC) flow/scripts/top_cts.tcl \
  flow/scripts/top_repair.tcl flow/scripts/hold_cells.tcl tools/top_cts.tcl flow/scripts/dead_cells.tcl
TOP_GRT_INPUTS = $(TOP_RESULTS)/4_cts.odb $(TOP_CONFIG) flow/scripts/top_route.tcl flow/scripts/top_final.tcl \
  flow/scripts/top_grt_repair.tcl flow/scripts/dead_cells.tcl
TOP_ROUTE_INPUTS = $(TOP_RESULTS)/5_1_grt.odb $(TOP_CONFIG) flow/scripts/top_fill.tcl flow/scripts/top_clock_eco.tcl \
  flow/scripts/hold_cells.tcl $(TOP_SLICE_VIEWS)/cre_slice_register_latency.txt
TOP_FINAL_INPUTS = $(TOP_RESULTS)/5_route.odb $(TOP_CONFIG) flow/scripts/top_final.tcl
TOP_GDS_INPUTS = $(TOP_WORK)/final.def $(TOP_SLICE_GDS)

# Each stage depends on a stamp that is rewritten only when the content of its
# inputs changes.
define top_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

$(TOP_WORK)/synth.sha: $(TOP_SYNTH_INPUTS) FORCE
	$(top_stamp)

$(TOP_WORK)/floorplan.sha: $(TOP_FLOORPLAN_INPUTS) FORCE
	$(top_stamp)

$(TOP_WORK)/place.sha: $(TOP_PLACE_INPUTS) FORCE
	$(top_stamp)

$(TOP_WORK)/cts.sha: $(TOP_CTS_INPUTS) FORCE
	$(top_stamp)

$(TOP_WORK)/grt.sha: $(TOP_GRT_INPUTS) FORCE
	$(top_stamp)

$(TOP_WORK)/route.sha: $(TOP_ROUTE_INPUTS) FORCE
	$(top_stamp)

$(TOP_WORK)/final.sha: $(TOP_FINAL_INPUTS) FORCE
	$(top_stamp)

$(TOP_WORK)/gds.sha: $(TOP_GDS_INPUTS) FORCE
	$(top_stamp)

# Synthesis
$(TOP_NETLIST): $(TOP_WORK)/synth.sha
	@mkdir -p $(@D)
	FLOW_TEST_FREE=1 SYNTH_SOURCES="$(TOP_RTL)" $(SYNTH_RUN) cre_top $(TOP_SDC) $@ $(TOP_SLICE_LIB_SLOW)

# Floorplan: slices, pins, taps, supply grid and the scan flops
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_WORK)/floorplan.sha
	@mkdir -p $(@D)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan

# Placement: global placement, scan stitch, repair and detailed placement,
# then the placed timing at both corners
$(TOP_RESULTS)/3_place.odb: $(TOP_WORK)/place.sha
	$(TOP_FLOW) do-place
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_timing.tcl RUN_LOG_NAME_STEM=3_top_timing

# Clock tree, then repair at both corners against the port budgets that
# follow it
$(TOP_RESULTS)/4_cts.odb: $(TOP_WORK)/cts.sha
	$(TOP_FLOW) do-cts

# Global routing with repair on its parasitics, then its timing
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_WORK)/grt.sha
	$(TOP_FLOW) do-5_1_grt
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_final.tcl RUN_LOG_NAME_STEM=5_top_timing \
	  TOP_REPORT_STAGE=5_1_grt

# Detailed routing, antenna check and fill in every row
$(TOP_RESULTS)/5_route.odb: $(TOP_WORK)/route.sha
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF and netlist, then the extracted timing at both corners
$(TOP_RESULTS)/6_final.def: $(TOP_WORK)/final.sha
	$(TOP_FLOW) do-finish
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_final.tcl RUN_LOG_NAME_STEM=6_top_timing \
	  TOP_REPORT_STAGE=6_final

# The DEF that sign-off reads
$(TOP_WORK)/final.def: $(TOP_RESULTS)/6_final.def
	cp $< $@

# GDS with the slice's layout merged in. It needs the routed slice.
$(TOP_WORK)/final.gds: $(TOP_WORK)/gds.sha
	$(TOP_FLOW) do-gds ADDITIONAL_GDS=$(CURDIR)/$(TOP_SLICE_GDS)
	cp $(TOP_RESULTS)/6_final.gds $@

# Hand-off views of the routed top: abstract and timing views, one corner a
# session
TOP_VIEWS := $(TOP_WORK)/views
TOP_VIEW_FILES := $(TOP_VIEWS)/cre_top.lef $(TOP_VIEWS)/cre_top_slow.lib $(TOP_VIEWS)/cre_top_typ.lib \
  $(TOP_VIEWS)/cre_top_fast.lib
$(TOP_VIEW_FILES) &: $(TOP_RESULTS)/6_final.def flow/scripts/top_views.tcl
	@mkdir -p $(TOP_VIEWS)
	for corner in slow typ fast; do \
	  $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    TOP_VIEWS=$(CURDIR)/$(TOP_VIEWS) TOP_VIEW_CORNER=$$corner || exit 1; \
	done

# The placed layout as DEF, for the early sign-off run and the picture
$(TOP_WORK)/cre_top_placed.def: $(TOP_RESULTS)/3_place.odb flow/scripts/top_write_def.tcl
	TOP_ODB=$< TOP_DEF=$@ $(LAYOUT_RUN) flow/scripts/top_write_def.tcl

doc/images/cre_top_placed.png: $(TOP_WORK)/cre_top_placed.def flow/scripts/top_image.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_DEF=$< TOP_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -exit flow/scripts/top_image.tcl

doc/images/cre_top_routed.png: $(TOP_WORK)/final.def flow/scripts/top_image.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_DEF=$< TOP_IMAGE=$@ TOP_IMAGE_LAYERS="M4 M7" \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/scripts/top_image.tcl

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-gds top-def top-image
.PHONY: top-routed-image top-views
.PHONY: top-early top-timing FORCE
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_WORK)/final.def
top-routed-image: doc/images/cre_top_routed.png
top-gds: $(TOP_WORK)/final.gds
top-views: $(TOP_VIEW_FILES)
top-def: $(TOP_WORK)/cre_top_placed.def
top-image: doc/images/cre_top_placed.png

# Placed timing, with the worst paths
top-timing: $(TOP_RESULTS)/3_place.odb
	@cat $(TOP_WORK)/reports/asap7/cre_top/base/3_top_timing.rpt

# Constraints and taps of the placed top, as CI runs them
top-early: $(TOP_WORK)/cre_top_placed.def
	signoff run signoff/cre_top.toml --early $<
	signoff run signoff/cre_top_935.toml --early $<

# Spare cells of the placed top
.PHONY: top-check
top-check: $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_spares.tcl RUN_LOG_NAME_STEM=check_spares \
	  CHECK_ODB=$(CURDIR)/$<

FORCE:

# Nets across the slices, the column gaps and the channel between the rows,
# by bus, on the top's global routes. The database is read as it stands and
# is no prerequisite: as one, it would bring in the stamps of every stage
# before it, and a changed source would rebuild the top.
.PHONY: top-crossings
top-crossings:
	@mkdir -p $(TOP_WORK)/reports
	CROSSINGS_ODB=$(TOP_RESULTS)/5_1_grt.odb CROSSINGS_REPORT=$(TOP_WORK)/reports/crossings.txt \
	  $(LAYOUT_RUN) flow/scripts/top_crossings.tcl

# Plan of the routed top for the README: the slices with their pin edges and
# the top's cells in the bands and the channel. The DEF is read as it stands
# and is no prerequisite, so that the picture never rebuilds the top.
TOP_PLAN_DEF ?= $(TOP_WORK)/final.def
TOP_PLAN_IMAGE ?= doc/images/cre_top_plan.png
TOP_PLAN_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_SLICE_LEF)
.PHONY: top-plan-image
top-plan-image:
	@mkdir -p $(dir $(TOP_PLAN_IMAGE))
	$(PYTHON) flow/scripts/top_plan_image.py --def $(TOP_PLAN_DEF) --lef $(TOP_PLAN_LEFS) -- $(TOP_PLAN_IMAGE)

# Heat maps of the global route per gcell, M7 beside the horizontal layers,
# from the capacity and usage that the router stored in the database. Give
# TOP_CONGESTION_ODB and TOP_CONGESTION_IMAGE to draw another build.
TOP_CONGESTION_ODB ?= $(TOP_RESULTS)/5_1_grt.odb
TOP_CONGESTION_IMAGE ?= runs/images/cre_top_congestion.png
.PHONY: top-congestion-image
top-congestion-image:
	@mkdir -p $(dir $(TOP_CONGESTION_IMAGE))
	table=$$(mktemp) && \
	CONGESTION_ODB=$(TOP_CONGESTION_ODB) CONGESTION_FILE=$$table $(LAYOUT_RUN) flow/scripts/top_congestion.tcl && \
	$(PYTHON) flow/scripts/top_congestion_image.py $$table $(TOP_CONGESTION_IMAGE); \
	status=$$?; rm -f $$table; exit $$status

# Trace of the setup repair after placement: every endpoint's setup slack at
# SS on the placement before the repair, as the flow estimates it and in the
# other views that TOP_TRACE_VIEWS names (signal RC of the routed layers, the
# slices' own clock latency), against the routed top. The databases are read
# as they stand and are no prerequisites.
TOP_TRACE := $(TOP_WORK)/trace
TOP_TRACE_RC ?=
TOP_TRACE_LATENCY ?=
.PHONY: top-trace-slack
top-trace-slack:
	@mkdir -p $(TOP_TRACE)
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_trace_slack.tcl RUN_LOG_NAME_STEM=trace_$(TOP_TRACE_NAME) \
	  TRACE_STAGE=$(TOP_TRACE_STAGE) TRACE_FILE=$(CURDIR)/$(TOP_TRACE)/$(TOP_TRACE_NAME).txt \
	  TRACE_SIGNAL_RC="$(TOP_TRACE_RC)" TRACE_SLICE_LATENCY="$(TOP_TRACE_LATENCY)"

# Each cell that a repair added to the top, traced back to its driver and on
# to its loads, from the database TOP_TRACE_DB (read as it stands)
TOP_TRACE_DB ?= 6_final.odb
.PHONY: top-trace-cells
top-trace-cells:
	@mkdir -p $(TOP_TRACE)
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_trace_cells.tcl RUN_LOG_NAME_STEM=trace_cells \
	  TRACE_CELLS_DB=$(TOP_TRACE_DB) TRACE_CELLS=$(CURDIR)/$(TOP_TRACE)/cells_$(basename $(TOP_TRACE_DB)).txt

# The hold path through each hold buffer of the routed top
.PHONY: top-trace-hold
top-trace-hold:
	@mkdir -p $(TOP_TRACE)
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_trace_hold.tcl RUN_LOG_NAME_STEM=trace_hold \
	  TRACE_HOLD=$(CURDIR)/$(TOP_TRACE)/hold.txt

# Routed length of the top's signal nets by layer, and the resistance and
# capacitance a micron that they give (the figures behind TOP_SIGNAL_WIRE_R
# and TOP_SIGNAL_WIRE_C). The DEF is read as it stands.
.PHONY: top-net-layers
top-net-layers:
	$(PYTHON) flow/scripts/net_layers.py $(TOP_WORK)/final.def $(FLOW_HOME)/platforms/asap7/setRC.tcl

# Goals of the top's area and power recovery, on the built top, its sign-off
# reports and the flat timing; a missed goal is open only under its key in
# signoff/pending
TOP_GOALS_SIGNOFF ?= build/signoff/cre_top-base
TOP_GOALS_SLICE_SIGNOFF ?= build/signoff/cre_slice-base
.PHONY: top-goals
top-goals:
	$(PYTHON) flow/scripts/top_goals.py --synth $(TOP_NETLIST) --routed $(TOP_RESULTS)/6_final.v \
	  --top-report $(TOP_GOALS_SIGNOFF)/report.json --slice-report $(TOP_GOALS_SLICE_SIGNOFF)/report.json \
	  --flat-setup build/flat/timing_func_SS.rpt --flat-hold build/flat/timing_func_FF.rpt \
	  --grt-log $(TOP_WORK)/logs/asap7/cre_top/base/5_1_grt.log \
	  --route-log $(TOP_WORK)/logs/asap7/cre_top/base/5_2_route.log --pending signoff/pending
