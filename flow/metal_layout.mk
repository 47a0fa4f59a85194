# Metal revision: the patched top mapped onto the spare cells of the ECO
# revision's routed top, in metal and via layers alone. The slices are the
# ECO revision's.

METAL_LAYOUT_TOP := build/metal/cre_top
METAL_LAYOUT_TOP_RESULTS := $(METAL_LAYOUT_TOP)/results/asap7/cre_top/metal
METAL_LAYOUT_TOP_REPORTS := $(METAL_LAYOUT_TOP)/reports/asap7/cre_top/metal
METAL_LAYOUT_DIFF := $(METAL_LAYOUT_TOP)/diff
METAL_TOP_SOURCES = $(addprefix $(METAL_SRC)/,$(TOP_RTL))
METAL_TOP_FLOW = $(LAYOUT_FLOW) DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(CURDIR)/$(METAL_LAYOUT_TOP) \
  FLOW_VARIANT=metal TOP_SLICE_VIEWS=$(ECO_TOP_SLICE_VIEWS) TOP_SLICE_LEF=$(ECO_TOP_SLICE_VIEWS)/cre_slice.lef \
  TOP_SLICE_LIB_SLOW=$(ECO_TOP_SLICE_VIEWS)/cre_slice_slow.lib TOP_SLICE_LIB_FAST=$(ECO_TOP_SLICE_VIEWS)/cre_slice_fast.lib

# Spare cell kinds, as the layout's settings place them, with the tie cells,
# the flop that becomes a scan flop, and the clock gate that the RTL
# instantiates
METAL_SPARE_CELLS := NAND2xp5_ASAP7_75t_R NOR2xp33_ASAP7_75t_R INVx1_ASAP7_75t_R AOI22xp5_ASAP7_75t_R \
  OAI22xp5_ASAP7_75t_R BUFx2_ASAP7_75t_R TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R \
  ICGx1_ASAP7_75t_R
METAL_SPARE_LIBS := $(METAL_LAYOUT_TOP)/spare_libs

$(METAL_LAYOUT_TOP)/spare_libs.sha: $(TOP_CONFIG) flow/scripts/liberty_subset.py FORCE
	$(eco_layout_stamp)

$(METAL_SPARE_LIBS)/cells.txt: $(METAL_LAYOUT_TOP)/spare_libs.sha
	rm -rf $(METAL_SPARE_LIBS)
	mkdir -p $(METAL_SPARE_LIBS)
	python3 flow/scripts/liberty_subset.py --out $(METAL_SPARE_LIBS) --cells $(METAL_SPARE_CELLS) \
	  --liberty $(KIT_LIB)/asap7sc7p5t_*_RVT_SS_nldm_2*.lib* > $@.next
	mv $@.next $@

# The patched top synthesized from spare kinds alone, the trial synthesis
# that sizes the fix and the logic that the mapping copies. Its registers keep
# the RTL's names, as in every synthesis of the project.
METAL_SPARE_NETLIST := $(METAL_LAYOUT_TOP)/spare_synth/cre_top.v

$(METAL_LAYOUT_TOP)/spare_synth.sha: $(METAL_SRC_FILES) $(METAL_SPARE_LIBS)/cells.txt $(TOP_SDC) tools/synth.tcl \
  tools/tools.mk FORCE
	$(eco_layout_stamp)

$(METAL_SPARE_NETLIST): $(METAL_LAYOUT_TOP)/spare_synth.sha
	@mkdir -p $(@D)
	SYNTH_LIBS="$(wildcard $(METAL_SPARE_LIBS)/*.lib) $(KIT_LIB)/fakeregfile_128x64.lib $(KIT_LIB)/fakeram_256x64.lib" \
	  SYNTH_DONT_USE= FLOW_TEST_FREE=1 SYNTH_SOURCES="$(METAL_TOP_SOURCES)" \
	  $(SYNTH_RUN) cre_top $(TOP_SDC) $@ $(TOP_SLICE_LIB_SLOW) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

# Logic difference against the ECO revision's routed top, with new logic
# taken only from the spare-kind netlist
$(METAL_LAYOUT_TOP)/diff.sha: $(METAL_SPARE_NETLIST) $(ECO_SLICE_VIEW_FILES) flow/scripts/eco_dump.tcl \
  flow/scripts/eco_diff.py FORCE
	$(call eco_base_stamp,$(ECO_LAYOUT_TOP_RESULTS)/6_final.odb)

$(METAL_LAYOUT_DIFF)/changes.tcl: $(METAL_LAYOUT_TOP)/diff.sha
	$(call eco_changes,cre_top,$(ECO_LAYOUT_TOP_RESULTS)/6_final.odb,$(METAL_SPARE_NETLIST),$(METAL_LAYOUT_DIFF),$(ECO_SLICE_LIB),$(ECO_SLICE_LEF),--metal --prefix metal_)

# Mapping onto the spares, rewiring and routing of the changed nets. A new
# register's hold is estimated on placement, so it is taken to the flow's
# margin plus the room that routing and extraction may take from it.
METAL_HOLD_ROOM := 10
METAL_HOLD_BUFFERS := 4
# The changed nets' wires are edited on M2 to M4 alone: the ports' pins lie
# on M4 and the spare cells' on M1 and M2, so no lower top reaches them.
METAL_ROUTE_BOTTOM := M2
METAL_ROUTE_TOP := M4
# Mapping onto the spares, rewiring and routing of the changed nets
$(METAL_LAYOUT_TOP)/layout.sha: $(METAL_LAYOUT_DIFF)/changes.tcl $(TOP_CONFIG) flow/scripts/metal_patch.tcl \
  flow/scripts/metal_route.tcl flow/scripts/metal_wires.tcl flow/metal_layout.mk FORCE
	$(call eco_base_stamp,$(ECO_LAYOUT_TOP_RESULTS)/6_final.odb $(ECO_LAYOUT_TOP_RESULTS)/6_final.sdc)

$(METAL_LAYOUT_TOP_RESULTS)/6_1_fill.odb: $(METAL_LAYOUT_TOP)/layout.sha
	@mkdir -p $(@D)
	cp $(ECO_LAYOUT_TOP_RESULTS)/6_final.odb $(@D)/metal_0_eco.odb
	cp $(ECO_LAYOUT_TOP_RESULTS)/6_final.sdc $(@D)/metal_0_eco.sdc
	$(METAL_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/metal_patch.tcl RUN_LOG_NAME_STEM=metal_patch \
	  METAL_CHANGES=$(CURDIR)/$(METAL_LAYOUT_DIFF)/changes.tcl METAL_HOLD_ROOM=$(METAL_HOLD_ROOM) \
	  METAL_HOLD_BUFFERS=$(METAL_HOLD_BUFFERS) METAL_ROUTE_BOTTOM=$(METAL_ROUTE_BOTTOM) \
	  METAL_ROUTE_TOP=$(METAL_ROUTE_TOP)
	cp $(@D)/metal_0_eco.sdc $(@D)/6_1_fill.sdc
	cp $(@D)/metal_0_eco.sdc $(@D)/6_final.sdc

# Final database, DEF, netlist and extraction, the timing at both corners,
# and the GDS with the ECO slice's layout
$(METAL_LAYOUT_TOP)/final.sha: $(METAL_LAYOUT_TOP_RESULTS)/6_1_fill.odb $(TOP_CONFIG) flow/scripts/top_final.tcl FORCE
	$(eco_layout_stamp)

METAL_TOP_FINAL_FILES := $(METAL_LAYOUT_TOP_RESULTS)/6_final.odb $(METAL_LAYOUT_TOP_RESULTS)/6_final.def \
  $(METAL_LAYOUT_TOP_RESULTS)/6_final.v $(METAL_LAYOUT_TOP_RESULTS)/6_final.spef
$(METAL_TOP_FINAL_FILES) &: $(METAL_LAYOUT_TOP)/final.sha
	$(METAL_TOP_FLOW) do-6_report
	$(METAL_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_final.tcl RUN_LOG_NAME_STEM=6_top_timing \
	  TOP_REPORT_STAGE=6_final

$(METAL_LAYOUT_TOP)/gds.sha: $(METAL_LAYOUT_TOP_RESULTS)/6_final.def $(ECO_LAYOUT_SLICE)/final.gds FORCE
	$(eco_layout_stamp)

$(METAL_LAYOUT_TOP)/final.gds: $(METAL_LAYOUT_TOP)/gds.sha
	$(METAL_TOP_FLOW) do-gds ADDITIONAL_GDS=$(CURDIR)/$(ECO_LAYOUT_SLICE)/final.gds
	cp $(METAL_LAYOUT_TOP_RESULTS)/6_final.gds $@

# The fix's own checks: cells against the ECO revision's layout (none added,
# removed or moved), scan chains, and the layers whose net shapes changed
$(METAL_LAYOUT_TOP)/reports/metal_layers.txt: $(METAL_TOP_FINAL_FILES) $(ECO_LAYOUT_TOP)/final.def \
  flow/scripts/eco_check.tcl flow/scripts/eco_compare.py flow/scripts/metal_layers.py
	@mkdir -p $(@D)
	$(METAL_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_check.tcl RUN_LOG_NAME_STEM=metal_check \
	  ECO_CHECK_ODB=$(CURDIR)/$(METAL_LAYOUT_TOP_RESULTS)/6_final.odb \
	  ECO_CHECK_IDLE=$(CURDIR)/$(METAL_LAYOUT_TOP_REPORTS)/metal_idle.txt
	python3 flow/scripts/eco_compare.py --base $(ECO_LAYOUT_TOP)/final.def \
	  --eco $(METAL_LAYOUT_TOP_RESULTS)/6_final.def --report $(@D)/metal_compare.txt --max-added 0 --max-moved 0
	python3 flow/scripts/metal_layers.py --before $(ECO_LAYOUT_TOP)/final.def \
	  --after $(METAL_LAYOUT_TOP_RESULTS)/6_final.def > $@.next
	mv $@.next $@

# The mask count of the fix: the metal and via layers whose drawn shapes
# differ between the ECO and the metal revision's GDS, with the same cells in
# the same places (the per-net count above reads the router's shapes and
# leaves out the via landings' own metal)
$(METAL_LAYOUT_TOP)/reports/metal_masks.txt: $(METAL_LAYOUT_TOP)/final.gds $(ECO_LAYOUT_TOP)/final.gds \
  flow/scripts/metal_masks.py
	@mkdir -p $(@D)
	$(PYTHON) flow/scripts/metal_masks.py --before $(ECO_LAYOUT_TOP)/final.gds --after $(METAL_LAYOUT_TOP)/final.gds \
	  --technology $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --picture $(@D)/metal_masks.png \
	  --detail $(@D)/metal_masks_detail.png > $@.next
	mv $@.next $@

# The pictures of the changed shapes (over the die, grown to show, and the
# largest group at size), for the run record
METAL_MASKS_IMAGES ?= runs/images/cre_top_metal_masks
.PHONY: metal-masks-images
metal-masks-images: $(METAL_LAYOUT_TOP)/reports/metal_masks.txt
	@mkdir -p $(dir $(METAL_MASKS_IMAGES))
	cp $(METAL_LAYOUT_TOP)/reports/metal_masks.png $(METAL_MASKS_IMAGES).png
	cp $(METAL_LAYOUT_TOP)/reports/metal_masks_detail.png $(METAL_MASKS_IMAGES)_detail.png

METAL_TOP_OUTPUTS := $(METAL_LAYOUT_TOP)/final.def $(METAL_LAYOUT_TOP)/final.v $(METAL_LAYOUT_TOP)/final.odb \
  $(METAL_LAYOUT_TOP)/final.spef
$(METAL_TOP_OUTPUTS) &: $(METAL_LAYOUT_TOP)/reports/metal_layers.txt
	for suffix in def v odb spef; do cp $(METAL_LAYOUT_TOP_RESULTS)/6_final.$$suffix $(METAL_LAYOUT_TOP)/final.$$suffix; done

# The metal revision's slices are the ECO revision's files
$(METAL_WORK)/cre_slice:
	@mkdir -p $(METAL_WORK)
	ln -sfn ../eco/cre_slice $@

.PHONY: metal-spare-synth metal-top metal-top-views
metal-spare-synth: $(METAL_SPARE_NETLIST)
	cat $(METAL_LAYOUT_TOP)/spare_synth/results.txt

metal-top: $(METAL_TOP_OUTPUTS) $(METAL_LAYOUT_TOP)/final.gds $(METAL_WORK)/cre_slice \
  $(METAL_LAYOUT_TOP)/reports/metal_masks.txt
	cat $(METAL_LAYOUT_TOP_REPORTS)/metal_patch.txt | sed -n '1,/^nets/p'
	cat $(METAL_LAYOUT_TOP)/reports/metal_layers.txt
	cat $(METAL_LAYOUT_TOP)/reports/metal_masks.txt
	head -2 $(METAL_LAYOUT_TOP_REPORTS)/6_final_top_timing.rpt

# The fix's report, with the pairs of new registers and spare flops, comes
# with its database
$(METAL_LAYOUT_TOP_REPORTS)/metal_patch.txt: $(METAL_LAYOUT_TOP_RESULTS)/6_1_fill.odb ;

# The metal top's netlist proved against the patched netlist of synthesis,
# with the slices compared at their pins and the test inputs held at 0. The
# proof's copy of the netlist names the spare flops of new registers after
# them (write_netlist.tcl).

$(METAL_LAYOUT_TOP)/equiv.v: $(METAL_LAYOUT_TOP)/final.odb $(METAL_LAYOUT_TOP_REPORTS)/metal_patch.txt \
  flow/scripts/write_netlist.tcl
	NETLIST_ODB=$< NETLIST_FILE=$@ NETLIST_PAIRS=$(METAL_LAYOUT_TOP_REPORTS)/metal_patch.txt $(LAYOUT_RUN) flow/scripts/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

.PHONY: metal-top-layout-equiv metal-scan-shift
metal-top-layout-equiv: EQUIV_LIBS = $(ECO_TOP_EQUIV_LIBS)
metal-top-layout-equiv: $(METAL_LAYOUT_TOP)/equiv.v
	SYNTH_SOURCES="$(METAL_TOP_NETLIST)" EQUIV_CLOCKS=clk \
	  EQUIV_CONSTANTS="scan_en=0 test_mode=0" EQUIV_REMOVED_PORTS=scan_out \
	  $(EQUIV_RUN) $(METAL_LAYOUT_TOP)/layout_equiv cre_top $< $(METAL_TOP_WORK)/synth/stages

# Scan shift through every chain of the metal top and its ECO slices. The
# shift takes the final netlists, which have no fill cells.
METAL_SCAN_WORK := $(METAL_WORK)/scan
metal-scan-shift: $(METAL_LAYOUT_TOP)/final.odb $(METAL_LAYOUT_TOP)/final.v $(ECO_LAYOUT_SLICE)/final.odb \
  $(ECO_LAYOUT_SLICE)/final.v
	@mkdir -p $(METAL_SCAN_WORK)
	cp $(ECO_LAYOUT_SLICE)/final.v $(METAL_SCAN_WORK)/cre_slice.v
	cp $(METAL_LAYOUT_TOP)/final.v $(METAL_SCAN_WORK)/cre_top.v
	$(MAKE) --no-print-directory scan-shift SCAN_WORK=$(METAL_SCAN_WORK) \
	  SCAN_SLICE_ODB=$(ECO_LAYOUT_SLICE)/final.odb SCAN_TOP_ODB=$(METAL_LAYOUT_TOP)/final.odb

# Abstract and timing views of the metal top, one corner a session
METAL_TOP_VIEWS := $(METAL_LAYOUT_TOP)/views
METAL_TOP_VIEW_FILES := $(METAL_TOP_VIEWS)/cre_top.lef $(METAL_TOP_VIEWS)/cre_top_slow.lib \
  $(METAL_TOP_VIEWS)/cre_top_typ.lib $(METAL_TOP_VIEWS)/cre_top_fast.lib

$(METAL_TOP_VIEW_FILES) &: $(METAL_LAYOUT_TOP_RESULTS)/6_final.def flow/scripts/top_views.tcl
	@mkdir -p $(METAL_TOP_VIEWS)
	for corner in slow typ fast; do \
	  $(METAL_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    TOP_VIEWS=$(CURDIR)/$(METAL_TOP_VIEWS) TOP_VIEW_CORNER=$$corner || exit 1; \
	done

metal-top-views: $(METAL_TOP_VIEW_FILES)
