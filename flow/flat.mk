# Flat timing and the flat clock tree of the top with its six slices, from the
# netlists and parasitics of each level's last whole sign-off run

FLAT_WORK ?= build/flat
FLAT_TOP_RUN ?= build/signoff/cre_top-base
FLAT_SLICE_RUN ?= build/signoff/cre_slice-base
# The speed grade's clk period in ps that the constraints take (850 MHz)
FLAT_CLK_PERIOD ?= 1176
FLAT_TIMING_MODES ?= func shift
FLAT_TIMING_CORNERS ?= SS FF
FLAT_CLOCK_CORNERS ?= SS TT FF

# Limits of the specification, in ps
FLAT_CLK_LATENCY ?= 595
FLAT_LITE_LATENCY ?= 714
FLAT_SKEW ?= 100

# Liberty of a corner, every Vt
# The kit's clock gates pass a rising edge only under a condition on ENA and
# SE, so the timer stops the clock where either is held at 1 (scan_en in
# shift) and leaves the registers behind untimed. We read a copy of the
# sequential cells without that condition.
FLAT_VTS := RVT LVT SLVT
flat_seq_lib = $(FLAT_WORK)/lib/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
flat_libs = $(foreach vt,$(FLAT_VTS),$(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz $(call flat_seq_lib,$(vt),$(1))) \
  $(KIT_LIB)/fakeregfile_128x64.lib $(KIT_LIB)/fakeram_256x64.lib
FLAT_SEQ_LIBS := $(foreach corner,SS TT FF,$(foreach vt,$(FLAT_VTS),$(call flat_seq_lib,$(vt),$(corner))))

$(FLAT_WORK)/lib/asap7sc7p5t_SEQ_%.lib: $(KIT_LIB)/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@

# One session for each mode and corner. $(call flat_session,SCRIPT,MODE,CORNER,NAME)
# runs it, keeps its log and report under NAME, and prints its items. A session
# that ends with an error and no failed item is a failure too.
flat_session = CRE_CLK_PERIOD=$(FLAT_CLK_PERIOD) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_TOP=cre_top FLAT_BLOCK=cre_slice FLAT_BLOCK_COUNT=6 FLAT_CLOCK_PORT=clk \
  FLAT_LIBS="$(call flat_libs,$(3))" FLAT_SDC=constraints/cre_top/$(2).sdc \
  FLAT_TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v FLAT_BLOCK_NETLIST=$(FLAT_SLICE_RUN)/layout/final.v \
  FLAT_TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$(3).spef FLAT_BLOCK_SPEF=$(FLAT_SLICE_RUN)/parasitics/$(3).spef \
  FLAT_REPORT=$(FLAT_WORK)/$(4).rpt FLAT_CLK_LATENCY=$(FLAT_CLK_LATENCY) FLAT_LITE_LATENCY=$(FLAT_LITE_LATENCY) \
  FLAT_SKEW=$(FLAT_SKEW) $(LAYOUT_RUN) flow/scripts/$(1) > $(FLAT_WORK)/$(4).log 2>&1; code=$$?; \
  grep -E '^(PASS|FAIL|flat:) ' $(FLAT_WORK)/$(4).log; \
  if [ $$code != 0 ]; then \
    status=1; \
    grep -q '^FAIL ' $(FLAT_WORK)/$(4).log || echo "FAIL $(4): ended with code $$code, see $(FLAT_WORK)/$(4).log"; \
  fi;

.PHONY: flat-timing flat-clock

flat-timing: $(FLAT_SEQ_LIBS)
	@mkdir -p $(FLAT_WORK)
	@status=0; \
	$(foreach mode,$(FLAT_TIMING_MODES),$(foreach corner,$(FLAT_TIMING_CORNERS),\
	  $(call flat_session,flat_timing.tcl,$(mode),$(corner),timing_$(mode)_$(corner)))) \
	if [ $$status = 0 ]; then echo "flat-timing PASS"; else echo "flat-timing FAIL"; fi; exit $$status

flat-clock: $(FLAT_SEQ_LIBS)
	@mkdir -p $(FLAT_WORK)
	@status=0; \
	$(foreach corner,$(FLAT_CLOCK_CORNERS),$(call flat_session,flat_clock.tcl,func,$(corner),clock_$(corner))) \
	if [ $$status = 0 ]; then echo "flat-clock PASS"; else echo "flat-clock FAIL"; fi; exit $$status

# The slice's port figures at each corner, from which its minimum input and
# output delays are derived (a measurement, not a check)
.PHONY: flat-budget
flat-budget: $(FLAT_SEQ_LIBS)
	@mkdir -p $(FLAT_WORK)
	@status=0; \
	$(foreach corner,SS FF,$(call flat_session,flat_budget.tcl,func,$(corner),budget_$(corner))) \
	exit $$status
