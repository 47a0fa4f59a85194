# Layout ECO of the slice and the top on their routed base databases. Each
# stage depends on a stamp that changes only with its inputs' content.

# Limits of the ECO for each slice, as the requirements set them
ECO_MAX_ADDED := 200
ECO_MAX_MOVED := 400
ECO_ANTENNA_ROUNDS := 3

ECO_SCRIPTS := flow/scripts/eco_dump.tcl flow/scripts/eco_diff.py flow/scripts/eco_patch.tcl \
  flow/scripts/eco_route.tcl flow/scripts/dead_cells.tcl
ECO_DUMP_LEFS = $(SYNTH_LEFS) $(KIT_LEF)/fakeregfile_128x64.lef $(KIT_LEF)/fakeram_256x64.lef

# Rewrites the stamp only when the content of the inputs changes.
define eco_layout_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# $(call eco_base_stamp,BASE_FILES): the same, with the files of the routed
# base in the stamp. They are no prerequisites, so that an ECO target never
# starts a stage of the base flow, which may be under work. A base that is
# missing stops the ECO.
define eco_base_stamp
	@mkdir -p $(@D)
	@for file in $(1); do \
	  test -f $$file || { echo "$@: $$file is missing, the base layout has to be built first"; exit 1; }; \
	done
	@sha256sum $(filter-out FORCE,$^) $(1) > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# $(call eco_changes,LEVEL,BASE_ODB,NETLIST,DIFF_DIR,LIBERTY,LEF,OPTIONS): the
# logic difference of a level, as Tcl lists for the patch step. LIBERTY and
# LEF are the views of hardened blocks that the level holds, OPTIONS those of
# the difference.
define eco_changes
	@mkdir -p $(4)
	ECO_DUMP_ODB=$(2) ECO_DUMP_FILE=$(4)/base.dump $(LAYOUT_RUN) flow/scripts/eco_dump.tcl \
	  > $(4)/base_dump.log 2>&1 || { tail -20 $(4)/base_dump.log; exit 1; }
	ECO_DUMP_NETLIST=$(3) ECO_DUMP_TOP=$(1) ECO_DUMP_FILE=$(4)/patched.dump ECO_DUMP_LEFS="$(ECO_DUMP_LEFS) $(6)" \
	  ECO_DUMP_LIBS="$(LAYOUT_LIBS) $(5)" $(LAYOUT_RUN) flow/scripts/eco_dump.tcl \
	  > $(4)/patched_dump.log 2>&1 || { tail -20 $(4)/patched_dump.log; exit 1; }
	python3 flow/scripts/eco_diff.py --base $(4)/base.dump --patched $(4)/patched.dump \
	  --liberty $(LAYOUT_LIBS) $(5) --tcl $(4)/changes.tcl --report $(4)/changes.txt $(7)
endef

# $(call eco_layout,FLOW,BASE_RESULTS,RESULTS,DIFF_DIR,REPAIR): patch, place,
# repair and global route, then detailed route and the antenna rounds, into
# the database that the flow's final report takes
define eco_layout
	@mkdir -p $(3)
	cp $(2)/6_final.odb $(3)/eco_0_base.odb
	cp $(2)/6_final.sdc $(3)/eco_0_base.sdc
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_patch.tcl RUN_LOG_NAME_STEM=eco_patch \
	  ECO_CHANGES=$(CURDIR)/$(4)/changes.tcl ECO_NETS=$(CURDIR)/$(4)/rerouted.txt \
	  ECO_MAX_ADDED=$(ECO_MAX_ADDED) ECO_REPAIR=$(5)
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=eco_route \
	  ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS)
	cp $(3)/eco_0_base.sdc $(3)/6_1_fill.sdc
	cp $(3)/eco_0_base.sdc $(3)/6_final.sdc
endef

# Slice
ECO_LAYOUT_SLICE := build/eco/cre_slice
ECO_LAYOUT_SLICE_RESULTS := $(ECO_LAYOUT_SLICE)/results/asap7/cre_slice/eco
ECO_LAYOUT_SLICE_REPORTS := $(ECO_LAYOUT_SLICE)/reports/asap7/cre_slice/eco
ECO_LAYOUT_SLICE_DIFF := $(ECO_LAYOUT_SLICE)/diff
ECO_LAYOUT_SLICE_NETLIST := $(ECO_LAYOUT_SLICE)/synth/cre_slice.v
ECO_LAYOUT_SLICE_VIEWS := $(ECO_LAYOUT_SLICE)/views
ECO_SLICE_FLOW = $(LAYOUT_FLOW) DESIGN_CONFIG=$(CURDIR)/$(SLICE_CONFIG) WORK_HOME=$(CURDIR)/$(ECO_LAYOUT_SLICE) \
  FLOW_VARIANT=eco SLICE_ROOT=$(CURDIR)

$(ECO_LAYOUT_SLICE)/diff.sha: $(ECO_LAYOUT_SLICE_NETLIST) flow/scripts/eco_dump.tcl flow/scripts/eco_diff.py FORCE
	$(call eco_base_stamp,$(SLICE_RESULTS)/6_final.odb)

$(ECO_LAYOUT_SLICE)/layout.sha: $(ECO_LAYOUT_SLICE_DIFF)/changes.tcl $(SLICE_CONFIG) $(ECO_SCRIPTS) FORCE
	$(call eco_base_stamp,$(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.sdc $(SLICE_RESULTS)/6_final.def)

$(ECO_LAYOUT_SLICE)/final.sha: $(ECO_LAYOUT_SLICE_RESULTS)/6_1_fill.odb $(SLICE_CONFIG) flow/scripts/slice_final.tcl FORCE
	$(eco_layout_stamp)

$(ECO_LAYOUT_SLICE)/views.sha: $(ECO_LAYOUT_SLICE_RESULTS)/6_final.odb $(ECO_LAYOUT_SLICE_RESULTS)/6_final.spef \
  $(SLICE_SDC) flow/scripts/slice_views.tcl FORCE
	$(eco_layout_stamp)

# Logic difference between the routed base and the patched netlist
$(ECO_LAYOUT_SLICE_DIFF)/changes.tcl: $(ECO_LAYOUT_SLICE)/diff.sha
	$(call eco_changes,cre_slice,$(SLICE_RESULTS)/6_final.odb,$(ECO_LAYOUT_SLICE_NETLIST),$(ECO_LAYOUT_SLICE_DIFF))

# Patch, placement, repair and routing, with a database after each step
$(ECO_LAYOUT_SLICE_RESULTS)/6_1_fill.odb: $(ECO_LAYOUT_SLICE)/layout.sha
	$(call eco_layout,$(ECO_SLICE_FLOW),$(SLICE_RESULTS),$(ECO_LAYOUT_SLICE_RESULTS),$(ECO_LAYOUT_SLICE_DIFF),buffers)

# Final database, DEF, netlist, extraction and the GDS merge, as in the base
# flow's final stage
ECO_SLICE_FINAL_FILES := $(ECO_LAYOUT_SLICE_RESULTS)/6_final.odb $(ECO_LAYOUT_SLICE_RESULTS)/6_final.def \
  $(ECO_LAYOUT_SLICE_RESULTS)/6_final.v $(ECO_LAYOUT_SLICE_RESULTS)/6_final.spef \
  $(ECO_LAYOUT_SLICE_RESULTS)/6_final.gds
$(ECO_SLICE_FINAL_FILES) &: $(ECO_LAYOUT_SLICE)/final.sha
	$(ECO_SLICE_FLOW) do-6_report do-gds

# The ECO's own checks: cells that drive nothing, scan chains, and what
# changed against the base layout, within the limits
$(ECO_LAYOUT_SLICE)/reports/eco_compare.txt: $(ECO_SLICE_FINAL_FILES) flow/scripts/eco_check.tcl flow/scripts/eco_compare.py
	@mkdir -p $(@D)
	$(ECO_SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_check.tcl RUN_LOG_NAME_STEM=eco_check \
	  ECO_CHECK_ODB=$(CURDIR)/$(ECO_LAYOUT_SLICE_RESULTS)/6_final.odb
	python3 flow/scripts/eco_compare.py --base $(SLICE_RESULTS)/6_final.def \
	  --eco $(ECO_LAYOUT_SLICE_RESULTS)/6_final.def --report $@ \
	  --max-added $(ECO_MAX_ADDED) --max-moved $(ECO_MAX_MOVED)

# The layout of the ECO revision
ECO_SLICE_OUTPUTS := $(ECO_LAYOUT_SLICE)/final.def $(ECO_LAYOUT_SLICE)/final.gds $(ECO_LAYOUT_SLICE)/final.v \
  $(ECO_LAYOUT_SLICE)/final.odb $(ECO_LAYOUT_SLICE)/final.spef
$(ECO_SLICE_OUTPUTS) &: $(ECO_LAYOUT_SLICE)/reports/eco_compare.txt
	for suffix in def gds v odb spef; do cp $(ECO_LAYOUT_SLICE_RESULTS)/6_final.$$suffix $(ECO_LAYOUT_SLICE)/final.$$suffix; done

# Abstract and timing views of the ECO slice for the top, one corner a session
ECO_SLICE_VIEW_FILES := $(ECO_LAYOUT_SLICE_VIEWS)/cre_slice.lef $(ECO_LAYOUT_SLICE_VIEWS)/cre_slice_slow.lib \
  $(ECO_LAYOUT_SLICE_VIEWS)/cre_slice_typ.lib $(ECO_LAYOUT_SLICE_VIEWS)/cre_slice_fast.lib
$(ECO_SLICE_VIEW_FILES) &: $(ECO_LAYOUT_SLICE)/views.sha
	@mkdir -p $(ECO_LAYOUT_SLICE_VIEWS)
	for corner in slow typ fast; do \
	  $(ECO_SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    SLICE_ODB=$(CURDIR)/$(ECO_LAYOUT_SLICE_RESULTS)/6_final.odb \
	    SLICE_SPEF=$(CURDIR)/$(ECO_LAYOUT_SLICE_RESULTS)/6_final.spef \
	    SLICE_VIEWS=$(CURDIR)/$(ECO_LAYOUT_SLICE_VIEWS) SLICE_VIEW_CORNER=$$corner || exit 1; \
	done

# The ECO slice's netlist proved against the patched netlist of synthesis,
# with the scan enable held at 0
$(ECO_LAYOUT_SLICE)/equiv.v: $(ECO_LAYOUT_SLICE)/final.odb flow/scripts/write_netlist.tcl
	NETLIST_ODB=$< NETLIST_FILE=$@ $(LAYOUT_RUN) flow/scripts/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

.PHONY: eco-slice eco-slice-layout-equiv eco-slice-scan-shift eco-slice-views
eco-slice: $(ECO_SLICE_OUTPUTS)
	sed -n '1,/^outline/p' $(ECO_LAYOUT_SLICE)/reports/eco_compare.txt
	cat $(ECO_LAYOUT_SLICE_REPORTS)/final_summary.txt

eco-slice-views: $(ECO_SLICE_VIEW_FILES)

eco-slice-layout-equiv: $(ECO_LAYOUT_SLICE)/equiv.v
	SYNTH_SOURCES="$(ECO_LAYOUT_SLICE_NETLIST)" EQUIV_CLOCKS=clk EQUIV_CONSTANTS=scan_en=0 \
	  EQUIV_REMOVED_PORTS=scan_out $(EQUIV_RUN) $(ECO_LAYOUT_SLICE)/layout_equiv cre_slice $< \
	  $(ECO_LAYOUT_SLICE)/synth/stages

# Scan shift through every chain of the ECO slice, as for the base. The
# shift takes the final netlist, which has no fill cells, in place of the one
# that it would write from the database.
ECO_SCAN_WORK := build/eco/scan
eco-slice-scan-shift: $(ECO_LAYOUT_SLICE)/final.odb $(ECO_LAYOUT_SLICE)/final.v
	@mkdir -p $(ECO_SCAN_WORK)
	cp $(ECO_LAYOUT_SLICE)/final.v $(ECO_SCAN_WORK)/cre_slice.v
	$(MAKE) --no-print-directory scan-shift-slice SCAN_WORK=$(ECO_SCAN_WORK) SCAN_SLICE_ODB=$<

# Top
# The top takes the ECO slice's abstract, timing views and GDS. Its own
# netlist changes only where the patch changes it, and a path that the new
# slice views move is mended by sizing and routing alone.
ECO_LAYOUT_TOP := build/eco/cre_top
ECO_LAYOUT_TOP_RESULTS := $(ECO_LAYOUT_TOP)/results/asap7/cre_top/eco
ECO_LAYOUT_TOP_REPORTS := $(ECO_LAYOUT_TOP)/reports/asap7/cre_top/eco
ECO_LAYOUT_TOP_DIFF := $(ECO_LAYOUT_TOP)/diff
ECO_LAYOUT_TOP_NETLIST := $(ECO_LAYOUT_TOP)/synth/cre_top.v
ECO_TOP_SLICE_VIEWS := $(CURDIR)/$(ECO_LAYOUT_SLICE_VIEWS)
ECO_SLICE_LIB := $(ECO_LAYOUT_SLICE_VIEWS)/cre_slice_slow.lib
ECO_SLICE_LEF := $(ECO_LAYOUT_SLICE_VIEWS)/cre_slice.lef
ECO_TOP_FLOW = $(LAYOUT_FLOW) DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(CURDIR)/$(ECO_LAYOUT_TOP) \
  FLOW_VARIANT=eco ECO_FREE_ROOM=1 TOP_SLICE_VIEWS=$(ECO_TOP_SLICE_VIEWS) TOP_SLICE_LEF=$(ECO_TOP_SLICE_VIEWS)/cre_slice.lef \
  TOP_SLICE_LIB_SLOW=$(ECO_TOP_SLICE_VIEWS)/cre_slice_slow.lib TOP_SLICE_LIB_FAST=$(ECO_TOP_SLICE_VIEWS)/cre_slice_fast.lib

$(ECO_LAYOUT_TOP)/diff.sha: $(ECO_LAYOUT_TOP_NETLIST) $(ECO_SLICE_VIEW_FILES) flow/scripts/eco_dump.tcl \
  flow/scripts/eco_diff.py flow/eco_layout.mk FORCE
	$(call eco_base_stamp,$(TOP_RESULTS)/6_final.odb)

$(ECO_LAYOUT_TOP)/layout.sha: $(ECO_LAYOUT_TOP_DIFF)/changes.tcl $(TOP_CONFIG) $(ECO_SLICE_VIEW_FILES) $(ECO_SCRIPTS) FORCE
	$(call eco_base_stamp,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.def)

$(ECO_LAYOUT_TOP)/final.sha: $(ECO_LAYOUT_TOP_RESULTS)/6_1_fill.odb $(TOP_CONFIG) flow/scripts/top_final.tcl FORCE
	$(eco_layout_stamp)

$(ECO_LAYOUT_TOP)/gds.sha: $(ECO_LAYOUT_TOP_RESULTS)/6_final.def $(ECO_LAYOUT_SLICE)/final.gds FORCE
	$(eco_layout_stamp)

# Logic difference, with the slice as a block. The top's netlist is frozen
# but for the revision field, so the change may rewire no existing cell but
# the changed register, and its new cells carry the name that the frozen
# check exempts.
ECO_TOP_DIFF_OPTIONS := --keep-cells --prefix eco_revision_

$(ECO_LAYOUT_TOP_DIFF)/changes.tcl: $(ECO_LAYOUT_TOP)/diff.sha
	$(call eco_changes,cre_top,$(TOP_RESULTS)/6_final.odb,$(ECO_LAYOUT_TOP_NETLIST),$(ECO_LAYOUT_TOP_DIFF),$(ECO_SLICE_LIB),$(ECO_SLICE_LEF),$(ECO_TOP_DIFF_OPTIONS))

$(ECO_LAYOUT_TOP_RESULTS)/6_1_fill.odb: $(ECO_LAYOUT_TOP)/layout.sha
	$(call eco_layout,$(ECO_TOP_FLOW),$(TOP_RESULTS),$(ECO_LAYOUT_TOP_RESULTS),$(ECO_LAYOUT_TOP_DIFF),sizing)

# Final database, DEF, netlist and extraction, then the timing at both
# corners, as in the base flow
ECO_TOP_FINAL_FILES := $(ECO_LAYOUT_TOP_RESULTS)/6_final.odb $(ECO_LAYOUT_TOP_RESULTS)/6_final.def \
  $(ECO_LAYOUT_TOP_RESULTS)/6_final.v $(ECO_LAYOUT_TOP_RESULTS)/6_final.spef
$(ECO_TOP_FINAL_FILES) &: $(ECO_LAYOUT_TOP)/final.sha
	$(ECO_TOP_FLOW) do-6_report
	$(ECO_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_final.tcl RUN_LOG_NAME_STEM=6_top_timing \
	  TOP_REPORT_STAGE=6_final

# GDS with the ECO slice's layout merged in
$(ECO_LAYOUT_TOP)/final.gds: $(ECO_LAYOUT_TOP)/gds.sha
	$(ECO_TOP_FLOW) do-gds ADDITIONAL_GDS=$(CURDIR)/$(ECO_LAYOUT_SLICE)/final.gds
	cp $(ECO_LAYOUT_TOP_RESULTS)/6_final.gds $@

$(ECO_LAYOUT_TOP)/reports/eco_compare.txt: $(ECO_TOP_FINAL_FILES) flow/scripts/eco_check.tcl \
  flow/scripts/eco_compare.py
	@mkdir -p $(@D)
	$(ECO_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_check.tcl RUN_LOG_NAME_STEM=eco_check \
	  ECO_CHECK_ODB=$(CURDIR)/$(ECO_LAYOUT_TOP_RESULTS)/6_final.odb
	python3 flow/scripts/eco_compare.py --base $(TOP_RESULTS)/6_final.def \
	  --eco $(ECO_LAYOUT_TOP_RESULTS)/6_final.def --report $@ \
	  --max-added $(ECO_MAX_ADDED) --max-moved $(ECO_MAX_MOVED)

ECO_TOP_OUTPUTS := $(ECO_LAYOUT_TOP)/final.def $(ECO_LAYOUT_TOP)/final.v $(ECO_LAYOUT_TOP)/final.odb \
  $(ECO_LAYOUT_TOP)/final.spef
$(ECO_TOP_OUTPUTS) &: $(ECO_LAYOUT_TOP)/reports/eco_compare.txt
	for suffix in def v odb spef; do cp $(ECO_LAYOUT_TOP_RESULTS)/6_final.$$suffix $(ECO_LAYOUT_TOP)/final.$$suffix; done

.PHONY: eco-top
eco-top: $(ECO_TOP_OUTPUTS) $(ECO_LAYOUT_TOP)/final.gds
	sed -n '1,/^outline/p' $(ECO_LAYOUT_TOP)/reports/eco_compare.txt
	head -2 $(ECO_LAYOUT_TOP_REPORTS)/6_final_top_timing.rpt

# The ECO top's netlist proved against the patched netlist of synthesis, with
# the slices compared at their pins and the test inputs held at 0
ECO_TOP_EQUIV_LIBS = $(LAYOUT_LIBS) $(CURDIR)/$(ECO_SLICE_LIB)

$(ECO_LAYOUT_TOP)/equiv.v: $(ECO_LAYOUT_TOP)/final.odb flow/scripts/write_netlist.tcl
	NETLIST_ODB=$< NETLIST_FILE=$@ $(LAYOUT_RUN) flow/scripts/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

.PHONY: eco-top-layout-equiv eco-scan-shift
eco-top-layout-equiv: EQUIV_LIBS = $(ECO_TOP_EQUIV_LIBS)
eco-top-layout-equiv: $(ECO_LAYOUT_TOP)/equiv.v
	SYNTH_SOURCES="$(ECO_LAYOUT_TOP_NETLIST)" EQUIV_CLOCKS=clk \
	  EQUIV_CONSTANTS="scan_en=0 test_mode=0" EQUIV_REMOVED_PORTS=scan_out \
	  $(EQUIV_RUN) $(ECO_LAYOUT_TOP)/layout_equiv cre_top $< $(ECO_LAYOUT_TOP)/synth/stages

# Scan shift through all chains of the ECO top with its ECO slices
eco-scan-shift: eco-slice-scan-shift $(ECO_LAYOUT_TOP)/final.odb $(ECO_LAYOUT_TOP)/final.v
	cp $(ECO_LAYOUT_TOP)/final.v $(ECO_SCAN_WORK)/cre_top.v
	$(MAKE) --no-print-directory scan-shift-top SCAN_WORK=$(ECO_SCAN_WORK) \
	  SCAN_SLICE_ODB=$(ECO_LAYOUT_SLICE)/final.odb SCAN_TOP_ODB=$(ECO_LAYOUT_TOP)/final.odb
