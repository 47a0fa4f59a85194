# Four-state reset check
# The bench's reset run goes through the simulator in four states. The run
# fails on any valid, ready, tlast, response or lite_clk that is X or Z after
# a reset has ended, and prints how many cycles it checked when none was.
XCHECK_TEST ?= reset
XCHECK_SEED ?= 1
XCHECK_DIR ?= build/xcheck
XCHECK_FILES ?= tb/files.f
XCHECK_LOG = $(XCHECK_DIR)/$(XCHECK_TEST).log

.PHONY: xcheck

xcheck:
	mkdir -p $(XCHECK_DIR)
	$(call sim_bench,$(XCHECK_FILES),cre_tb,$(XCHECK_SEED)) \
	  +test=$(XCHECK_TEST) +seed=$(XCHECK_SEED) > $(XCHECK_LOG) 2>&1 || true
	@if grep -q "unknown control output" $(XCHECK_LOG); then \
	  grep -m 5 "unknown control output" $(XCHECK_LOG); \
	  echo "xcheck: FAIL, a control output is unknown after reset ($(XCHECK_LOG))"; exit 1; \
	fi
	@if ! grep -q "control outputs known in all" $(XCHECK_LOG) || [ "$$(tail -n 1 $(XCHECK_LOG))" != "BENCH PASS" ]; then \
	  grep -m 5 "ERROR" $(XCHECK_LOG); tail -n 3 $(XCHECK_LOG); \
	  echo "xcheck: FAIL, the run did not pass ($(XCHECK_LOG))"; exit 1; \
	fi
	@grep "control outputs known in all" $(XCHECK_LOG)
	@echo "xcheck: PASS"
