# Tool commands and their options. The rest of the build names only the
# variables and recipes below.

FLOW_HOME ?= /opt/orfs/flow
TOOL_THREADS ?= 4

SYNTH ?= gatesyn
PNR ?= /usr/local/bin/laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# Synthesis
# $(SYNTH_RUN) TOP SDC NETLIST [LIBERTY ..] writes the netlist and, beside it,
# cells.txt, results.txt, estimate.txt, paths.txt and the stages for the
# equivalence check. SYNTH_SOURCES names the RTL, in order.
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
SYNTH_VT ?= RVT LVT
SYNTH_LIBS ?= $(foreach vt,$(SYNTH_VT),$(wildcard $(KIT_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
  $(KIT_LIB)/fakeregfile_128x64.lib $(KIT_LIB)/fakeram_256x64.lib
SYNTH_LEFS ?= $(KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(patsubst %VT,%,$(SYNTH_VT)),$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Cells without a scan twin are barred (DFFHQx4 and the other Q flops, the
# flop with set and clear, latches), and so are the kit's congestion cells,
# scan flops and clock gates, as in the layout flow.
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFL* DFFASRHQN* DHL* DLL*

# A late derate 5% over the layout's, for what placement loses
SYNTH_LATE_DERATE ?= 1.10

# Cells that layout may add or swap to: every threshold, since the repairs
# use LVT and SLVT where setup needs them. Checks that read a layout's
# netlist (constraints, equivalence, scan shift, ECO dumps) take these.
LAYOUT_VT ?= RVT LVT SLVT
LAYOUT_LIBS ?= $(foreach vt,$(LAYOUT_VT),$(wildcard $(KIT_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
  $(KIT_LIB)/fakeregfile_128x64.lib $(KIT_LIB)/fakeram_256x64.lib

# The clock that synthesis maps for: the 850 MHz grade's period in ps, so that
# the netlist and its area stay those of release 1.2; layout closes at the
# faster grade (CRE_CLK_PERIOD in the layout settings).
SYNTH_CLK_PERIOD ?= 1176

export SYNTH_LIBS SYNTH_LEFS SYNTH_DONT_USE SYNTH_LATE_DERATE
SYNTH_RUN = SYNTH_THREADS=$(TOOL_THREADS) CRE_CLK_PERIOD=$(SYNTH_CLK_PERIOD) $(SYNTH) tools/synth.tcl

# Layout
# The flow of OpenROAD-flow-scripts, run on the router. A fixed thread count
# keeps runs repeatable.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(PNR) NUM_CORES=$(TOOL_THREADS)
LAYOUT_RUN = $(PNR) -threads $(TOOL_THREADS) -exit

# Equivalence
# $(EQUIV_RUN) WORK TOP NETLIST STAGES writes the RTL reference and the job
# file into WORK and runs the proof; only exit 0 passes. SYNTH_SOURCES,
# EQUIV_CLOCKS, EQUIV_CONSTANTS and EQUIV_REMOVED_PORTS describe the design.
EQUIV_LIBS ?= $(LAYOUT_LIBS)
EQUIV_RUN = SYNTH_LIBS="$(EQUIV_LIBS)" SYNTH=$(SYNTH) EQUIV=$(EQUIV) EQUIV_THREADS=$(TOOL_THREADS) sh tools/equiv.sh

# Simulation
SIM_RUN = $(SIM) sim

# $(call sim_bench,FILES,TOP,SEED,DEFINES) runs a testbench four-state; FILES
# may mix file lists (.f) and sources.
sim_files = $(foreach file,$(1),$(if $(filter %.f,$(file)),-f $(file),$(file)))
sim_bench = $(SIM) sim --timescale 1ps/1ps --threads $(TOOL_THREADS) $(foreach name,$(4),+define+$(name)) \
  $(call sim_files,$(1)) --top $(2) --seed $(3)

# Every command that the build calls, present on this machine
.PHONY: tools-check
tools-check:
	@for command in $(SYNTH) $(PNR) $(SIM) $(EQUIV) signoff verilator openroad yosys; do \
	  command -v $$command > /dev/null 2>&1 || { echo "missing command: $$command"; exit 1; }; \
	done
	@test -f $(FLOW_HOME)/Makefile || { echo "missing OpenROAD-flow-scripts in $(FLOW_HOME)"; exit 1; }
	@echo "tools present"
