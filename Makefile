# antakya-cre: model, simulation, layout and sign-off of the slice and the top
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

# Speed grades. Each built layout is signed off at 850 MHz (cre_slice,
# cre_top) and at 935 MHz (cre_slice_935, cre_top_935). Layout closes at the
# faster grade, and the checks of a layout read the constraints at its clock;
# each grade's own checks set the period that they judge.
GRADE_850_PERIOD := 1176
GRADE_935_PERIOD := 1069
export CRE_CLK_PERIOD ?= $(GRADE_935_PERIOD)

include tools/tools.mk
include flow/slice.mk
include flow/top.mk
include flow/eco.mk
include flow/eco_layout.mk
include flow/metal.mk
include flow/metal_layout.mk
include tests/sim.mk
include tests/unit.mk
include flow/targets.mk
include tests/scan.mk
include flow/flat.mk
include flow/handoff.mk

.PHONY: all ci model-test cases cases-check designs designs-check function-935 function-slice function-top signoff signoff-slice signoff-top release \
  release-slice release-top release-eco-slice release-eco-top \
  own-checks views clean

all: slice-views top-place

# Reference model and generated cases
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_tables.py
	$(PYTHON) model/gen_cases.py

# The committed tables and cases must be what the model writes today.
cases-check: cases
	git diff --exit-code -- rtl/cre_tables_pkg.sv tests/cases

# The 935 MHz design descriptions must be what their generator writes from
# the 850 MHz ones.
designs:
	$(PYTHON) scripts/grade_designs.py

designs-check: designs
	git diff --exit-code -- design_935.json designs/cre_slice_935.json

# Sign-off groups that need only the sources
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

function-slice:
	$(SIGNOFF) run signoff/cre_slice.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/function-slice

function-top:
	$(SIGNOFF) run signoff/cre_top.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/function-top

# The lock and design checks of the 935 MHz configurations, which share the
# sources. Where no locked copy sits beside the checkout, the lock reads N/A,
# and a run that judged only that would fail, so the design check runs too.
function-935:
	$(SIGNOFF) run signoff/cre_slice_935.toml --only lock,design --out build/signoff/function-slice-935
	$(SIGNOFF) run signoff/cre_top_935.toml --only lock,design --out build/signoff/function-top-935

# The test command of the repository. The checks of the sources and those of
# the layout share no built file, so the two groups run side by side, each
# with its own summary.
CI_SOURCE_STEPS = model-test cases-check designs-check unit xcheck xcheck-metal function-slice function-top \
  function-935 function-eco function-metal
CI_LAYOUT_STEPS = ci-slice-place slice-check slice-early top-early top-check scan-shift

ci:
	@mkdir -p build/steps
	scripts/run_steps.sh $(CI_SOURCE_STEPS) > build/steps/ci-sources.txt 2>&1 & sources=$$!; \
	scripts/run_steps.sh $(CI_LAYOUT_STEPS) > build/steps/ci-layout.txt 2>&1; layout=$$?; \
	wait $$sources; sources=$$?; \
	cat build/steps/ci-sources.txt build/steps/ci-layout.txt; \
	test $$sources = 0 && test $$layout = 0

# Every level of both revisions from the sources to GDS, the whole sign-off
# of each, and the project's own checks. Runs outside CI; its failures are
# the next work.
signoff:
	scripts/run_steps.sh signoff-slice signoff-top own-checks own-checks-935 signoff-eco-slice signoff-eco-top \
	  own-checks-eco own-checks-eco-935 signoff-metal-top own-checks-metal own-checks-metal-935

# The release bars on the built layouts of both revisions and levels, where
# any open item fails. Run after make signoff, on the same build.
release:
	scripts/run_steps.sh release-slice release-top release-eco-slice release-eco-top release-metal-top

release-slice:
	$(call signoff_grades,cre_slice,release,--release)

release-top:
	$(call signoff_grades,cre_top,release,--release)

release-eco-slice:
	$(call signoff_grades,cre_slice,eco-release,--release $(ECO_VARIANT))

release-eco-top:
	$(call signoff_grades,cre_top,eco-release,--release $(ECO_TOP_VARIANT))

release-metal-top:
	$(call signoff_grades,cre_top,metal-release,--release $(METAL_VARIANT))

# $(call signoff_grades,LEVEL,RUN,OPTIONS): the runs of both grades of one
# level side by side, into build/signoff/LEVEL-RUN and LEVEL_935-RUN, each
# with its log beside its folder. It fails when either run fails.
# SIGNOFF_OPTIONS adds options to every run (--record, after a layout change).
define signoff_grades
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/$(1).toml $(3) $(SIGNOFF_OPTIONS) -j $(SIGNOFF_CORES) --out build/signoff/$(1)-$(2) \
	  > build/signoff/$(1)-$(2).log 2>&1 & first=$$!; \
	$(SIGNOFF) run signoff/$(1)_935.toml $(3) $(SIGNOFF_OPTIONS) -j $(SIGNOFF_CORES) --out build/signoff/$(1)_935-$(2) \
	  > build/signoff/$(1)_935-$(2).log 2>&1 & second=$$!; \
	wait $$first; first=$$?; wait $$second; second=$$?; \
	tail -n 6 build/signoff/$(1)-$(2).log build/signoff/$(1)_935-$(2).log; \
	test $$first = 0 && test $$second = 0
endef

# The whole runs of a level in both grades. The top's runs count the slices
# from the slice's runs of the same grade and revision.
signoff-slice: slice-final slice-views
	$(call signoff_grades,cre_slice,base,)

signoff-top: top-final top-gds
	$(call signoff_grades,cre_top,base,)

# Own checks of each grade on its runs. Scan shift, the four-state simulation
# and the unit tests do not depend on the clock and run once.
own-checks:
	scripts/run_steps.sh top-layout-equiv scan-shift xcheck unit flat-timing flat-clock targets top-goals

# The base top's netlist proved against its synthesis, with the slices
# compared at their pins and the test inputs held at 0. This proof stands in
# where the sign-off command's equivalence leaves the top's clk_lite spare
# flops undecided.
.PHONY: top-layout-equiv
$(TOP_WORK)/equiv.v: $(TOP_RESULTS)/6_final.odb flow/scripts/write_netlist.tcl
	NETLIST_ODB=$< NETLIST_FILE=$@ $(LAYOUT_RUN) flow/scripts/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

top-layout-equiv: EQUIV_LIBS = $(LAYOUT_LIBS) $(CURDIR)/$(TOP_SLICE_LIB_SLOW)
top-layout-equiv: $(TOP_WORK)/equiv.v
	SYNTH_SOURCES="$(TOP_NETLIST)" EQUIV_CLOCKS=clk EQUIV_CONSTANTS="scan_en=0 test_mode=0" \
	  EQUIV_REMOVED_PORTS=scan_out $(EQUIV_RUN) $(TOP_WORK)/layout_equiv cre_top $< $(TOP_WORK)/synth/stages

own-checks-935:
	scripts/run_steps.sh flat-timing-935 flat-clock-935 targets-935

GRADE_935_FLAT = FLAT_WORK=build/flat_935 FLAT_CLK_PERIOD=$(GRADE_935_PERIOD) \
  FLAT_TOP_RUN=build/signoff/cre_top_935-base FLAT_SLICE_RUN=build/signoff/cre_slice_935-base

.PHONY: own-checks-935 flat-timing-935 flat-clock-935 targets-935
flat-timing-935:
	$(MAKE) --no-print-directory flat-timing $(GRADE_935_FLAT)

flat-clock-935:
	$(MAKE) --no-print-directory flat-clock $(GRADE_935_FLAT)

targets-935:
	$(MAKE) --no-print-directory targets TARGETS_REPORTS="--slice-report build/signoff/cre_slice_935-base/report.json \
	  --top-report build/signoff/cre_top_935-base/report.json"

# The ECO revision: the patch on a copy of the sources, the layout ECO on the
# routed base databases, and the same checks
ECO_VARIANT = -D variant=eco -D work=build/eco
ECO_TOP_VARIANT = $(ECO_VARIANT) -D slice_run=eco

signoff-eco-slice: eco-slice eco-slice-views
	$(call signoff_grades,cre_slice,eco,$(ECO_VARIANT))

signoff-eco-top: eco-top
	$(call signoff_grades,cre_top,eco,$(ECO_TOP_VARIANT))

own-checks-eco:
	scripts/run_steps.sh eco-slice-layout-equiv eco-top-layout-equiv eco-scan-shift xcheck-eco \
	  flat-timing-eco flat-clock-eco targets-eco

own-checks-eco-935:
	scripts/run_steps.sh flat-timing-eco-935 flat-clock-eco-935 targets-eco-935

.PHONY: signoff-eco-slice signoff-eco-top own-checks-eco xcheck-eco flat-timing-eco flat-clock-eco targets-eco
.PHONY: own-checks-eco-935 flat-timing-eco-935 flat-clock-eco-935 targets-eco-935

xcheck-eco: $(ECO_SRC_FILES)
	@mkdir -p build/eco/xcheck
	sed -E 's#^(rtl|tb)/#$(ECO_SRC)/\1/#' tb/files.f > build/eco/xcheck/files.f
	$(MAKE) --no-print-directory xcheck XCHECK_FILES=build/eco/xcheck/files.f XCHECK_DIR=build/eco/xcheck

flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_WORK=build/eco/flat \
	  FLAT_TOP_RUN=build/signoff/cre_top-eco FLAT_SLICE_RUN=build/signoff/cre_slice-eco

flat-clock-eco:
	$(MAKE) --no-print-directory flat-clock FLAT_WORK=build/eco/flat \
	  FLAT_TOP_RUN=build/signoff/cre_top-eco FLAT_SLICE_RUN=build/signoff/cre_slice-eco

GRADE_935_ECO_FLAT = FLAT_WORK=build/eco/flat_935 FLAT_CLK_PERIOD=$(GRADE_935_PERIOD) \
  FLAT_TOP_RUN=build/signoff/cre_top_935-eco FLAT_SLICE_RUN=build/signoff/cre_slice_935-eco

flat-timing-eco-935:
	$(MAKE) --no-print-directory flat-timing $(GRADE_935_ECO_FLAT)

flat-clock-eco-935:
	$(MAKE) --no-print-directory flat-clock $(GRADE_935_ECO_FLAT)

ECO_TARGETS = TARGETS_SLICE_DEF=build/eco/cre_slice/final.def TARGETS_TOP_DEF=build/eco/cre_top/final.def \
  TARGETS_SLICE_LEF=build/eco/cre_slice/views/cre_slice.lef

targets-eco:
	$(MAKE) --no-print-directory targets $(ECO_TARGETS) \
	  TARGETS_REPORTS="--slice-report build/signoff/cre_slice-eco/report.json \
	  --top-report build/signoff/cre_top-eco/report.json"

targets-eco-935:
	$(MAKE) --no-print-directory targets $(ECO_TARGETS) \
	  TARGETS_REPORTS="--slice-report build/signoff/cre_slice_935-eco/report.json \
	  --top-report build/signoff/cre_top_935-eco/report.json"

# The metal revision: the top's metal fix on the ECO revision's routed top,
# with the ECO revision's slices, and the same checks. Scan shift, the
# four-state simulation and the cell counts do not depend on the clock and
# run once.
METAL_VARIANT = -D variant=metal -D work=build/metal -D slice_run=eco

.PHONY: signoff-metal-top own-checks-metal own-checks-metal-935 flat-timing-metal flat-clock-metal targets-metal
.PHONY: flat-timing-metal-935 flat-clock-metal-935
signoff-metal-top: metal-top metal-top-synth
	$(call signoff_grades,cre_top,metal,$(METAL_VARIANT))

own-checks-metal:
	scripts/run_steps.sh metal-top-layout-equiv metal-scan-shift xcheck-metal bench-compare-metal-signoff \
	  flat-timing-metal flat-clock-metal targets-metal

own-checks-metal-935:
	scripts/run_steps.sh flat-timing-metal-935 flat-clock-metal-935

METAL_FLAT = FLAT_WORK=build/metal/flat FLAT_TOP_RUN=build/signoff/cre_top-metal FLAT_SLICE_RUN=build/signoff/cre_slice-eco
METAL_FLAT_935 = FLAT_WORK=build/metal/flat_935 FLAT_CLK_PERIOD=$(GRADE_935_PERIOD) \
  FLAT_TOP_RUN=build/signoff/cre_top_935-metal FLAT_SLICE_RUN=build/signoff/cre_slice_935-eco

flat-timing-metal:
	$(MAKE) --no-print-directory flat-timing $(METAL_FLAT)

flat-clock-metal:
	$(MAKE) --no-print-directory flat-clock $(METAL_FLAT)

flat-timing-metal-935:
	$(MAKE) --no-print-directory flat-timing $(METAL_FLAT_935)

flat-clock-metal-935:
	$(MAKE) --no-print-directory flat-clock $(METAL_FLAT_935)

targets-metal:
	$(MAKE) --no-print-directory targets $(ECO_TARGETS) TARGETS_TOP_DEF=build/metal/cre_top/final.def \
	  TARGETS_REPORTS="--slice-report build/signoff/cre_slice-eco/report.json \
	  --top-report build/signoff/cre_top-metal/report.json"

# Hand-off views of every revision and level: GDS, DEF, LEF, Liberty per
# corner, netlist, SPEF, and the function SDC of each speed grade with the
# shift SDC, each written whole from a timing session of the layout and
# checked. The metal revision's slices are the ECO revision's files.
HANDOFF := build/handoff
ECO_TOP_VIEWS := $(ECO_LAYOUT_TOP)/views
ECO_TOP_VIEW_FILES := $(ECO_TOP_VIEWS)/cre_top.lef $(ECO_TOP_VIEWS)/cre_top_slow.lib \
  $(ECO_TOP_VIEWS)/cre_top_typ.lib $(ECO_TOP_VIEWS)/cre_top_fast.lib

$(ECO_TOP_VIEW_FILES) &: $(ECO_LAYOUT_TOP_RESULTS)/6_final.def flow/scripts/top_views.tcl
	@mkdir -p $(ECO_TOP_VIEWS)
	for corner in slow typ fast; do \
	  $(ECO_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    TOP_VIEWS=$(CURDIR)/$(ECO_TOP_VIEWS) TOP_VIEW_CORNER=$$corner || exit 1; \
	done

.PHONY: eco-top-views
eco-top-views: $(ECO_TOP_VIEW_FILES)

views: slice-final slice-views top-final top-gds top-views eco-slice eco-slice-views eco-top eco-top-views \
  metal-top metal-top-views $(FLAT_SEQ_LIBS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/base/cre_slice $(HANDOFF)/base/cre_top $(HANDOFF)/eco/cre_slice $(HANDOFF)/eco/cre_top \
	  $(HANDOFF)/metal/cre_slice $(HANDOFF)/metal/cre_top
	cp $(SLICE_WORK)/final.gds $(SLICE_WORK)/final.def $(SLICE_RESULTS)/6_final.v \
	  $(SLICE_RESULTS)/6_final.spef $(filter %.lef %.lib,$(SLICE_VIEW_FILES)) $(HANDOFF)/base/cre_slice/
	cp $(TOP_WORK)/final.gds $(TOP_WORK)/final.def $(TOP_RESULTS)/6_final.v \
	  $(TOP_RESULTS)/6_final.spef $(TOP_VIEW_FILES) $(HANDOFF)/base/cre_top/
	cp $(ECO_LAYOUT_SLICE)/final.gds $(ECO_LAYOUT_SLICE)/final.def $(ECO_LAYOUT_SLICE)/final.v \
	  $(ECO_LAYOUT_SLICE)/final.spef $(ECO_SLICE_VIEW_FILES) $(HANDOFF)/eco/cre_slice/
	cp $(ECO_LAYOUT_TOP)/final.gds $(ECO_LAYOUT_TOP)/final.def $(ECO_LAYOUT_TOP)/final.v \
	  $(ECO_LAYOUT_TOP)/final.spef $(ECO_TOP_VIEW_FILES) $(HANDOFF)/eco/cre_top/
	cp $(METAL_LAYOUT_TOP)/final.gds $(METAL_LAYOUT_TOP)/final.def $(METAL_LAYOUT_TOP)/final.v \
	  $(METAL_LAYOUT_TOP)/final.spef $(METAL_TOP_VIEW_FILES) $(HANDOFF)/metal/cre_top/
	$(call handoff_level,base,cre_slice,$(SLICE_RESULTS)/6_final.odb,$(SLICE_RESULTS)/6_final.spef,)
	$(call handoff_level,base,cre_top,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.spef,$(SLICE_VIEWS))
	$(call handoff_level,eco,cre_slice,$(ECO_LAYOUT_SLICE)/final.odb,$(ECO_LAYOUT_SLICE)/final.spef,)
	$(call handoff_level,eco,cre_top,$(ECO_LAYOUT_TOP)/final.odb,$(ECO_LAYOUT_TOP)/final.spef,$(ECO_LAYOUT_SLICE_VIEWS))
	$(call handoff_level,metal,cre_top,$(METAL_LAYOUT_TOP)/final.odb,$(METAL_LAYOUT_TOP)/final.spef,$(ECO_LAYOUT_SLICE_VIEWS))
	cp $(HANDOFF)/eco/cre_slice/* $(HANDOFF)/metal/cre_slice/
	ls -l $(HANDOFF)/*/*
	$(MAKE) --no-print-directory handoff-check

clean:
	rm -rf build/*

# The metal revision's bench results against the ECO revision's, from the
# whole sign-off runs of the top
.PHONY: bench-compare-metal-signoff
bench-compare-metal-signoff:
	$(MAKE) --no-print-directory bench-compare-metal METAL_COMPARE_ECO=build/signoff/cre_top-eco/bench \
	  METAL_COMPARE_RUNS=build/signoff/cre_top-metal/bench
