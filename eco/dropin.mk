# views of the base grade and of the ECO level
GRADE ?=
DROPIN_BASE ?= build/$(GRADE)/handoff
DROPIN_VIEWS ?= $(BUILD)/handoff
DROPIN_DIR ?= $(BUILD)/dropin
DROPIN_ARGS ?=
DROPIN_TECH_LEF ?= $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
compare_dropin = python3 scripts/compare_dropin.py --top $(TOP)

# as check_verdict, with the per-port figures left in the log
dropin_pattern = ^(FIGURE|NOTE|PASS|FAIL|compare_dropin)
dropin_verdict = status=$$?; grep -E '^(NOTE|PASS|FAIL|compare_dropin)' $(1); \
    if [ $$status -ne 0 ] || ! tail -1 $(1) | grep -q '^compare_dropin: PASS$$'; then \
      tail -3 $(1) | grep -v -E '$(dropin_pattern)'; false; fi

.PHONY: check-dropin check-dropin-case

check-dropin:
	@if [ -z "$(GRADE)" ]; then echo "GRADE names no base level for $(LEVEL)"; echo "compare_dropin: FAIL"; exit 1; fi
	@mkdir -p $(DROPIN_DIR)
	@$(compare_dropin) $(DROPIN_ARGS) $(DROPIN_BASE) $(DROPIN_VIEWS) > $(DROPIN_DIR)/dropin.log 2>&1; \
	  $(call dropin_verdict,$(DROPIN_DIR)/dropin.log)

# Each bad input is a copy of the level's own views with one fault, compared
# with the views themselves, so that the fault is the only difference.
dropin_cases := $(DROPIN_DIR)/cases
dropin_files := $(TOP).lef $(foreach model,SS TT FF shift_SS shift_FF,$(TOP)_$(model).lib)

define dropin_case
if $(compare_dropin) $(3) $(DROPIN_VIEWS) $(dropin_cases)/$(1) > $(dropin_cases)/$(1).log 2>&1; then \
  echo "not caught: compare_dropin passed on $(1)"; exit 1; \
fi; \
grep -E -m1 '$(2)' $(dropin_cases)/$(1).log > /dev/null \
  || { echo "not caught: compare_dropin on $(1) lacks '$(2)'"; exit 1; }; \
echo "caught: $(1): $$(grep -E -m1 '$(2)' $(dropin_cases)/$(1).log)"
endef

check-dropin-case:
	@rm -rf $(dropin_cases)
	@for case in pin_moved arc_shifted model_cut model_missing; do \
	  mkdir -p $(dropin_cases)/$$case; \
	  for file in $(dropin_files); do ln -s $(abspath $(DROPIN_VIEWS))/$$file $(dropin_cases)/$$case/$$file; done; \
	done
	@rm $(dropin_cases)/pin_moved/$(TOP).lef
	@python3 tests/cases/pin_one_track.py $(DROPIN_VIEWS)/$(TOP).lef $(DROPIN_TECH_LEF) sqh_valid \
	  $(dropin_cases)/pin_moved/$(TOP).lef
	@$(call dropin_case,pin_moved,^FAIL abstract pin sqh_valid shapes differ,--abstract-only)
	@rm $(dropin_cases)/arc_shifted/$(TOP)_SS.lib
	@tclsh tests/cases/model_arc_shift.tcl $(DROPIN_VIEWS)/$(TOP)_SS.lib tick_1us setup_rising 3 \
	  $(dropin_cases)/arc_shifted/$(TOP)_SS.lib
	@$(call dropin_case,arc_shifted,^FAIL SS port tick_1us 3\.0[0-9] ps over 2 ps)
	@rm $(dropin_cases)/model_cut/$(TOP)_TT.lib
	@tclsh tests/cases/cut_file.tcl $(DROPIN_VIEWS)/$(TOP)_TT.lib $(dropin_cases)/model_cut/$(TOP)_TT.lib
	@$(call dropin_case,model_cut,^FAIL TT .*file ends inside a group)
	@rm $(dropin_cases)/model_missing/$(TOP)_shift_FF.lib
	@$(call dropin_case,model_missing,^FAIL shift_FF .*No such file)
