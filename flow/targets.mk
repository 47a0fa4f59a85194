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
