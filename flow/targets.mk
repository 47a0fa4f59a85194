# Targets of the requirements that sign-off does not measure, on the routed
# DEF of each level where there is one, else on the placed DEF

TARGETS_SLICE_DEF ?= $(firstword $(wildcard build/cre_slice/final.def) build/cre_slice/cre_slice_placed.def)
TARGETS_TOP_DEF ?= $(firstword $(wildcard build/cre_top/final.def) build/cre_top/cre_top_placed.def)
TARGETS_SLICE_LEF ?= build/cre_slice/views/cre_slice.lef
TARGETS_LEFS ?= $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_LEF)/fakeregfile_128x64.lef $(KIT_LEF)/fakeram_256x64.lef

TARGETS_SLICE_PLACED_DEF ?= build/cre_slice/cre_slice_placed.def

.PHONY: targets
targets: $(TARGETS_SLICE_PLACED_DEF)
	python3 flow/scripts/check_targets.py --slice-def $(TARGETS_SLICE_DEF) --top-def $(TARGETS_TOP_DEF) \
	  --slice-placed-def $(TARGETS_SLICE_PLACED_DEF) $(TARGETS_REPORTS) \
	  --slice-lef $(TARGETS_SLICE_LEF) --lef $(TARGETS_LEFS)

# Where the period goes at a speed grade: setup at SS by path class, each
# class's worst path split into cell, wire, SRAM and clock, on the layout and
# SS parasitics of a level's sign-off run (grade_paths.tcl, grade_paths.py)
GRADE_PERIOD ?= 1069
GRADE_DETAIL ?= 3000
GRADE_WORK ?= build/grade_$(GRADE_PERIOD)
GRADE_SLICE_RUN ?= build/signoff/cre_slice_935-base
GRADE_TOP_RUN ?= build/signoff/cre_top_935-base
GRADE_SLICE_LIB ?= build/cre_slice/views/cre_slice_slow.lib
GRADE_SLICE_ODB ?= $(SLICE_RESULTS)/6_final.odb
GRADE_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
grade_libs = $(filter-out %/fakeregfile_128x64.lib %/fakeram_256x64.lib,$(LAYOUT_LIBS)) \
  $(KIT_LIB)/fakeregfile_128x64.lib $(KIT_LIB)/fakeram_256x64.lib

# $(call grade_paths,LEVEL,RUN,SDC,LIBS,ODB): the flow's routed database with
# the run's SS parasitics
define grade_paths
	@mkdir -p $(GRADE_WORK)
	CRE_CLK_PERIOD=$(GRADE_PERIOD) GRADE_ODB=$(5) GRADE_SPEF=$(2)/parasitics/SS.spef \
	  GRADE_LIBS="$(4)" GRADE_SDC=$(3) GRADE_DETAIL=$(GRADE_DETAIL) GRADE_ENDS=$(GRADE_WORK)/$(1)_ends.txt \
	  GRADE_PATHS=$(GRADE_WORK)/$(1)_paths.json $(LAYOUT_RUN) flow/scripts/grade_paths.tcl \
	  > $(GRADE_WORK)/$(1).log 2>&1 || { tail -20 $(GRADE_WORK)/$(1).log; exit 1; }
	grep "^grade_paths:" $(GRADE_WORK)/$(1).log
	$(PYTHON) flow/scripts/grade_paths.py --level $(1) --ends $(GRADE_WORK)/$(1)_ends.txt \
	  --paths $(GRADE_WORK)/$(1)_paths.json --period $(GRADE_PERIOD) | tee $(GRADE_WORK)/$(1).txt
endef

.PHONY: grade-paths-slice grade-paths-top
grade-paths-slice:
	$(call grade_paths,slice,$(GRADE_SLICE_RUN),constraints/cre_slice/func.sdc,$(grade_libs),$(GRADE_SLICE_ODB))

grade-paths-top:
	$(call grade_paths,top,$(GRADE_TOP_RUN),constraints/cre_top/func.sdc,$(grade_libs) $(GRADE_SLICE_LIB),$(GRADE_TOP_ODB))
