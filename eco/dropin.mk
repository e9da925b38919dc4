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
# built by make handoff from that release's own commit in RELEASE_VIEWS. The
# abstract must be equal. The models of a new layout differ, so they are
# compared on the points inside both tables and the ports over 2 ps are
# summed up by interface, for the Integration notes.
RELEASE_VIEWS ?=

.PHONY: check-release-dropin
check-release-dropin:
	@if [ -z "$(RELEASE_VIEWS)" ] || [ ! -f "$(RELEASE_VIEWS)/$(TOP).lef" ]; then \
	  echo "RELEASE_VIEWS holds no views of an earlier release"; echo "compare_dropin: FAIL"; exit 1; fi
	@mkdir -p $(DROPIN_DIR)
	@$(compare_dropin) --only abstract $(RELEASE_VIEWS) $(DROPIN_VIEWS) > $(DROPIN_DIR)/release_abstract.log 2>&1; \
	  $(call dropin_verdict,$(DROPIN_DIR)/release_abstract.log)
	@$(compare_dropin) --common-range $(RELEASE_VIEWS) $(DROPIN_VIEWS) > $(DROPIN_DIR)/release_models.log 2>&1; \
	  grep -q '^compare_dropin: ' $(DROPIN_DIR)/release_models.log || { tail -3 $(DROPIN_DIR)/release_models.log; exit 1; }
	@grep -E '^(PASS|FAIL) (SS|TT|FF|shift_SS|shift_FF) [0-9]+ ports' $(DROPIN_DIR)/release_models.log
	@for model in SS FF; do \
	  echo "ports over 2 ps in $$model by interface (count, largest ps):"; \
	  sed -n "s/^FAIL $$model port \([a-z_]*[a-z]\)[^ ]* \([0-9.]*\) ps.*/\1 \2/p" $(DROPIN_DIR)/release_models.log \
	    | awk '{ n[$$1]++; if ($$2 > m[$$1]) m[$$1] = $$2 } END { for (k in n) printf "  %s %d %.1f\n", k, n[k], m[k] }' | sort; \
	done

# Each bad input is a copy of the level's own views with one fault, compared
# with the views themselves, so that the fault is the only difference. The
# copy with arcs 1.9 ps late must pass.
dropin_cases = $(DROPIN_DIR)/cases

check-dropin-case:
	@rm -rf $(dropin_cases)
	@python3 tests/cases/dropin_cases.py $(DROPIN_VIEWS) $(DROPIN_TECH_LEF) $(TOP) $(dropin_cases)
	@while read -r case only expected; do \
	  log=$(dropin_cases)/$$case.log; \
	  args=$$(sed -n "s/^$$case //p" tests/cases/dropin.args); \
	  eval "$(compare_dropin) --only $$only $$args $(DROPIN_VIEWS) $(dropin_cases)/$$case" > $$log 2>&1; status=$$?; \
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
