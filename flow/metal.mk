# Metal revision: the ECO revision's sources with the register slave's error
# responses, copied to build/metal/src with the ECO's patch and then the metal
# patch applied, and synthesis of the patched top. The slices are the ECO
# revision's. The base and ECO sources and builds stay as they are.

METAL_WORK := build/metal
METAL_SRC := $(METAL_WORK)/src
METAL_PATCHES := eco/cre_eco.patch eco/cre_metal.patch
METAL_SRC_FILES := $(addprefix $(METAL_SRC)/,$(ECO_COPIED) $(ECO_DESIGNS))

METAL_TOP_WORK := $(METAL_WORK)/cre_top
METAL_TOP_NETLIST := $(METAL_TOP_WORK)/synth/cre_top.v
METAL_TOP_RTL := $(addprefix $(METAL_SRC)/,$(TOP_RTL))

$(METAL_WORK)/src.sha: $(ECO_COPIED) $(ECO_DESIGNS) $(METAL_PATCHES) eco/write_designs.py FORCE
	$(eco_stamp)

$(METAL_TOP_WORK)/synth.sha: $(METAL_TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk $(TOP_SLICE_LIB_SLOW) FORCE
	$(eco_stamp)

# Patched copy and its design descriptions, built aside and moved into place
# whole. The patches apply in the order listed, since the metal patch is made
# on the ECO revision's sources, without fuzz and only to the RTL and the bench.
$(METAL_SRC_FILES) &: $(METAL_WORK)/src.sha
	@if grep -h '^+++ ' $(METAL_PATCHES) | grep -v -E '^\+\+\+ b/(rtl|tb)/'; then \
	  echo "metal-src: a patch touches files outside rtl/ and tb/"; exit 1; \
	fi
	rm -rf $(METAL_SRC) $(METAL_SRC).next
	mkdir -p $(METAL_SRC).next
	cp --parents $(ECO_COPIED) $(ECO_DESIGNS) $(METAL_SRC).next/
	for patch_file in $(METAL_PATCHES); do \
	  patch -p1 -F0 --no-backup-if-mismatch -d $(METAL_SRC).next -i $(CURDIR)/$$patch_file || exit 1; \
	done
	mv $(METAL_SRC).next $(METAL_SRC)
	python3 eco/write_designs.py --source $(METAL_SRC) $(ECO_DESIGNS)
	@touch $(METAL_SRC_FILES)

# Synthesis of the patched top with the base slice's timing view, as for the
# ECO revision, then the count of cells, flops, area and thresholds
$(METAL_TOP_NETLIST): $(METAL_TOP_WORK)/synth.sha
	@mkdir -p $(@D)
	FLOW_TEST_FREE=1 SYNTH_SOURCES="$(METAL_TOP_RTL)" $(SYNTH_RUN) cre_top $(TOP_SDC) $@ $(TOP_SLICE_LIB_SLOW)
	python3 flow/scripts/netlist_summary.py $@ --lef $(ECO_LEFS) $(TOP_SLICE_LEF) > $(@D)/summary.txt; \
	  status=$$?; cat $(@D)/summary.txt; exit $$status

# Registers and cells of the patched top against the ECO revision's, for the
# whole level and for the input cones of the registers that the patch adds or
# changes (PARAMS.REVISION is in read-data bits 16 and 17)
$(METAL_TOP_WORK)/compare.txt: $(ECO_TOP_NETLIST) $(METAL_TOP_NETLIST) eco/compare_netlists.py
	python3 eco/compare_netlists.py $(ECO_TOP_NETLIST) $(METAL_TOP_NETLIST) --lef $(ECO_LEFS) $(TOP_SLICE_LEF) \
	  --cone 'u_regs.aw_bad_q*' 'u_regs.bresp_error_q*' 'u_regs.rresp_error_q*' 'u_regs.rdata_q?16?*' \
	  'u_regs.rdata_q?17?*' --places > $@.next
	mv $@.next $@

.PHONY: metal-src metal-top-synth metal-count xcheck-metal function-metal bench-compare-metal
metal-src: $(METAL_SRC_FILES)
metal-top-synth: $(METAL_TOP_NETLIST)

metal-count: $(METAL_TOP_WORK)/compare.txt
	grep -v -E "_to |next_state_changed_in" $<

# Four-state reset run on the patched sources
xcheck-metal: $(METAL_SRC_FILES)
	@mkdir -p $(METAL_WORK)/xcheck
	sed -E 's#^(rtl|tb)/#$(METAL_SRC)/\1/#' tb/files.f > $(METAL_WORK)/xcheck/files.f
	$(MAKE) --no-print-directory xcheck XCHECK_FILES=$(METAL_WORK)/xcheck/files.f XCHECK_DIR=$(METAL_WORK)/xcheck

# Sign-off groups of the metal revision that need only the sources, for the
# top in both grades. Without the variant's include a configuration would
# judge the base sources under the metal revision's name, so that stops the
# target.
function-metal: $(METAL_SRC_FILES)
	@for configuration in cre_top cre_top_935; do \
	  grep -q -F '"signoff/cre_top.$$variant.toml"' signoff/$$configuration.toml \
	    || { echo "function-metal: signoff/$$configuration.toml does not include signoff/cre_top.\$$variant.toml"; exit 1; }; \
	done
	$(SIGNOFF) run signoff/cre_top.toml -D variant=metal -D work=$(METAL_WORK) -D slice_run=eco --only lock,design,bench \
	  -j $(SIGNOFF_CORES) --out build/signoff/function-metal-top
	$(SIGNOFF) run signoff/cre_top_935.toml -D variant=metal -D work=$(METAL_WORK) -D slice_run=eco --only lock,design \
	  --out build/signoff/function-metal-top-935

# The metal revision must give the ECO revision's results. Both benches check
# every result beat and CTU row against the same case files, and print the
# counters, rates and verdict of each run; those lines must be equal, run by
# run, apart from the cycle at which they were printed. Run after
# function-eco and function-metal.
METAL_COMPARE_ECO ?= build/signoff/function-eco-top/bench
METAL_COMPARE_RUNS ?= build/signoff/function-metal-top/bench

bench_results = grep -E '(: slice [0-9]+: |bin rate|rate with context loads|^FIGURE bin_rate|^ERROR|^BENCH )' $(1) \
  | sed -E 's/^(INFO|ERROR) cycle [0-9]+: /\1 /'

bench-compare-metal:
	@mkdir -p $(METAL_WORK)/compare
	@ls $(METAL_COMPARE_ECO)/run.*.log > /dev/null 2>&1 || { echo "bench-compare-metal: no runs in $(METAL_COMPARE_ECO)"; exit 1; }
	@status=0; \
	for eco_log in $(METAL_COMPARE_ECO)/run.*.log; do \
	  run=$$(basename $$eco_log .log); \
	  metal_log=$(METAL_COMPARE_RUNS)/$$run.log; \
	  if [ ! -f $$metal_log ]; then echo "$$run: missing from $(METAL_COMPARE_RUNS)"; status=1; continue; fi; \
	  if diff <($(call bench_results,$$eco_log)) <($(call bench_results,$$metal_log)) > $(METAL_WORK)/compare/$$run.diff; then \
	    echo "$$run: same, $$($(call bench_results,$$metal_log) | wc -l) lines"; \
	  else \
	    echo "$$run: differs"; head -n 12 $(METAL_WORK)/compare/$$run.diff; status=1; \
	  fi; \
	done; \
	for metal_log in $(METAL_COMPARE_RUNS)/run.*.log; do \
	  test -f $(METAL_COMPARE_ECO)/$$(basename $$metal_log) || { echo "$$(basename $$metal_log .log): missing from $(METAL_COMPARE_ECO)"; status=1; }; \
	done; \
	if [ $$status = 0 ]; then echo "bench-compare-metal: PASS"; else echo "bench-compare-metal: FAIL"; fi; \
	exit $$status
