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

# a base grade's views against those of an earlier release of the grade,
# built by make handoff from that release's own commit in RELEASE_VIEWS: the
# abstract equal and every model port within 2 ps, or within a limit raised
# in RELEASE_DROPIN_ARGS for a stated reason
RELEASE_VIEWS ?=
RELEASE_DROPIN_ARGS ?=

.PHONY: check-release-dropin
check-release-dropin:
	@if [ -z "$(RELEASE_VIEWS)" ] || [ ! -f "$(RELEASE_VIEWS)/$(TOP).lef" ]; then \
	  echo "RELEASE_VIEWS holds no views of an earlier release"; echo "compare_dropin: FAIL"; exit 1; fi
	@mkdir -p $(DROPIN_DIR)
	@$(compare_dropin) $(RELEASE_DROPIN_ARGS) $(RELEASE_VIEWS) $(DROPIN_VIEWS) > $(DROPIN_DIR)/release_dropin.log 2>&1; \
	  $(call dropin_verdict,$(DROPIN_DIR)/release_dropin.log)

# Each bad input is a copy of the level's own views with one fault, compared
# with the views themselves, so that the fault is the only difference. The
# copy with arcs 1.9 ps late must pass.
dropin_cases = $(DROPIN_DIR)/cases

check-dropin-case:
	@rm -rf $(dropin_cases)
	@python3 tests/cases/dropin_cases.py $(DROPIN_VIEWS) $(DROPIN_TECH_LEF) $(TOP) $(dropin_cases)
	@while read -r case only expected; do \
	  log=$(dropin_cases)/$$case.log; \
	  $(compare_dropin) --only $$only $(DROPIN_VIEWS) $(dropin_cases)/$$case > $$log 2>&1; status=$$?; \
	  if [ "$$expected" = PASS ]; then \
	    [ $$status -eq 0 ] || { echo "failed: compare_dropin on $$case: $$(grep -m1 '^FAIL' $$log)"; exit 1; }; \
	    echo "passed: $$case: $$(grep -m1 "^PASS $$only" $$log)"; continue; \
	  fi; \
	  if [ $$status -eq 0 ]; then echo "not caught: compare_dropin passed on $$case"; exit 1; fi; \
	  grep -q -E "$$expected" $$log || { echo "not caught: compare_dropin on $$case lacks '$$expected'"; exit 1; }; \
	  echo "caught: $$case: $$(grep -m1 -E "$$expected" $$log)"; \
	done < tests/cases/dropin.expected

# the views alone, for the drop-in check of an ECO level against its grade
.PHONY: handoff-views
handoff-views: $(handoff_views)
