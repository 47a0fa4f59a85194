# cre_slice: synthesis, then the layout stages up to placement and the
# abstract views for the top. Each stage depends on a stamp that changes only
# with its inputs' content.

SLICE_CONFIG := flow/cre_slice/config.mk
SLICE_WORK := build/cre_slice
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/cre_slice/base
SLICE_NETLIST := $(SLICE_WORK)/synth/cre_slice.v
SLICE_SDC := constraints/cre_slice/func.sdc
SLICE_SHIFT_SDC := constraints/cre_slice/shift.sdc
SLICE_VIEWS := $(SLICE_WORK)/views
SLICE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cre_slice.json"))["files"]))')

# The layout flow on our netlist, from its first stage
SLICE_FLOW = $(LAYOUT_FLOW) DESIGN_CONFIG=$(CURDIR)/$(SLICE_CONFIG) WORK_HOME=$(CURDIR)/$(SLICE_WORK) \
  SLICE_ROOT=$(CURDIR) \
  -o $(CURDIR)/$(SLICE_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(SLICE_RESULTS)/1_2_yosys.sdc

# Stage inputs
SLICE_SYNTH_INPUTS = $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk
SLICE_FLOORPLAN_INPUTS = $(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_CONFIG) \
  flow/scripts/slice_floorplan.tcl flow/scripts/slice_macros.tcl flow/scripts/slice_pins.tcl \
  flow/scripts/slice_tapcell.tcl flow/scripts/slice_pdn.tcl flow/scripts/scan_swap.tcl
SLICE_GLOBAL_PLACE_INPUTS = $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_SDC) $(SLICE_CONFIG) \
  flow/scripts/spare_cells.tcl flow/scripts/scan_stitch.tcl flow/scripts/dead_cells.tcl
SLICE_PLACE_INPUTS = $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_SDC) $(SLICE_CONFIG)
SLICE_CTS_INPUTS = $(SLICE_RESULTS)/3_place.odb $(SLICE_SDC) $(SLICE_CONFIG) flow/scripts/slice_cts.tcl \
  flow/scripts/slice_repair.tcl flow/scripts/scan_reorder.tcl tools/slice_cts.tcl flow/scripts/dead_cells.tcl
SLICE_GLOBAL_ROUTE_INPUTS = $(SLICE_RESULTS)/4_cts.odb $(SLICE_CONFIG) flow/scripts/slice_route.tcl \
  flow/scripts/route_check.tcl flow/scripts/dead_cells.tcl
SLICE_ROUTE_INPUTS = $(SLICE_RESULTS)/5_1_grt.odb $(SLICE_CONFIG) flow/scripts/slice_fill.tcl
SLICE_FINAL_INPUTS = $(SLICE_RESULTS)/5_route.odb $(SLICE_CONFIG) flow/scripts/slice_final.tcl
SLICE_VIEW_INPUTS = $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.spef $(SLICE_SDC) \
  flow/scripts/slice_views.tcl

# Rewrites the stamp only when the content of the inputs changes.
define slice_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

$(SLICE_WORK)/synth.sha: $(SLICE_SYNTH_INPUTS) FORCE
	$(slice_stamp)

$(SLICE_WORK)/floorplan.sha: $(SLICE_FLOORPLAN_INPUTS) FORCE
	$(slice_stamp)

$(SLICE_WORK)/global_place.sha: $(SLICE_GLOBAL_PLACE_INPUTS) FORCE
	$(slice_stamp)

$(SLICE_WORK)/place.sha: $(SLICE_PLACE_INPUTS) FORCE
	$(slice_stamp)

$(SLICE_WORK)/cts.sha: $(SLICE_CTS_INPUTS) FORCE
	$(slice_stamp)

$(SLICE_WORK)/global_route.sha: $(SLICE_GLOBAL_ROUTE_INPUTS) FORCE
	$(slice_stamp)

$(SLICE_WORK)/route.sha: $(SLICE_ROUTE_INPUTS) FORCE
	$(slice_stamp)

$(SLICE_WORK)/final.sha: $(SLICE_FINAL_INPUTS) FORCE
	$(slice_stamp)

$(SLICE_WORK)/views.sha: $(SLICE_VIEW_INPUTS) FORCE
	$(slice_stamp)

# Synthesis, and the count of cells, flops, area and thresholds
$(SLICE_NETLIST): $(SLICE_WORK)/synth.sha
	@mkdir -p $(@D)
	FLOW_TEST_FREE=1 SYNTH_SOURCES="$(SLICE_RTL)" $(SYNTH_RUN) cre_slice $(SLICE_SDC) $@ > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-04" $(@D)/synth.log
	python3 flow/scripts/netlist_summary.py $@ --lef $(SYNTH_LEFS) $(KIT_LEF)/fakeregfile_128x64.lef \
	  $(KIT_LEF)/fakeram_256x64.lef > $(@D)/summary.txt; status=$$?; cat $(@D)/summary.txt; exit $$status

# Floorplan: outline, macros, pins, taps, supply grid and the scan flops
$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_WORK)/floorplan.sha
	@mkdir -p $(@D)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_FLOW) do-1_synth do-floorplan

# Global placement and the scan stitch
$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_WORK)/global_place.sha
	$(SLICE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair and detailed placement
$(SLICE_RESULTS)/3_place.odb: $(SLICE_WORK)/place.sha
	$(SLICE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree, the SRAMs on the register tree, and repair at both corners
$(SLICE_RESULTS)/4_cts.odb: $(SLICE_WORK)/cts.sha
	$(SLICE_FLOW) do-4_1_cts do-4_cts

# Global route, with repair on its wires
$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_WORK)/global_route.sha
	$(SLICE_FLOW) do-5_1_grt

# Fill, detailed route and the antenna check
$(SLICE_RESULTS)/5_route.odb: $(SLICE_WORK)/route.sha
	$(SLICE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF, extraction and the GDS merge
SLICE_FINAL_FILES := $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.def \
  $(SLICE_RESULTS)/6_final.spef $(SLICE_RESULTS)/6_final.gds
$(SLICE_FINAL_FILES) &: $(SLICE_WORK)/final.sha
	$(SLICE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# The layout that sign-off reads
$(SLICE_WORK)/final.def: $(SLICE_RESULTS)/6_final.def
	cp $< $@

$(SLICE_WORK)/final.gds: $(SLICE_RESULTS)/6_final.gds
	cp $< $@

# Picture of the routed slice
doc/images/cre_slice_routed.png: $(SLICE_WORK)/final.def flow/scripts/slice_image.tcl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SLICE_DEF=$(SLICE_WORK)/final.def SLICE_IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/scripts/slice_image.tcl

# Abstract and timing views of the routed slice, one corner a session
SLICE_VIEW_FILES := $(SLICE_VIEWS)/cre_slice.lef $(SLICE_VIEWS)/cre_slice_slow.lib \
  $(SLICE_VIEWS)/cre_slice_typ.lib $(SLICE_VIEWS)/cre_slice_fast.lib $(SLICE_VIEWS)/cre_slice_register_latency.txt
$(SLICE_VIEW_FILES) &: $(SLICE_WORK)/views.sha
	@mkdir -p $(SLICE_VIEWS)
	for corner in slow typ fast; do \
	  $(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    SLICE_ODB=$(CURDIR)/$(SLICE_RESULTS)/6_final.odb SLICE_SPEF=$(CURDIR)/$(SLICE_RESULTS)/6_final.spef \
	    SLICE_VIEWS=$(CURDIR)/$(SLICE_VIEWS) SLICE_VIEW_CORNER=$$corner || exit 1; \
	done

# Checks of a saved stage: each mode's constraints (function as sign-off
# reads it, function with the test inputs free as the flow reads it, and
# shift), then the floorplan and scan targets and the spare cells.
define slice_stage_checks
	CHECK_ODB=$(1) CHECK_SDC=$(SLICE_SDC) CHECK_LIBS="$(LAYOUT_LIBS)" \
	  $(LAYOUT_RUN) flow/scripts/check_constraints.tcl
	FLOW_TEST_FREE=1 CHECK_ODB=$(1) CHECK_SDC=$(SLICE_SDC) CHECK_LIBS="$(LAYOUT_LIBS)" \
	  $(LAYOUT_RUN) flow/scripts/check_constraints.tcl
	CHECK_ODB=$(1) CHECK_SDC=$(SLICE_SHIFT_SDC) CHECK_LIBS="$(LAYOUT_LIBS)" \
	  $(LAYOUT_RUN) flow/scripts/check_constraints.tcl
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  SLICE_ODB=$(CURDIR)/$(1) SLICE_CHECK_STAGE=$(2)
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_spares.tcl RUN_LOG_NAME_STEM=check_spares \
	  CHECK_ODB=$(CURDIR)/$(1) CHECK_STAGE=$(2)
endef

# Timing of the placed slice at the slow corner
$(SLICE_WORK)/reports/placed_timing.txt: $(SLICE_RESULTS)/3_place.odb flow/scripts/slice_timing.tcl
	@mkdir -p $(@D)
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_timing.tcl RUN_LOG_NAME_STEM=placed_timing \
	  SLICE_STAGE=3_place SLICE_TIMING_REPORT=$(CURDIR)/$(SLICE_WORK)/reports/placed_paths.rpt \
	  SLICE_TIMING_SUMMARY=$(CURDIR)/$@

# The netlist of global placement, scan stitched, proved against the RTL
$(SLICE_WORK)/global_place.v: $(SLICE_RESULTS)/3_3_place_gp.odb flow/scripts/write_netlist.tcl
	NETLIST_ODB=$< NETLIST_FILE=$@ $(LAYOUT_RUN) flow/scripts/write_netlist.tcl

.PHONY: slice-equiv
slice-equiv: $(SLICE_WORK)/global_place.v
	SYNTH_SOURCES="$(SLICE_RTL)" EQUIV_CLOCKS=clk EQUIV_CONSTANTS=scan_en=0 EQUIV_REMOVED_PORTS=scan_out \
	  $(EQUIV_RUN) $(SLICE_WORK)/equiv cre_slice $< $(SLICE_WORK)/synth/stages

# The placed slice as DEF, for the early sign-off run
$(SLICE_WORK)/cre_slice_placed.def: $(SLICE_RESULTS)/3_place.odb flow/scripts/write_def.tcl
	DEF_ODB=$< DEF_FILE=$@ $(LAYOUT_RUN) flow/scripts/write_def.tcl

.PHONY: slice-synth slice-floorplan slice-global-place slice-place slice-views slice-check slice-timing
.PHONY: slice-cts slice-global-route slice-route slice-final slice-image slice-signoff slice-early ci-slice-place FORCE
slice-synth: $(SLICE_NETLIST)
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-global-place: $(SLICE_RESULTS)/3_3_place_gp.odb
slice-place: $(SLICE_RESULTS)/3_place.odb
slice-cts: $(SLICE_RESULTS)/4_cts.odb
slice-global-route: $(SLICE_RESULTS)/5_1_grt.odb
slice-route: $(SLICE_RESULTS)/5_route.odb
slice-final: $(SLICE_WORK)/final.def $(SLICE_WORK)/final.gds
slice-image: doc/images/cre_slice_routed.png
slice-views: $(SLICE_VIEW_FILES)
slice-timing: $(SLICE_WORK)/reports/placed_timing.txt
	cat $<

slice-check: $(SLICE_RESULTS)/3_place.odb
	$(call slice_stage_checks,$(SLICE_RESULTS)/3_place.odb,placed)

slice-early: $(SLICE_WORK)/cre_slice_placed.def
	signoff run signoff/cre_slice.toml --early $<
	signoff run signoff/cre_slice_935.toml --early $<

# The whole sign-off run on the routed slice
slice-signoff: $(SLICE_WORK)/final.def $(SLICE_WORK)/final.gds
	$(SIGNOFF) run signoff/cre_slice.toml -j $(SIGNOFF_CORES) --out build/signoff/cre_slice-base

# CI: synthesis, floorplan and global placement of the slice, the checks of
# that stage, and the proof of its netlist against the RTL
ci-slice-place: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(call slice_stage_checks,$(SLICE_RESULTS)/3_3_place_gp.odb,global)
	$(MAKE) --no-print-directory slice-equiv

FORCE:
