# antakya-cre: model, simulation, layout and sign-off of the slice and the top
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

include tools/tools.mk
include flow/slice.mk
include flow/top.mk
include flow/eco.mk
include flow/eco_layout.mk
include tests/sim.mk
include tests/unit.mk
include flow/targets.mk
include tests/scan.mk
include flow/flat.mk

.PHONY: all ci model-test cases cases-check function-slice function-top signoff signoff-slice signoff-top release \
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

# Sign-off groups that need only the sources
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

function-slice:
	$(SIGNOFF) run signoff/cre_slice.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/function-slice

function-top:
	$(SIGNOFF) run signoff/cre_top.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/function-top

# The test command of the repository
ci:
	scripts/run_steps.sh model-test cases-check unit xcheck function-slice function-top function-eco ci-slice-place \
	  slice-check slice-early top-early scan-shift

# Every level of both revisions from the sources to GDS, the whole sign-off
# of each, and the project's own checks. Runs outside CI; its failures are
# the next work.
signoff:
	scripts/run_steps.sh signoff-slice signoff-top own-checks signoff-eco-slice signoff-eco-top own-checks-eco

# The release bars on the built layouts of both revisions and levels, where
# any open item fails. Run after make signoff, on the same build.
release:
	scripts/run_steps.sh release-slice release-top release-eco-slice release-eco-top

release-slice:
	$(SIGNOFF) run signoff/cre_slice.toml --release -j $(SIGNOFF_CORES) --out build/signoff/cre_slice-release

release-top:
	$(SIGNOFF) run signoff/cre_top.toml --release -j $(SIGNOFF_CORES) --out build/signoff/cre_top-release

release-eco-slice:
	$(ECO_SIGNOFF) signoff/cre_slice.toml --release --out build/signoff/cre_slice-eco-release

release-eco-top:
	$(ECO_SIGNOFF) signoff/cre_top.toml --release --out build/signoff/cre_top-eco-release

signoff-slice: slice-final slice-views
	$(SIGNOFF) run signoff/cre_slice.toml -j $(SIGNOFF_CORES) --out build/signoff/cre_slice-full

signoff-top: top-final top-gds
	$(SIGNOFF) run signoff/cre_top.toml -j $(SIGNOFF_CORES) --out build/signoff/cre_top-full

own-checks:
	scripts/run_steps.sh scan-shift xcheck unit flat-timing flat-clock targets top-goals

# The ECO revision: the patch on a copy of the sources, the layout ECO on the
# routed base databases, and the same checks
ECO_SIGNOFF = $(SIGNOFF) run -D variant=eco -D work=build/eco -j $(SIGNOFF_CORES)

signoff-eco-slice: eco-slice eco-slice-views
	$(ECO_SIGNOFF) signoff/cre_slice.toml --out build/signoff/cre_slice-eco-full

signoff-eco-top: eco-top
	$(ECO_SIGNOFF) signoff/cre_top.toml --out build/signoff/cre_top-eco-full

own-checks-eco:
	scripts/run_steps.sh eco-slice-layout-equiv eco-top-layout-equiv eco-scan-shift xcheck-eco \
	  flat-timing-eco flat-clock-eco targets-eco

.PHONY: signoff-eco-slice signoff-eco-top own-checks-eco xcheck-eco flat-timing-eco flat-clock-eco targets-eco

xcheck-eco: $(ECO_SRC_FILES)
	@mkdir -p build/eco/xcheck
	sed -E 's#^(rtl|tb)/#$(ECO_SRC)/\1/#' tb/files.f > build/eco/xcheck/files.f
	$(MAKE) --no-print-directory xcheck XCHECK_FILES=build/eco/xcheck/files.f XCHECK_DIR=build/eco/xcheck

flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_WORK=build/eco/flat \
	  FLAT_TOP_RUN=build/signoff/cre_top-eco-full FLAT_SLICE_RUN=build/signoff/cre_slice-eco-full

flat-clock-eco:
	$(MAKE) --no-print-directory flat-clock FLAT_WORK=build/eco/flat \
	  FLAT_TOP_RUN=build/signoff/cre_top-eco-full FLAT_SLICE_RUN=build/signoff/cre_slice-eco-full

targets-eco:
	$(MAKE) --no-print-directory targets TARGETS_SLICE_DEF=build/eco/cre_slice/final.def \
	  TARGETS_TOP_DEF=build/eco/cre_top/final.def TARGETS_SLICE_LEF=build/eco/cre_slice/views/cre_slice.lef \
	  TARGETS_REPORTS="--slice-report build/signoff/cre_slice-eco-full/report.json \
	  --top-report build/signoff/cre_top-eco-full/report.json"

# Hand-off views of both revisions and levels: GDS, DEF, LEF, Liberty per
# corner, netlist, SPEF and SDC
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

views: slice-final slice-views top-final top-gds top-views eco-slice eco-slice-views eco-top eco-top-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/base/cre_slice $(HANDOFF)/base/cre_top $(HANDOFF)/eco/cre_slice $(HANDOFF)/eco/cre_top
	cp $(SLICE_WORK)/final.gds $(SLICE_WORK)/final.def $(SLICE_RESULTS)/6_final.v \
	  $(SLICE_RESULTS)/6_final.spef $(SLICE_VIEW_FILES) $(HANDOFF)/base/cre_slice/
	cp $(TOP_WORK)/final.gds $(TOP_WORK)/final.def $(TOP_RESULTS)/6_final.v \
	  $(TOP_RESULTS)/6_final.spef $(TOP_VIEW_FILES) $(HANDOFF)/base/cre_top/
	cp $(ECO_LAYOUT_SLICE)/final.gds $(ECO_LAYOUT_SLICE)/final.def $(ECO_LAYOUT_SLICE)/final.v \
	  $(ECO_LAYOUT_SLICE)/final.spef $(ECO_SLICE_VIEW_FILES) $(HANDOFF)/eco/cre_slice/
	cp $(ECO_LAYOUT_TOP)/final.gds $(ECO_LAYOUT_TOP)/final.def $(ECO_LAYOUT_TOP)/final.v \
	  $(ECO_LAYOUT_TOP)/final.spef $(ECO_TOP_VIEW_FILES) $(HANDOFF)/eco/cre_top/
	for revision in base eco; do \
	  cp constraints/cre_slice/func.sdc constraints/cre_slice/shift.sdc $(HANDOFF)/$$revision/cre_slice/; \
	  cp constraints/cre_top/func.sdc constraints/cre_top/shift.sdc $(HANDOFF)/$$revision/cre_top/; \
	done
	ls -l $(HANDOFF)/*/*

clean:
	rm -rf build/*
