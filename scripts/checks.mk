# layout under test
CHECK_DIR ?= $(BUILD)/checks
CHECK_RESULTS ?= $(BUILD)/flow/results/asap7/$(TOP)/base
CHECK_DEF ?= $(CHECK_RESULTS)/6_final.def
CHECK_NETLIST ?= $(CHECK_RESULTS)/6_final.v
SOURCES_DEF ?= $(CHECK_RESULTS)/2_floorplan.def
SOURCES_TOML ?= signoff/power_sources.toml

# the kit has one set of extraction rules, so the final SPEF serves every
# corner unless a corner is given its own
CHECK_SPEF_SS ?= $(CHECK_RESULTS)/6_final.spef
CHECK_SPEF_TT ?= $(CHECK_SPEF_SS)
CHECK_SPEF_FF ?= $(CHECK_SPEF_SS)

# before the clock tree is routed, CHECK_ESTIMATE=1 takes the wires from the
# placement and CHECK_NO_TREE=1 lets the grid check pass without a trunk
CHECK_ESTIMATE ?= 0
CHECK_NO_TREE ?= 0

# platform views
CHECK_PLATFORM ?= $(PLATFORM_DIR)
CHECK_MACROS ?= $(MACROS)
CHECK_LEFS = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL SRAM,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(CHECK_MACROS),$(CHECK_PLATFORM)/lef/$(macro).lef)
check_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
    AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
    SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
    $(foreach macro,$(CHECK_MACROS),$(CHECK_PLATFORM)/lib/NLDM/$(macro).lib)
CHECK_SDC ?= constraints/func.sdc constraints/$(TOP).sdc
CHECK_CORNERS := SS TT FF

CHECK_OPENROAD ?= openroad
CHECK_THREADS ?= 4
check_openroad = CHECK_LEFS="$(CHECK_LEFS)" $(CHECK_OPENROAD) -no_init -threads $(CHECK_THREADS) -exit
check_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# a check passes only when its script exits 0 and its last line says PASS,
# which a crash or an early exit can't fake
check_pattern = ^(FIGURE|NOTE|PASS|FAIL|check_)
check_verdict = status=$$?; grep -E '$(check_pattern)' $(1); \
    if [ $$status -ne 0 ] || ! tail -1 $(1) | grep -q ': PASS$$'; then tail -3 $(1) | grep -v -E '$(check_pattern)'; false; fi

.PHONY: own-checks own-checks-selftest power-sources check-sources check-vt check-vt-netlist check-grid check-size \
    check-scan-shift check-four-state $(addprefix check-clock-,$(CHECK_CORNERS))

own-checks:
	@mkdir -p $(CHECK_DIR)
	$(check_make) -k $(addprefix check-clock-,$(CHECK_CORNERS)) check-vt check-vt-netlist check-grid check-size check-sources \
	  check-scan-shift check-four-state

# clock insertion delay and skew, one corner a session
$(addprefix check-clock-,$(CHECK_CORNERS)): check-clock-%:
	@mkdir -p $(CHECK_DIR)
	@CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF_$*) CHECK_CORNER=$* CHECK_LIBS="$(call check_libs,$*)" \
	  CHECK_SDC="$(CHECK_SDC)" CHECK_ESTIMATE=$(CHECK_ESTIMATE) CHECK_RC=$(CHECK_PLATFORM)/setRC.tcl \
	  $(check_openroad) scripts/check_clock.tcl > $(CHECK_DIR)/clock_$*.log 2>&1; \
	  $(call check_verdict,$(CHECK_DIR)/clock_$*.log)

# SLVT share, in the layout and in its netlist
check-vt:
	@mkdir -p $(CHECK_DIR)
	@tclsh scripts/check_vt.tcl $(CHECK_DEF) > $(CHECK_DIR)/vt.log 2>&1; $(call check_verdict,$(CHECK_DIR)/vt.log)

check-vt-netlist:
	@mkdir -p $(CHECK_DIR)
	@tclsh scripts/check_vt.tcl $(CHECK_NETLIST) > $(CHECK_DIR)/vt_netlist.log 2>&1; \
	  $(call check_verdict,$(CHECK_DIR)/vt_netlist.log)

# grid and clock trunk tracks on M6 and M7
check-grid:
	@mkdir -p $(CHECK_DIR)
	@CHECK_DEF=$(CHECK_DEF) CHECK_NO_TREE=$(CHECK_NO_TREE) \
	  $(check_openroad) scripts/check_grid.tcl > $(CHECK_DIR)/grid.log 2>&1; \
	  $(call check_verdict,$(CHECK_DIR)/grid.log)

# die and core aspect, utilization
check-size:
	@mkdir -p $(CHECK_DIR)
	@CHECK_DEF=$(CHECK_DEF) $(check_openroad) scripts/check_size.tcl > $(CHECK_DIR)/size.log 2>&1; \
	  $(call check_verdict,$(CHECK_DIR)/size.log)

# bump feed points for the IR drop analysis, made from the floorplan
power-sources:
	CHECK_DEF=$(SOURCES_DEF) SOURCES_TOML=$(SOURCES_TOML) $(check_openroad) scripts/power_sources.tcl

# the committed feed points must still lie on the final straps, so they are
# made again from the final layout and compared without the comment lines
check-sources:
	@mkdir -p $(CHECK_DIR)
	@CHECK_DEF=$(CHECK_DEF) SOURCES_TOML=$(CHECK_DIR)/power_sources.toml \
	  $(check_openroad) scripts/power_sources.tcl > $(CHECK_DIR)/sources.log 2>&1; \
	  status=$$?; grep -v '^#' $(SOURCES_TOML) > $(CHECK_DIR)/sources.committed; \
	  grep -v '^#' $(CHECK_DIR)/power_sources.toml > $(CHECK_DIR)/sources.final; \
	  if [ $$status -ne 0 ]; then echo "check_sources: FAIL"; \
	  elif cmp -s $(CHECK_DIR)/sources.committed $(CHECK_DIR)/sources.final; then echo "check_sources: PASS"; \
	  else echo "NOTE $(SOURCES_TOML) differs from the points made from $(CHECK_DEF)"; echo "check_sources: FAIL"; \
	  fi >> $(CHECK_DIR)/sources.log; \
	  $(call check_verdict,$(CHECK_DIR)/sources.log)

# gate-level runs of the final netlist, with cell models for every Vt made
# from the kit's RVT models
CELL_MODELS := $(BUILD)/cell_models/asap7_cells.v
KIT_CELL_MODELS = $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
GATE_SIM_LIBRARIES = $(CELL_MODELS) $(MACRO_MODELS)
SIM_TIME_LIMIT ?= 900

$(CELL_MODELS): scripts/cell_models.tcl $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	@tclsh scripts/cell_models.tcl $@ $(KIT_CELL_MODELS)

# a run that the simulator does not finish leaves no verdict of its own
sim_failed = { echo "NOTE the simulator ended with exit code $$?, messages in $(1)"; echo "$(2): FAIL"; false; }

# the chains are traced in the layout and the netlist is shifted by the
# table of lengths, clocks and polarity that the trace writes, so that a
# netlist that differs from the layout fails
check-scan-shift: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/scan_shift
	@rm -f $(CHECK_DIR)/scan_shift/scan_chains.svh
	@{ CHECK_DEF=$(CHECK_DEF) SCAN_CHAINS_SVH=$(CHECK_DIR)/scan_shift/scan_chains.svh \
	    $(check_openroad) scripts/scan_chains.tcl && \
	  timeout $(SIM_TIME_LIMIT) $(call gate_sim,scan_shift_tb,$(CHECK_NETLIST) tb/scan_shift_tb.sv,$(CHECK_DIR)/scan_shift) \
	    2> $(CHECK_DIR)/scan_shift/sim.err \
	  || $(call sim_failed,$(CHECK_DIR)/scan_shift/sim.err,check_scan_shift); } > $(CHECK_DIR)/scan_shift.log 2>&1; \
	  $(call check_verdict,$(CHECK_DIR)/scan_shift.log)

# no control output unknown from reset on, every register starting at X
check-four-state: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/four_state
	@{ timeout $(SIM_TIME_LIMIT) $(call gate_sim,four_state_tb,$(CHECK_NETLIST) tb/four_state_tb.sv) \
	    2> $(CHECK_DIR)/four_state/sim.err \
	  || $(call sim_failed,$(CHECK_DIR)/four_state/sim.err,check_four_state); } > $(CHECK_DIR)/four_state.log 2>&1; \
	  $(call check_verdict,$(CHECK_DIR)/four_state.log)

# each check must fail on a bad input made from a good one, with the line
# that tests/cases/own_checks.expected gives
SELFTEST_DEF ?= $(CHECK_DEF)
SELFTEST_NETLIST ?= $(CHECK_NETLIST)
SELFTEST_SPEF ?= $(CHECK_SPEF_SS)
SELFTEST_SOURCES_DEF ?= $(SOURCES_DEF)
case_dir = $(CHECK_DIR)/cases

own-checks-selftest:
	@mkdir -p $(case_dir)
	@echo "making the bad inputs in $(case_dir)"
	@tclsh tests/cases/slvt_heavy.tcl $(SELFTEST_DEF) $(case_dir)/slvt_heavy.def
	@tclsh tests/cases/cut_file.tcl $(SELFTEST_DEF) $(case_dir)/cut.def
	@tclsh tests/cases/cut_file.tcl $(SELFTEST_NETLIST) $(case_dir)/cut.v
	@tclsh tests/cases/tall_die.tcl $(SELFTEST_DEF) $(case_dir)/tall_die.def
	@CASE_IN=$(SELFTEST_DEF) CASE_OUT=$(case_dir)/double_m7_straps.def \
	  $(check_openroad) tests/cases/double_m7_straps.tcl > $(case_dir)/double_m7_straps.log 2>&1 \
	  || { tail -3 $(case_dir)/double_m7_straps.log; false; }
	@CASE_IN=$(SELFTEST_DEF) CASE_OUT=$(case_dir)/late_bank_clock.def \
	  $(check_openroad) tests/cases/late_bank_clock.tcl > $(case_dir)/late_bank_clock.log 2>&1 \
	  || { tail -3 $(case_dir)/late_bank_clock.log; false; }
	@CASE_IN=$(SELFTEST_SOURCES_DEF) CASE_OUT=$(case_dir)/bump_without_strap.def \
	  $(check_openroad) tests/cases/bump_without_strap.tcl > $(case_dir)/bump_without_strap.log 2>&1 \
	  || { tail -3 $(case_dir)/bump_without_strap.log; false; }
	@tclsh tests/cases/break_chain.tcl swap $(SELFTEST_NETLIST) $(case_dir)/swapped_chain.v
	@tclsh tests/cases/break_chain.tcl cut $(SELFTEST_NETLIST) $(case_dir)/cut_chain.v
	@tclsh tests/cases/drop_reset.tcl $(SELFTEST_NETLIST) $(case_dir)/dsc_valid_without_reset.v
	@while read -r target input expected; do \
	  log=$(case_dir)/$$target.$$input.log; \
	  case $$input in *.v) layout=CHECK_NETLIST;; *) layout=CHECK_DEF;; esac; \
	  if $(check_make) $$target $$layout=$(case_dir)/$$input \
	      CHECK_SPEF_SS=$(SELFTEST_SPEF) CHECK_DIR=$(case_dir)/$$target > $$log 2>&1; then \
	    echo "not caught: $$target passed on $$input"; exit 1; \
	  fi; \
	  grep -q "^$$expected" $$log || { echo "not caught: $$target on $$input lacks '$$expected'"; exit 1; }; \
	  echo "caught: $$target on $$input: $$(grep -m1 "^$$expected" $$log)"; \
	done < tests/cases/own_checks.expected

# hold cells by the class of the endpoint that each chain serves, on the
# level's final layout or on the layout folder that HOLD_RESULTS names, with
# the activity and parasitics of a sign-off run of the same layout. A run of
# the power group extracts SS alone, and its SPEF serves FF too, because the
# kit has one set of extraction rules.
HOLD_RESULTS ?= $(CHECK_RESULTS)
HOLD_SIGNOFF ?= $(BUILD)/signoff/$(LEVEL)
HOLD_SPEF_SS ?= $(HOLD_SIGNOFF)/parasitics/SS.spef
HOLD_SPEF_FF ?= $(or $(wildcard $(HOLD_SIGNOFF)/parasitics/FF.spef),$(HOLD_SPEF_SS))
HOLD_ACTIVITY ?= $(HOLD_SIGNOFF)/activity/activity.tcl
HOLD_DIR ?= $(CHECK_DIR)/hold_classes
hold_classes = HOLD_DB=$(1) HOLD_SDC=$(HOLD_RESULTS)/6_final.sdc \
    HOLD_LIBS_SS="$(call check_libs,SS)" HOLD_LIBS_FF="$(call check_libs,FF)" \
    HOLD_SPEF_SS=$(HOLD_SPEF_SS) HOLD_SPEF_FF=$(HOLD_SPEF_FF) HOLD_ACTIVITY=$(2) \
    HOLD_TABLE=$(3).txt HOLD_RST=$(3).rst HOLD_CHAINS=$(3)_chains.txt $(flow_router) -no_init -exit scripts/hold_classes.tcl > $(3).log 2>&1

.PHONY: hold-classes hold-classes-case
hold-classes:
	@mkdir -p $(HOLD_DIR)
	@$(call hold_classes,$(HOLD_RESULTS)/6_final.odb,$(HOLD_ACTIVITY),$(HOLD_DIR)/hold_classes); \
	  $(call check_verdict,$(HOLD_DIR)/hold_classes.log)
	@cat $(HOLD_DIR)/hold_classes.txt

# hold margins: the gap between the flow's own hold at FF (on global routes,
# GAP_STAGE=grt, or on the final extraction, final) and sign-off's, by class
# of endpoint, on the same layout, over the ends within GAP_NEAR ps of failing
GAP_STAGE ?= grt
GAP_NEAR ?= 30
GAP_SETTINGS ?= $(flow_objects)/vars.tcl
.PHONY: hold-gap
hold-gap:
	@mkdir -p $(HOLD_DIR)
	cd $(HOLD_RESULTS) && GAP_STAGE=$(GAP_STAGE) GAP_RESULTS=$(HOLD_RESULTS) GAP_OUT=$(HOLD_DIR)/hold_gap_$(GAP_STAGE).tsv \
	  FLOW_SETTINGS=$(GAP_SETTINGS) FLOW_HOME=$(FLOW_HOME) $(flow_router) -no_init -exit $(CURDIR)/scripts/hold_gap.tcl \
	  > $(HOLD_DIR)/hold_gap_$(GAP_STAGE).log 2>&1 || { tail -5 $(HOLD_DIR)/hold_gap_$(GAP_STAGE).log; exit 1; }
	python3 scripts/hold_gap.py $(HOLD_DIR)/hold_gap_$(GAP_STAGE).tsv $(HOLD_SIGNOFF)/timing/func/FF/sta.tsv $(GAP_NEAR)

# the table must fail on the activity written from the testbench top rather
# than from the design under test, and on a copy of the layout in which the
# load of one hold chain is cut off
hold-classes-case:
	@mkdir -p $(HOLD_DIR)/cases
	sed 's/^set "::so::activity(/set "::so::activity(imola_cqs_tb.dut./' $(HOLD_ACTIVITY) > $(HOLD_DIR)/cases/other_scope.tcl
	! $(call hold_classes,$(HOLD_RESULTS)/6_final.odb,$(HOLD_DIR)/cases/other_scope.tcl,$(HOLD_DIR)/cases/other_scope)
	grep '^FAIL hold_classes: activity covers 0.00 %' $(HOLD_DIR)/cases/other_scope.log
	CASE_IN=$(HOLD_RESULTS)/6_final.odb CASE_OUT=$(HOLD_DIR)/cases/load_cut.odb \
	  $(flow_router) -no_init -exit tests/cases/hold_load_cut.tcl > $(HOLD_DIR)/cases/load_cut_make.log 2>&1 \
	  || { tail -3 $(HOLD_DIR)/cases/load_cut_make.log; false; }
	! $(call hold_classes,$(HOLD_DIR)/cases/load_cut.odb,$(HOLD_ACTIVITY),$(HOLD_DIR)/cases/load_cut)
	grep "^NOTE unclassified: chain of hold[^ ]* ([0-9]* cells) has no hold path" $(HOLD_DIR)/cases/load_cut.log
	grep '^FAIL hold_classes: [0-9]* hold cells or chains cannot be classified' $(HOLD_DIR)/cases/load_cut.log
	rm $(HOLD_DIR)/cases/load_cut.odb

# DRC windows
# sign-off's deck runs on a draw of windows; each seed draws others, and the
# count adds up the distinct windows over all draws of one layout
DRC_SEEDS ?= default $(shell seq 2 41)
DRC_JOBS ?= 4
DRC_PYTHON ?= $(or $(PYTHON_EXE),python3)
DRC_CASES ?= $(CHECK_DIR)/drc_cases
DRC_TABLE ?= $(BUILD)/signoff/drc_windows.txt
drc_count = $(DRC_PYTHON) scripts/drc_windows.py --def $(CHECK_DEF) $(addprefix --lef ,$(CHECK_LEFS))

# A draw whose folder holds a report is not run again. The count refuses a
# draw of another DEF, so the folders must be removed after a new layout.
# A draw that fails does not stop the others, because its windows were
# checked all the same. The count reads its report and fails on it.
.PHONY: drc-draws
drc-draws:
	@mkdir -p $(BUILD)/signoff
	@for seed in $(DRC_SEEDS); do \
	  [ -f $(BUILD)/signoff/drc_$$seed/report.json ] && continue; \
	  if [ $$seed = default ]; then draw=""; else draw="--seed $$seed"; fi; \
	  signoff run signoff/$(LEVEL).toml --only drc $$draw --out $(BUILD)/signoff/drc_$$seed -j $(DRC_JOBS) \
	    > $(BUILD)/signoff/drc_$$seed.log 2>&1 || tail -3 $(BUILD)/signoff/drc_$$seed.log; \
	done
	@mkdir -p $(DRC_CASES)
	@$(DRC_PYTHON) tests/cases/bad_draws.py $(BUILD)/signoff/drc_$(firstword $(DRC_SEEDS)) $(DRC_CASES)
	@while read -r case expected; do \
	  log=$(DRC_CASES)/$$case.log; \
	  if $(drc_count) $(DRC_CASES)/$$case > $$log 2>&1; then \
	    echo "not caught: drc_windows passed on $$case"; exit 1; \
	  fi; \
	  grep -qE "^$$expected" $$log || { echo "not caught: drc_windows on $$case lacks '$$expected'"; exit 1; }; \
	  echo "caught: $$case: $$(tail -1 $$log)"; \
	done < tests/cases/drc_windows.expected
	$(drc_count) --table $(DRC_TABLE) $(addprefix $(BUILD)/signoff/drc_,$(DRC_SEEDS))
