# Scan shift through every chain of the slice and of the placed top, in the
# simulator from unknown flops and in Verilator from random ones

SCAN_WORK ?= build/scan
SCAN_SEED ?= 1
SCAN_TIMEOUT ?= 300
# The slice's chains take their final order after its clock tree.
SCAN_SLICE_ODB ?= $(SLICE_RESULTS)/4_cts.odb
SCAN_TOP_ODB ?= $(TOP_RESULTS)/3_place.odb
VERILATOR ?= verilator

# Cell models
# Liberty gives every cell but the clock gate, whose model comes from the
# bench. The SRAMs use the project's own models.
SCAN_CELL_LIBS = $(filter-out %/fakeregfile_128x64.lib %/fakeram_256x64.lib,$(LAYOUT_LIBS))
SCAN_MODELS = rtl/cre_pkg.sv $(SCAN_WORK)/cells.v tb/cells/ICGx1_ASAP7_75t_R.sv \
  macros/fakeregfile_128x64.sv macros/fakeram_256x64.sv
SCAN_SLICE_FILES = $(SCAN_MODELS) $(SCAN_WORK)/cre_slice.v tests/scan/scan_shift_tb.sv
SCAN_TOP_FILES = $(SCAN_MODELS) $(SCAN_WORK)/cre_slice.v $(SCAN_WORK)/cre_top.v tests/scan/scan_shift_tb.sv

SCAN_VERILATOR_FLAGS ?= --binary --timing -j $(TOOL_THREADS) --timescale 1ps/1ps \
  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD

$(SCAN_WORK)/cells.v: $(SCAN_CELL_LIBS)
	@mkdir -p $(@D)
	yosys -q -l $@.log -p '$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

# Netlists of the databases
$(SCAN_WORK)/cre_slice.v: $(SCAN_SLICE_ODB) tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_FILE=$@ $(LAYOUT_RUN) tests/scan/write_netlist.tcl > $@.log 2>&1 \
	  || { cat $@.log; exit 1; }

$(SCAN_WORK)/cre_top.v: $(SCAN_TOP_ODB) tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_FILE=$@ $(LAYOUT_RUN) tests/scan/write_netlist.tcl > $@.log 2>&1 \
	  || { cat $@.log; exit 1; }

# Verilator builds
$(SCAN_WORK)/verilator_slice/Vscan_shift_tb: $(SCAN_SLICE_FILES)
	$(VERILATOR) $(SCAN_VERILATOR_FLAGS) --top-module scan_shift_tb -Mdir $(@D) $^ > $(@D).log 2>&1 \
	  || { tail -20 $(@D).log; exit 1; }

$(SCAN_WORK)/verilator_top/Vscan_shift_tb: $(SCAN_TOP_FILES)
	$(VERILATOR) $(SCAN_VERILATOR_FLAGS) --top-module scan_shift_tb -Mdir $(@D) +define+SCAN_TOP $^ \
	  > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }

# Every flop of the kit is a DFF or SDF cell. The counts are taken once the
# netlists exist.
SCAN_FLOPS = grep -cE '^ *(SDF|DFF)[A-Za-z0-9]*_ASAP7_75t_'
SCAN_SLICE_FLOPS = $(shell $(SCAN_FLOPS) $(SCAN_WORK)/cre_slice.v)
SCAN_TOP_FLOPS = $(shell $(SCAN_FLOPS) $(SCAN_WORK)/cre_top.v)

# $(call scan_run,NAME,COMMAND) runs one shift into NAME.log and passes only
# on exit status 0 and the bench's pass line. A time-out ends with status 124.
define scan_run
	@echo "scan-shift $(1)"
	@timeout $(SCAN_TIMEOUT) $(2) > $(SCAN_WORK)/$(1).log 2>&1; status=$$?; \
	grep -E "^(chain|top|u_slice|slice|ERROR|SCAN)" $(SCAN_WORK)/$(1).log || tail -n 20 $(SCAN_WORK)/$(1).log; \
	if [ $$status -ne 0 ] || ! grep -q "^SCAN PASS" $(SCAN_WORK)/$(1).log; then \
	  echo "scan-shift $(1): FAIL, exit status $$status, see $(SCAN_WORK)/$(1).log"; exit 1; \
	fi
endef

.PHONY: scan-shift scan-shift-slice scan-shift-top

scan-shift: scan-shift-slice scan-shift-top
	@echo "scan-shift: PASS"

scan-shift-slice: $(SCAN_SLICE_FILES) $(SCAN_WORK)/verilator_slice/Vscan_shift_tb
	$(call scan_run,slice_sim,$(call sim_bench,$(SCAN_SLICE_FILES),scan_shift_tb,$(SCAN_SEED)) \
	  +seed=$(SCAN_SEED) +slice_flops=$(SCAN_SLICE_FLOPS))
	$(call scan_run,slice_verilator,$(SCAN_WORK)/verilator_slice/Vscan_shift_tb +verilator+rand+reset+2 \
	  +verilator+seed+$(SCAN_SEED) +seed=$(SCAN_SEED) +slice_flops=$(SCAN_SLICE_FLOPS))

scan-shift-top: $(SCAN_TOP_FILES) $(SCAN_WORK)/verilator_top/Vscan_shift_tb
	$(call scan_run,top_sim,$(call sim_bench,$(SCAN_TOP_FILES),scan_shift_tb,$(SCAN_SEED),SCAN_TOP) \
	  +seed=$(SCAN_SEED) +slice_flops=$(SCAN_SLICE_FLOPS) +top_flops=$(SCAN_TOP_FLOPS))
	$(call scan_run,top_verilator,$(SCAN_WORK)/verilator_top/Vscan_shift_tb +verilator+rand+reset+2 \
	  +verilator+seed+$(SCAN_SEED) +seed=$(SCAN_SEED) +slice_flops=$(SCAN_SLICE_FLOPS) +top_flops=$(SCAN_TOP_FLOPS))
