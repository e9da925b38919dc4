SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
comma := ,

# sign-off level: the 850 MHz grade or the 1 GHz grade of the same design,
# functional ECO 1 on either grade's routed database, or functional ECO 2 as
# a metal-only change on either grade's ECO 1 database, each built in a
# folder of its own
LEVELS := imola_cqs imola_cqs_1ghz
ECO1_LEVELS := imola_cqs_eco1 imola_cqs_1ghz_eco1
ECO2_LEVELS := imola_cqs_eco2 imola_cqs_1ghz_eco2
ECO_LEVELS := $(ECO1_LEVELS) $(ECO2_LEVELS)
LEVEL ?= imola_cqs
ifeq ($(filter $(LEVEL),$(LEVELS) $(ECO_LEVELS)),)
$(error LEVEL is $(LEVEL), one of $(LEVELS) $(ECO_LEVELS) expected)
endif

# grade of each level, and the level whose routed database an ECO starts from
grade_of_imola_cqs_eco1 := imola_cqs
grade_of_imola_cqs_1ghz_eco1 := imola_cqs_1ghz
grade_of_imola_cqs_eco2 := imola_cqs
grade_of_imola_cqs_1ghz_eco2 := imola_cqs_1ghz
start_of_imola_cqs_eco1 := imola_cqs
start_of_imola_cqs_1ghz_eco1 := imola_cqs_1ghz
start_of_imola_cqs_eco2 := imola_cqs_eco1
start_of_imola_cqs_1ghz_eco2 := imola_cqs_1ghz_eco1
ECO_GRADE := $(grade_of_$(LEVEL))
ECO_START_LEVEL := $(start_of_$(LEVEL))
ECO2 := $(filter $(LEVEL),$(ECO2_LEVELS))
GRADE := $(or $(ECO_GRADE),$(LEVEL))

# core_clk period of each grade in ps, as its limits give it
core_period_imola_cqs := 1176
core_period_imola_cqs_1ghz := 1000
export CORE_PERIOD := $(core_period_$(GRADE))
export LEVEL

# design, as design.json lists it
read_design = $(shell python3 -c 'import json; value = json.load(open("design.json"))$(1); print(value if isinstance(value, str) else " ".join(value))')
TOP := $(call read_design,["top"])
RTL_FILES := $(call read_design,["files"])
MACROS := $(call read_design,["macros"])
MACRO_MODELS := $(foreach macro,$(MACROS),macros/$(macro).v)
BENCH_TOP := $(call read_design,["bench"]["top"])
BENCH_FILES := $(call read_design,["bench"]["files"])
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("design.json"))["bench"]["plusargs"]))')

# an ECO level builds the released RTL and testbench with the ECO's patches
# applied, in a copy of its own, and runs the ECO's added bench runs too.
# ECO 2 applies its patches after those of ECO 1.
ECO_PATCHES := eco/rtl.patch eco/bench.patch $(if $(ECO2),eco/rtl2.patch eco/bench2.patch)
ECO_BENCH_RUNS := eco/bench_runs.txt $(if $(ECO2),eco/bench_runs2.txt)
ECO_SRC := build/$(LEVEL)/src
ifneq ($(ECO_GRADE),)
RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
BENCH_FILES := $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
BENCH_RUNS += $(shell sed -e '/^\s*$$/d' -e 's/ /,/g' $(ECO_BENCH_RUNS))
endif
CLOCK_PORTS := $(shell python3 -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("design.json"))["clocks"]))')
RESET_PORTS := $(shell python3 -c 'import json; design = json.load(open("design.json")); print(" ".join(reset["port"] for reset in [design["reset"]] + (design.get("more_resets") or [])))')
PERIOD_NS := $(shell python3 -c 'print($(CORE_PERIOD) / 1000)')

# kit and build folders
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
BUILD := $(CURDIR)/build/$(LEVEL)
PLATFORM_BUILD := $(CURDIR)/build/platform
KIT_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(KIT_DIR)/lib/NLDM
PLATFORM_DIR := $(PLATFORM_BUILD)/asap7_m7
PLATFORM_OK := $(PLATFORM_BUILD)/asap7_m7.ok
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
# Each make writes its own temporary file, so that two makes that check one
# stamp at once do not remove each other's.
define stamp
@mkdir -p $(@D)
@{ $(2) sha256sum $(1); } > $@.new.$$$$; \
  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "inputs of $(@D) changed"; fi
endef

# cut platform
PLATFORM_INPUTS := scripts/derive_platform.tcl scripts/check_platform.tcl \
    $(addprefix $(KIT_DIR)/,lef/asap7_tech_1x_201209.lef rcx_patterns.rules setRC.tcl fastroute.tcl openRoad/make_tracks.tcl) \
    $(wildcard $(KIT_DIR)/openRoad/pdn/*.tcl)

$(PLATFORM_BUILD)/inputs.sha256: FORCE
	$(call stamp,$(PLATFORM_INPUTS),ls -R $(KIT_DIR);)

$(PLATFORM_OK): $(PLATFORM_BUILD)/inputs.sha256
	tclsh scripts/derive_platform.tcl $(KIT_DIR) $(PLATFORM_DIR)
	tclsh scripts/check_platform.tcl $(KIT_DIR) $(PLATFORM_DIR)
	touch $@

platform: $(PLATFORM_OK)

# the platform check must fail on a cut that lost the Pad layer and on one
# whose RC set-up keeps a via above M7
.PHONY: check-platform-case
check-platform-case: $(PLATFORM_OK)
	@for fault in no_pad via_rc; do \
	  case_dir=$(PLATFORM_BUILD)/case_$$fault; \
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
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION); echo $(CORE_PERIOD);)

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

# design file of the level: the 1 GHz grade reads design.json with its own
# core period, and an ECO level the patched copy and the added bench runs,
# each written into its build folder
LEVEL_DESIGN := $(if $(filter imola_cqs,$(LEVEL)),design.json,build/$(LEVEL)/design.json)

build/imola_cqs_1ghz/design.json: design.json Makefile
	@mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["clocks"][0].update(period_ns=$(PERIOD_NS), target_ns=$(PERIOD_NS)); \
	  json.dump(design, sys.stdout, indent=2); print()' > $@

$(foreach level,$(ECO_LEVELS),build/$(level)/design.json): build/%/design.json: design.json $(ECO_BENCH_RUNS) Makefile
	@mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["clocks"][0].update(period_ns=$(PERIOD_NS), target_ns=$(PERIOD_NS)); \
	  source = lambda name: "build/$*/src/" + name if name.startswith(("rtl/", "tb/")) else name; \
	  design["files"] = [source(name) for name in design["files"]]; \
	  design["bench"]["files"] = [source(name) for name in design["bench"]["files"]]; \
	  design["model"] = source(design["model"]); \
	  design["bench"]["plusargs"] += [line.strip() for name in "$(ECO_BENCH_RUNS)".split() for line in open(name) if line.strip()]; \
	  json.dump(design, sys.stdout, indent=2); print()' > $@

# continuous integration: flow/flow.mk names its targets and the layout for
# the early sign-off run, which is else the synthesized netlist. The function
# checks run at 850 MHz only, since both grades share the RTL and the testbench.
# The bench and coverage run on the patched copy of ECO 2 alone, the block's
# latest function: the released RTL and bench are locked, and ECO 1's copy
# runs them in make signoff. Mutants leave CI and run in make signoff at both
# ECO 2 levels: a clean clone of 162b80f took 27 min 1 s on a quiet machine,
# 19.5 minutes of it in the ECO 2 bench and mutants (bench 552 s, mutants a
# further 619 s).
CI_FLOW_TARGETS ?=
EARLY_LAYOUT ?= $(SYNTH_NETLIST)
ci_checks_imola_cqs := lock,design
ci_checks_imola_cqs_1ghz := lock,design
ci_checks_imola_cqs_eco2 := design,bench,coverage

.PHONY: ci ci-level
ci:
	$(MAKE) --no-print-directory LEVEL=imola_cqs ci-level
	$(MAKE) --no-print-directory LEVEL=imola_cqs_1ghz ci-level
	$(MAKE) --no-print-directory LEVEL=imola_cqs_eco2 ci-level

ci-level: $$(CI_FLOW_TARGETS) equiv $$(EARLY_LAYOUT) $(LEVEL_DESIGN)
	signoff run signoff/$(LEVEL).toml --only $(ci_checks_$(LEVEL)) -j 8 --out $(BUILD)/signoff/ci
	signoff run signoff/$(LEVEL).toml --early $(EARLY_LAYOUT) --out $(BUILD)/signoff/early

# sign-off of both levels: the whole command on each final layout, then the
# project's own checks on the same layout, which run even when the command fails
SIGNOFF_THREADS ?= 8
SIGNOFF_OUT ?= $(BUILD)/signoff/$(LEVEL)
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-level
signoff:
	status=0; for level in $(LEVELS) $(ECO_LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level signoff-level || status=1; \
	done; exit $$status

signoff-level: final bench $(SYNTH_NETLIST) $(LEVEL_DESIGN)
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS); \
	  status=$$?; \
	  $(MAKE) --no-print-directory -k own-checks $(if $(ECO_GRADE),check-eco-floorplan) $(if $(ECO2),check-eco2-spares-case) || status=1; \
	  exit $$status

# worst setup slack by path class at SS, from the sign-off runs of both levels
.PHONY: path-classes
path-classes:
	python3 scripts/path_classes.py $(foreach level,$(LEVELS),"$(level)=build/$(level)/signoff/$(level)/timing/func/SS")

# views of both grades, whose abstracts must be alike, so that the chip takes
# either; the comparison must fail on an abstract with one supply strap cut short
.PHONY: handoff-grades check-abstracts check-abstracts-case
abstract_of = build/$(1)/handoff/imola_cqs.lef

handoff-grades:
	for level in $(LEVELS); do $(MAKE) --no-print-directory LEVEL=$$level handoff || exit 1; done
	$(MAKE) --no-print-directory check-abstracts check-abstracts-case

# views of both ECO levels, each shown to be a drop-in for its grade's
.PHONY: handoff-ecos
handoff-ecos:
	for level in $(ECO_LEVELS); do $(MAKE) --no-print-directory LEVEL=$$level handoff-eco || exit 1; done

check-abstracts:
	python3 scripts/compare_abstracts.py $(foreach level,$(LEVELS),$(call abstract_of,$(level)))

check-abstracts-case:
	@mkdir -p build/cases
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); start = text.index("  PIN VDD"); \
	  strap = re.compile(r"(RECT\s+\S+\s+\S+\s+\S+\s+)(\S+)").search(text, start); \
	  sys.stdout.write(text[:strap.start(2)] + "%g" % (float(strap.group(2)) - 1) + text[strap.end(2):])' \
	  $(call abstract_of,imola_cqs) > build/cases/short_strap.lef
	! python3 scripts/compare_abstracts.py $(call abstract_of,imola_cqs) build/cases/short_strap.lef > build/cases/short_strap.log
	grep -q '^FAIL pin VDD differs' build/cases/short_strap.log

FORCE:

include tools/tools.mk
include tools/views.mk
-include flow/flow.mk
include eco/eco.mk
include eco/dropin.mk
include scripts/checks.mk
include eco/drc.mk
include chip/chip.mk
include tools/chip.mk

ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
.PHONY: model
model:
	@echo "model/model.mk is not there yet" >&2
	@exit 1
endif
