# Hand-off constraints. For each revision, level, speed grade and mode the
# project's constraints are resolved in a timing session of the routed layout
# and written whole (handoff_sdc.tcl), so that they stand alone, and each is
# then read back at the slow and fast corners from the hand-off's own files
# (handoff_sdc_check.tcl).

HANDOFF_CORNERS := SS TT FF
HANDOFF_CHECK_CORNERS := SS FF
HANDOFF_CHECK_WINDOW := 5
HANDOFF_LOGS := build/handoff-logs
HANDOFF_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_LEF)/fakeregfile_128x64.lef $(KIT_LEF)/fakeram_256x64.lef

# Liberty of each corner, with the slice's timing views at the top.
# $(call handoff_libs,SLICE_VIEWS) with SLICE_VIEWS empty for a slice
handoff_libs = HANDOFF_LIBS_SS="$(call flat_libs,SS)$(if $(1), $(1)/cre_slice_slow.lib)" \
  HANDOFF_LIBS_TT="$(call flat_libs,TT)$(if $(1), $(1)/cre_slice_typ.lib)" \
  HANDOFF_LIBS_FF="$(call flat_libs,FF)$(if $(1), $(1)/cre_slice_fast.lib)"

# $(call handoff_level,REVISION,LEVEL,ODB,SPEF,SLICE_VIEWS) writes the
# level's func_850.sdc, func_935.sdc and shift.sdc into $(HANDOFF)/REVISION/LEVEL.
define handoff_level
	@mkdir -p $(HANDOFF_LOGS)/$(1)/$(2)
	for run in func_850:$(GRADE_850_PERIOD):func:850 func_935:$(GRADE_935_PERIOD):func:935 shift:$(GRADE_850_PERIOD):shift:; do \
	  IFS=: read name period mode grade <<< "$$run"; \
	  title="$(2), $(1) revision, mode $$mode$${grade:+, $$grade MHz speed grade, clk at $$period ps}"; \
	  HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_ODB=$(3) HANDOFF_SPEF_SS=$(4) HANDOFF_SPEF_TT=$(4) \
	    HANDOFF_SPEF_FF=$(4) $(call handoff_libs,$(5)) HANDOFF_SDC=constraints/$(2)/$$mode.sdc \
	    HANDOFF_PERIOD=$$period HANDOFF_TITLE="$$title" HANDOFF_OUT=$(HANDOFF)/$(1)/$(2)/$$name.sdc \
	    $(LAYOUT_RUN) flow/scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1)/$(2)/$$name.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/$(1)/$(2)/$$name.log; exit 1; }; \
	  grep '^handoff-sdc:' $(HANDOFF_LOGS)/$(1)/$(2)/$$name.log; \
	done
endef

# Every SDC in the hand-off, at each check corner. A session that ends with an
# error, or a warning while the SDC is read, fails too.
.PHONY: handoff-check
handoff-check: $(FLAT_SEQ_LIBS)
	@mkdir -p $(HANDOFF_LOGS)/check
	@libs_SS="$(call flat_libs,SS)"; libs_FF="$(call flat_libs,FF)"; view_SS=slow; view_FF=fast; \
	status=0; count=0; \
	for sdc in $(HANDOFF)/*/*/*.sdc; do \
	  [ -f "$$sdc" ] || continue; \
	  level_dir=$$(dirname $$sdc); level=$$(basename $$level_dir); revision=$$(basename $$(dirname $$level_dir)); \
	  for corner in $(HANDOFF_CHECK_CORNERS); do \
	    eval libs=\$$libs_$$corner; eval view=\$$view_$$corner; lefs="$(HANDOFF_LEFS)"; \
	    if [ $$level = cre_top ]; then \
	      libs="$$libs $(HANDOFF)/$$revision/cre_slice/cre_slice_$$view.lib"; \
	      lefs="$$lefs $(HANDOFF)/$$revision/cre_slice/cre_slice.lef"; \
	    fi; \
	    log=$(HANDOFF_LOGS)/check/$$revision-$$level-$$(basename $$sdc .sdc)-$$corner.log; \
	    spef=$$(ls $$level_dir/*.spef 2>/dev/null); \
	    CHECK_SDC=$$sdc CHECK_CORNER=$$corner CHECK_WINDOW=$(HANDOFF_CHECK_WINDOW) CHECK_LEFS="$$lefs" \
	      CHECK_LIBS="$$libs" CHECK_DEF=$$level_dir/final.def CHECK_SPEF="$$spef" \
	      $(LAYOUT_RUN) flow/scripts/handoff_sdc_check.tcl > $$log 2>&1; code=$$?; \
	    grep -E '^(PASS|FAIL) ' $$log; \
	    warnings=$$(sed -n '/^handoff-check: reading/,/^handoff-check: read done/p' $$log | grep -E '^\[(WARNING|ERROR)'); \
	    if [ -n "$$warnings" ]; then echo "FAIL $$sdc at $$corner: warnings while read:"; echo "$$warnings" | head -5; status=1; fi; \
	    if [ $$code != 0 ]; then \
	      status=1; grep -q '^FAIL ' $$log || echo "FAIL $$sdc at $$corner: ended with code $$code, see $$log"; \
	    fi; \
	    count=$$((count + 1)); \
	  done; \
	done; \
	if [ $$count = 0 ]; then echo "FAIL handoff-check: no SDC in $(HANDOFF)"; status=1; fi; \
	if [ $$status = 0 ]; then echo "handoff-check PASS ($$count sessions)"; else echo "handoff-check FAIL"; fi; exit $$status
