# DRC windows with changed shapes of an ECO layout
ifneq ($(ECO_GRADE),)

ECO_BASE_RESULTS = $(CURDIR)/build/$(ECO_START_LEVEL)/flow/results/asap7/$(TOP)/base
ECO_BASE_GDS ?= $(ECO_BASE_RESULTS)/6_final.gds
ECO_BASE_DEF ?= $(ECO_BASE_RESULTS)/6_final.def
ECO_GDS ?= $(CHECK_RESULTS)/6_final.gds
ECO_DRC_DIR ?= $(BUILD)/eco_drc
ECO_DRAWS ?= $(BUILD)/signoff
ECO_SEEDS ?= default $(shell seq 2 11)
ECO_CASES ?= $(ECO_DRC_DIR)/cases
ECO_THREADS ?= 4
changed_count = $(DRC_PYTHON) scripts/changed_windows.py --layers $(KIT_DIR)/KLayout/asap7.lyp --threads $(ECO_THREADS)

# every draw folder with a report counts, so the folders must be removed
# after a new ECO layout, as for drc-draws
eco_draws = $(patsubst %/report.json,%,$(wildcard $(ECO_DRAWS)/drc_*/report.json))

.PHONY: eco-drc-draws eco-changed-windows eco-changed-windows-case

# draws of the ECO layout, run as drc-draws runs them but with the level's
# own configuration
eco-drc-draws:
	@mkdir -p $(ECO_DRAWS)
	@for seed in $(ECO_SEEDS); do \
	  [ -f $(ECO_DRAWS)/drc_$$seed/report.json ] && continue; \
	  if [ $$seed = default ]; then draw=""; else draw="--seed $$seed"; fi; \
	  signoff run signoff/$(LEVEL).toml --only drc $$draw --out $(ECO_DRAWS)/drc_$$seed -j $(DRC_JOBS) \
	    > $(ECO_DRAWS)/drc_$$seed.log 2>&1 || tail -3 $(ECO_DRAWS)/drc_$$seed.log; \
	done

eco-changed-windows:
	@mkdir -p $(ECO_DRC_DIR)
	@$(changed_count) --def $(CHECK_DEF) --base-def $(ECO_BASE_DEF) $(addprefix --lef ,$(CHECK_LEFS)) \
	  --base $(ECO_BASE_GDS) --eco $(ECO_GDS) --table $(ECO_DRC_DIR)/changed_windows.txt $(eco_draws) \
	  > $(ECO_DRC_DIR)/changed_windows.log 2>&1; \
	  $(call check_verdict,$(ECO_DRC_DIR)/changed_windows.log)

# Each case is one comparison, which must end as the expected list says and
# print its line. The windows of the draw cases follow from the first draw,
# so their lines are written with the cases.
eco-changed-windows-case:
	@mkdir -p $(ECO_CASES)
	@rm -f $(ECO_CASES)/*.log $(ECO_CASES)/*.status
	@$(DRC_PYTHON) tests/cases/changed_gds.py $(ECO_BASE_GDS) $(ECO_BASE_DEF) $(ECO_GDS) $(CHECK_DEF) \
	  $(ECO_DRAWS)/drc_$(firstword $(ECO_SEEDS)) $(ECO_CASES) $(CHECK_LEFS)
	@cat tests/cases/changed_windows.expected $(ECO_CASES)/drawn.expected | while read -r case verdict expected; do \
	  log=$(ECO_CASES)/$$case.log; \
	  if [ ! -f $$log ]; then \
	    $(changed_count) $$(cat $(ECO_CASES)/$$case.args) > $$log 2>&1; echo $$? > $$log.status; \
	  fi; \
	  status=$$(cat $$log.status); \
	  if [ $$verdict = pass ]; then want=0; last=PASS; else want=1; last=FAIL; fi; \
	  if [ $$status -ne $$want ] || ! tail -1 $$log | grep -q ": $$last$$"; then \
	    echo "not caught: changed_windows on $$case exited $$status, $$verdict expected"; exit 1; \
	  fi; \
	  grep -qE "^$$expected" $$log || { echo "not caught: changed_windows on $$case lacks '$$expected'"; exit 1; }; \
	  echo "$$verdict as expected: $$case: $$(grep -m1 -E "^$$expected" $$log)"; \
	done

endif
