# ECO revision: the frozen sources copied to build/eco/src with the patches of
# eco/ applied, then synthesis of the patched slice and top. The base
# revision's sources and build stay as they are.

ECO_WORK := build/eco
ECO_SRC := $(ECO_WORK)/src
ECO_PATCHES := eco/cre_eco.patch
ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv tb/cells/*.sv))
ECO_DESIGNS := design.json designs/cre_slice.json design_935.json designs/cre_slice_935.json
ECO_SRC_FILES := $(addprefix $(ECO_SRC)/,$(ECO_COPIED) $(ECO_DESIGNS))

ECO_SLICE_WORK := $(ECO_WORK)/cre_slice
ECO_SLICE_NETLIST := $(ECO_SLICE_WORK)/synth/cre_slice.v
ECO_SLICE_RTL := $(addprefix $(ECO_SRC)/,$(SLICE_RTL))
ECO_TOP_WORK := $(ECO_WORK)/cre_top
ECO_TOP_NETLIST := $(ECO_TOP_WORK)/synth/cre_top.v
ECO_TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))

# Rewrites the stamp only when the content of the inputs changes.
define eco_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

$(ECO_WORK)/src.sha: $(ECO_COPIED) $(ECO_DESIGNS) $(ECO_PATCHES) eco/write_designs.py FORCE
	$(eco_stamp)

$(ECO_SLICE_WORK)/synth.sha: $(ECO_SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(eco_stamp)

$(ECO_TOP_WORK)/synth.sha: $(ECO_TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk $(TOP_SLICE_LIB_SLOW) FORCE
	$(eco_stamp)

# Patched copy and its design descriptions. The copy is built aside and moved
# into place whole, so a patch that fails leaves no copy behind. A patch must
# apply without fuzz and may touch only the RTL and the bench.
$(ECO_SRC_FILES) &: $(ECO_WORK)/src.sha
	@test -n "$(ECO_PATCHES)" || { echo "eco-src: no patch in eco/"; exit 1; }
	@if grep -h '^+++ ' $(ECO_PATCHES) | grep -v -E '^\+\+\+ b/(rtl|tb)/'; then \
	  echo "eco-src: a patch touches files outside rtl/ and tb/"; exit 1; \
	fi
	rm -rf $(ECO_SRC) $(ECO_SRC).next
	mkdir -p $(ECO_SRC).next
	cp --parents $(ECO_COPIED) $(ECO_DESIGNS) $(ECO_SRC).next/
	for patch_file in $(ECO_PATCHES); do \
	  patch -p1 -F0 --no-backup-if-mismatch -d $(ECO_SRC).next -i $(CURDIR)/$$patch_file || exit 1; \
	done
	mv $(ECO_SRC).next $(ECO_SRC)
	python3 eco/write_designs.py --source $(ECO_SRC) $(ECO_DESIGNS)
	@touch $(ECO_SRC_FILES)

# Synthesis of the patched slice, as for the base
$(ECO_SLICE_NETLIST): $(ECO_SLICE_WORK)/synth.sha
	@mkdir -p $(@D)
	FLOW_TEST_FREE=1 SYNTH_SOURCES="$(ECO_SLICE_RTL)" $(SYNTH_RUN) cre_slice $(SLICE_SDC) $@ > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	python3 flow/scripts/netlist_summary.py $@ --lef $(SYNTH_LEFS) $(KIT_LEF)/fakeregfile_128x64.lef \
	  $(KIT_LEF)/fakeram_256x64.lef > $(@D)/summary.txt; status=$$?; cat $(@D)/summary.txt; exit $$status

# Synthesis of the patched top, with the base slice's timing view, since the
# ECO keeps the slice's pins
$(ECO_TOP_NETLIST): $(ECO_TOP_WORK)/synth.sha
	@mkdir -p $(@D)
	FLOW_TEST_FREE=1 SYNTH_SOURCES="$(ECO_TOP_RTL)" $(SYNTH_RUN) cre_top $(TOP_SDC) $@ $(TOP_SLICE_LIB_SLOW)

# Registers and cells of each patched netlist against the base netlist, for
# the whole level and for the input cones of the registers that the patch
# changes
ECO_LEFS = $(SYNTH_LEFS) $(KIT_LEF)/fakeregfile_128x64.lef $(KIT_LEF)/fakeram_256x64.lef

$(ECO_SLICE_WORK)/compare.txt: $(SLICE_NETLIST) $(ECO_SLICE_NETLIST) eco/compare_netlists.py
	python3 eco/compare_netlists.py $(SLICE_NETLIST) $(ECO_SLICE_NETLIST) --lef $(ECO_LEFS) \
	  --cone 'u_state_loop.rdata_q*' 'u_state_loop.rdata_forward_q*' --places > $@.next
	mv $@.next $@

$(ECO_TOP_WORK)/compare.txt: $(TOP_NETLIST) $(ECO_TOP_NETLIST) eco/compare_netlists.py
	python3 eco/compare_netlists.py $(TOP_NETLIST) $(ECO_TOP_NETLIST) --lef $(ECO_LEFS) $(TOP_SLICE_LEF) \
	  --cone 'u_regs.rdata_q?16?*' --places > $@.next
	mv $@.next $@

.PHONY: eco-src eco-synth eco-slice-synth eco-top-synth eco-count eco-slice-equiv function-eco
eco-src: $(ECO_SRC_FILES)
eco-slice-synth: $(ECO_SLICE_NETLIST)
eco-top-synth: $(ECO_TOP_NETLIST)
eco-synth: eco-slice-synth eco-top-synth

eco-count: $(ECO_SLICE_WORK)/compare.txt $(ECO_TOP_WORK)/compare.txt
	grep -v -E "_to |next_state_changed_in" $(ECO_SLICE_WORK)/compare.txt
	grep -v -E "_to |next_state_changed_in" $(ECO_TOP_WORK)/compare.txt

# The patched slice's netlist proved against the patched RTL. Before the scan
# stitch, scan_out is the RTL's constant and is compared too.
eco-slice-equiv: $(ECO_SLICE_NETLIST)
	SYNTH_SOURCES="$(ECO_SLICE_RTL)" EQUIV_CLOCKS=clk EQUIV_CONSTANTS=scan_en=0 \
	  $(EQUIV_RUN) $(ECO_SLICE_WORK)/equiv cre_slice $< $(ECO_SLICE_WORK)/synth/stages

# Sign-off groups of the ECO revision that need only the sources. Without the
# variant's include a configuration would judge the base sources under the
# ECO's name, so that stops the target.
ECO_FUNCTION_CHECKS ?= lock,design,bench

function-eco: $(ECO_SRC_FILES)
	@for level in cre_slice cre_top; do \
	  grep -q -F '"signoff/'$$level'.$$variant.toml"' signoff/$$level.toml \
	    || { echo "function-eco: signoff/$$level.toml does not include signoff/$$level.\$$variant.toml"; exit 1; }; \
	done
	$(SIGNOFF) run signoff/cre_slice.toml -D variant=eco -D work=$(ECO_WORK) --only $(ECO_FUNCTION_CHECKS) \
	  -j $(SIGNOFF_CORES) --out build/signoff/function-eco-slice
	$(SIGNOFF) run signoff/cre_top.toml -D variant=eco -D work=$(ECO_WORK) -D slice_run=eco --only $(ECO_FUNCTION_CHECKS) \
	  -j $(SIGNOFF_CORES) --out build/signoff/function-eco-top
