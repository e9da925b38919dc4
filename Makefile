SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
comma := ,

# design, as design.json lists it
read_design = $(shell python3 -c 'import json; value = json.load(open("design.json"))$(1); print(value if isinstance(value, str) else " ".join(value))')
TOP := $(call read_design,["top"])
RTL_FILES := $(call read_design,["files"])
MACROS := $(call read_design,["macros"])
MACRO_MODELS := $(foreach macro,$(MACROS),macros/$(macro).v)
BENCH_TOP := $(call read_design,["bench"]["top"])
BENCH_FILES := $(call read_design,["bench"]["files"])
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("design.json"))["bench"]["plusargs"]))')
CLOCK_PORTS := $(shell python3 -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("design.json"))["clocks"]))')
RESET_PORTS := $(shell python3 -c 'import json; design = json.load(open("design.json")); print(" ".join(reset["port"] for reset in [design["reset"]] + (design.get("more_resets") or [])))')
PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# kit and build folders
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
BUILD := $(CURDIR)/build
KIT_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(KIT_DIR)/lib/NLDM
PLATFORM_DIR := $(BUILD)/platform/asap7_m7
PLATFORM_OK := $(BUILD)/platform/asap7_m7.ok
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := constraints/$(TOP).sdc
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR ?= $(BUILD)/equiv
BENCH_DIR ?= $(BUILD)/bench

# slow corner Liberty of the platform's WC lists, every Vt, macros last
SS_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

.PHONY: all platform synth equiv bench ci FORCE
all: synth

# A stage is redone when the content of its inputs changes, not their dates.
# Its stamp holds the hashes of the inputs and of the tools' versions, and is
# rewritten only when these differ. Arguments: files, then a command whose
# output counts too.
define stamp
@mkdir -p $(@D)
@{ $(2) sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@D) changed"; fi
endef

# cut platform
PLATFORM_INPUTS := scripts/derive_platform.tcl scripts/check_platform.tcl \
    $(addprefix $(KIT_DIR)/,lef/asap7_tech_1x_201209.lef rcx_patterns.rules setRC.tcl fastroute.tcl openRoad/make_tracks.tcl) \
    $(wildcard $(KIT_DIR)/openRoad/pdn/*.tcl)

$(BUILD)/platform/inputs.sha256: FORCE
	$(call stamp,$(PLATFORM_INPUTS),ls -R $(KIT_DIR);)

$(PLATFORM_OK): $(BUILD)/platform/inputs.sha256
	tclsh scripts/derive_platform.tcl $(KIT_DIR) $(PLATFORM_DIR)
	tclsh scripts/check_platform.tcl $(KIT_DIR) $(PLATFORM_DIR)
	touch $@

platform: $(PLATFORM_OK)

# the platform check must fail on a cut that lost the Pad layer and on one
# whose RC set-up keeps a via above M7
.PHONY: check-platform-case
check-platform-case: $(PLATFORM_OK)
	@for fault in no_pad via_rc; do \
	  case_dir=$(BUILD)/platform/case_$$fault; \
	  tclsh tests/cases/bad_platform.tcl $(PLATFORM_DIR) $$case_dir $$fault || exit 1; \
	  if tclsh scripts/check_platform.tcl $(KIT_DIR) $$case_dir > $$case_dir.log 2>&1; then \
	    echo "not caught: check_platform passed on $$fault"; exit 1; \
	  fi; \
	  echo "caught: $$fault: $$(tail -1 $$case_dir.log)"; \
	done

# synthesis, the rule itself in tools/tools.mk
SYNTH_INPUTS = design.json $(RTL_FILES) $(SYNTH_SDC) /opt/signoff/sdc.tcl $(SS_LIBS) $(MACRO_LIBS) \
    $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/setRC.tcl $(SYNTH_TOOL_FILES)

$(SYNTH_DIR)/inputs.sha256: $(PLATFORM_OK) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION);)

synth: $(SYNTH_NETLIST)

# equivalence of the last netlist of the flow with the RTL
EQ_INPUTS = design.json $(RTL_FILES) $(EQ_NETLIST) $(SYNTH_NETLIST) $(SS_LIBS) $(MACRO_LIBS) $(EQ_TOOL_FILES)

.SECONDEXPANSION:
$(EQ_DIR)/inputs.sha256: $$(EQ_NETLIST) $(SYNTH_NETLIST) FORCE
	$(call stamp,$(EQ_INPUTS),$(EQ_VERSION);)

equiv: $(EQ_DIR)/passed

# testbench on the RTL, one run for each plusargs entry of design.json
BENCH_INPUTS = design.json $(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) $(SIM_CELL_MODELS) $(SIM_TOOL_FILES)

$(BENCH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(BENCH_INPUTS),$(SIM_VERSION); echo '$(BENCH_TOP) $(BENCH_RUNS) $(PERIOD_NS)';)

bench: $(BENCH_DIR)/passed

# continuous integration: flow/flow.mk names its targets and the layout for
# the early sign-off run, which is else the synthesized netlist
CI_FLOW_TARGETS ?=
EARLY_LAYOUT ?= $(SYNTH_NETLIST)

ci: $$(CI_FLOW_TARGETS) equiv $$(EARLY_LAYOUT)
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci
	signoff run signoff/$(TOP).toml --early $(EARLY_LAYOUT) --out $(BUILD)/signoff/early

# sign-off: the whole command on the final layout, then the project's own
# checks on the same layout, which run even when the command fails
SIGNOFF_THREADS ?= 8
SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff: final bench
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS); \
	  status=$$?; \
	  $(MAKE) --no-print-directory -k own-checks || status=1; \
	  exit $$status

FORCE:

include tools/tools.mk
-include flow/flow.mk
include scripts/checks.mk

ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
.PHONY: model
model:
	@echo "model/model.mk is not there yet" >&2
	@exit 1
endif
