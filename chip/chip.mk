# trial top of two 1 GHz copies, laid out from the copies' hand-off views
CHIP_TOP := cqs_pair
CHIP_LEVEL := imola_cqs_1ghz
CHIP_VIEWS := $(CURDIR)/build/$(CHIP_LEVEL)/handoff
CHIP_BUILD := $(CURDIR)/build/chip
CHIP_RTL := chip/rtl/cqs_pair.v
CHIP_SDC := chip/constraints.sdc
CHIP_MACRO_SS := $(CHIP_VIEWS)/imola_cqs_SS.lib
CHIP_NETLIST := $(CHIP_BUILD)/synth/$(CHIP_TOP).v
CHIP_THREADS := 4

# abstract of the copies: the hand-off view as delivered (base), or a copy
# with the M7 obstruction opened over the supply straps and the free
# columns below them (open)
CHIP_ABSTRACT ?= base
chip_lef_base := $(CHIP_VIEWS)/imola_cqs.lef
chip_lef_open := $(CHIP_BUILD)/views/imola_cqs.lef
CHIP_LEF := $(chip_lef_$(CHIP_ABSTRACT))
ifeq ($(CHIP_LEF),)
$(error CHIP_ABSTRACT is $(CHIP_ABSTRACT), base or open expected)
endif

chip_results := $(CHIP_BUILD)/flow/results/asap7/$(CHIP_TOP)/$(CHIP_ABSTRACT)
chip_config := $(CURDIR)/chip/config.mk
chip_hooks := chip/config.mk chip/macro_place.tcl chip/pins.tcl chip/pdn.tcl chip/copy_supply.tcl

# the netlist and constraints go in as the flow's synthesis results, which
# make is told not to remake
chip_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(chip_config) WORK_HOME=$(CHIP_BUILD)/flow FLOW_VARIANT=$(CHIP_ABSTRACT) PLATFORM_DIR=$(PLATFORM_DIR) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(CHIP_THREADS) CHIP_VIEWS=$(CHIP_VIEWS) CHIP_LEF=$(CHIP_LEF) \
	CTS_ARGS="$(CTS_TOOL_ARGS)" SDC_FILE=$(CURDIR)/$(CHIP_SDC) SYNTH_NETLIST_FILES=$(CHIP_NETLIST) \
	-o $(chip_results)/1_2_yosys.v -o $(chip_results)/1_2_yosys.sdc

.PHONY: chip-trial chip-synth chip-floorplan chip-place chip-cts chip-grt chip-route chip-timing chip-timing-case \
	chip-supply chip-supply-case chip-stub-columns chip-stub-columns-case chip-pins chip-pins-case chip-image
chip-synth: $(CHIP_NETLIST)

# the columns are opened only when the copies' GDS holds no other metal there
$(chip_lef_open): $(chip_lef_base) chip/open_supply_columns.py chip/check_stub_columns.py
	@mkdir -p $(@D)
	python3 chip/check_stub_columns.py $< $(CHIP_VIEWS)/imola_cqs.gds
	python3 chip/open_supply_columns.py $< $@

# A new netlist, constraints file, abstract or hook restarts the layout from
# the floorplan, since make is told to take the copies in results as up to
# date.
$(chip_results)/1_2_yosys.v: $(CHIP_NETLIST) $(CHIP_SDC) $(CHIP_LEF) $(chip_hooks)
	@mkdir -p $(@D)
	find $(@D) -name '[1-6]_*' -delete
	cp $(CHIP_SDC) $(@D)/1_2_yosys.sdc
	cp $< $@

$(chip_results)/1_2_yosys.sdc: $(chip_results)/1_2_yosys.v

chip_inputs := $(chip_results)/1_2_yosys.v $(PLATFORM_OK)

chip-floorplan: $(chip_inputs)
	$(chip_orfs) floorplan

chip-place: chip-floorplan
	$(chip_orfs) place

chip-cts: chip-place
	$(chip_orfs) cts

chip-grt: chip-cts
	$(chip_orfs) grt

chip-route: chip-grt
	$(chip_orfs) route

# timing with the copies' models, setup at SS and hold at FF, of the routed
# layout (CHIP_STAGE=4_cts or 5_1_grt for an earlier one)
CHIP_STAGE ?= 5_route
chip_parasitics_4_cts := placement
chip_parasitics_5_1_grt := global_routing
chip_parasitics_5_route := extraction
chip_timing = CHIP_DB=$(chip_results)/$(CHIP_STAGE).odb CHIP_SDC=$(CHIP_SDC) CHIP_CORNER=$(1) \
	CHIP_LIB_DIR=$(PLATFORM_DIR)/lib/NLDM CHIP_COPY_LIB=$(CHIP_VIEWS)/imola_cqs_$(1).lib CHIP_COPY_SDC=$(2) \
	CHIP_PARASITICS=$(chip_parasitics_$(CHIP_STAGE)) CHIP_RC=$(PLATFORM_DIR)/setRC.tcl \
	CHIP_RULES=$(PLATFORM_DIR)/rcx_patterns.rules CHIP_SPEF=$(CHIP_BUILD)/timing/$(CHIP_ABSTRACT)_$(1).spef \
	$(PNR_EXE) -no_init -threads $(CHIP_THREADS) -exit chip/timing.tcl

chip-timing:
	@mkdir -p $(CHIP_BUILD)/timing
	status=0; for corner in SS FF; do \
	  log=$(CHIP_BUILD)/timing/$(CHIP_ABSTRACT)_$(CHIP_STAGE)_$$corner.log; \
	  $(call chip_timing,$$corner,$(CHIP_VIEWS)/imola_cqs_func.sdc) > $$log 2>&1 || status=1; \
	  grep -E '^(FIGURE|ok|FAIL) ' $$log; \
	done; exit $$status

# the budget reading must fail on block constraints whose completions
# budget is cut from 620 to 100 ps
chip-timing-case:
	@mkdir -p $(CHIP_BUILD)/timing
	sed 's/^set_input_delay 620.0000 /set_input_delay 100.0000 /' $(CHIP_VIEWS)/imola_cqs_func.sdc \
	  > $(CHIP_BUILD)/timing/short_budget.sdc
	! cmp -s $(CHIP_VIEWS)/imola_cqs_func.sdc $(CHIP_BUILD)/timing/short_budget.sdc
	! $(call chip_timing,SS,$(CHIP_BUILD)/timing/short_budget.sdc) > $(CHIP_BUILD)/timing/short_budget.log 2>&1
	grep '^FAIL budget SS u_cqs0 completions input ' $(CHIP_BUILD)/timing/short_budget.log
	grep '^FAIL budget SS u_cqs1 completions input ' $(CHIP_BUILD)/timing/short_budget.log

# every supply shape of both copies on one grid; the check must fail once
# the stubs of the mirrored copy are taken away
chip_supply = CHIP_DB=$(chip_results)/2_floorplan.odb CHIP_RC=$(PLATFORM_DIR)/setRC.tcl CHIP_CUT=$(1) \
	$(PNR_EXE) -no_init -threads $(CHIP_THREADS) -exit chip/check_supply.tcl

chip-supply:
	@mkdir -p $(CHIP_BUILD)/checks
	$(call chip_supply,) > $(CHIP_BUILD)/checks/supply_$(CHIP_ABSTRACT).log 2>&1 \
	  || { tail -5 $(CHIP_BUILD)/checks/supply_$(CHIP_ABSTRACT).log; exit 1; }
	grep -E '^(FIGURE|ok) ' $(CHIP_BUILD)/checks/supply_$(CHIP_ABSTRACT).log

chip-supply-case:
	@mkdir -p $(CHIP_BUILD)/checks
	! $(call chip_supply,u_cqs1) > $(CHIP_BUILD)/checks/supply_case.log 2>&1
	grep -E 'PSM-0039.* u_cqs1/V(DD|SS)' $(CHIP_BUILD)/checks/supply_case.log

# the columns below the straps, in the copies' GDS; the check must fail on
# the north ends, where four VSS columns hold signal wires
chip-stub-columns:
	python3 chip/check_stub_columns.py $(chip_lef_base) $(CHIP_VIEWS)/imola_cqs.gds

chip-stub-columns-case:
	@mkdir -p $(CHIP_BUILD)/checks
	! python3 chip/check_stub_columns.py $(chip_lef_base) $(CHIP_VIEWS)/imola_cqs.gds --end north \
	  > $(CHIP_BUILD)/checks/stub_columns_north.log
	grep -c '^blocked VSS ' $(CHIP_BUILD)/checks/stub_columns_north.log

chip-trial: chip-route

# the trial's checks, and each of them on its bad input
.PHONY: chip-checks chip-checks-case
chip-checks: chip-supply chip-pins chip-stub-columns chip-timing
chip-checks-case: chip-supply-case chip-pins-case chip-stub-columns-case chip-timing-case

# routed layout as DEF, for the open tools
$(chip_results)/5_route.def: $(chip_results)/5_route.odb
	FLOW_DATABASE=$< FLOW_DEF=$@ $(PNR_EXE) -no_init -exit flow/write_def.tcl

# every signal pin of both copies reached on its own layer and no wire over
# a copy; the check must fail on an abstract whose cpl_valid pin was moved
# to the east edge, and on a layout whose mirrored copy was moved 30 um west
# into the routes of the middle channel
chip-pins: $(chip_results)/5_route.def
	python3 chip/check_pin_access.py $< $(CHIP_LEF) imola_cqs 2

chip-pins-case: $(chip_results)/5_route.def
	@mkdir -p $(CHIP_BUILD)/checks
	tclsh tests/cases/pin_wrong_side.tcl $(CHIP_LEF) cpl_valid $(CHIP_BUILD)/checks/pin_wrong_side.lef
	! python3 chip/check_pin_access.py $< $(CHIP_BUILD)/checks/pin_wrong_side.lef imola_cqs 2 \
	  > $(CHIP_BUILD)/checks/pin_access_case.log
	grep '^FAIL pin_access u_cqs0/cpl_valid ' $(CHIP_BUILD)/checks/pin_access_case.log
	grep '^FAIL pin_access u_cqs1/cpl_valid ' $(CHIP_BUILD)/checks/pin_access_case.log
	python3 -c 'import re, sys; sys.stdout.write(re.sub(r"(- u_cqs1 imola_cqs \+ FIXED \( )(\d+)", \
	  lambda match: match.group(1) + str(int(match.group(2)) - 30000), open(sys.argv[1]).read()))' $< > $(CHIP_BUILD)/checks/moved_copy.def
	! cmp -s $< $(CHIP_BUILD)/checks/moved_copy.def
	! python3 chip/check_pin_access.py $(CHIP_BUILD)/checks/moved_copy.def $(CHIP_LEF) imola_cqs 2 \
	  > $(CHIP_BUILD)/checks/moved_copy.log
	grep '^FAIL pin_access u_cqs1 has [0-9]* wires over it' $(CHIP_BUILD)/checks/moved_copy.log

# picture of the routed layout
chip-image: $(CHIP_BUILD)/$(CHIP_ABSTRACT)_route.png

$(CHIP_BUILD)/$(CHIP_ABSTRACT)_route.png: $(chip_results)/5_route.def
	$(chip_orfs) vars
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$(@:.png=_full.png) FLOW_IMAGE_WIDTH=1600 \
	  FLOW_SETTINGS=$(CHIP_BUILD)/flow/objects/asap7/$(CHIP_TOP)/$(CHIP_ABSTRACT)/vars.tcl \
	  $(OPENROAD_GUI_EXE) -no_init -exit flow/picture.tcl
	convert $(@:.png=_full.png) -resize 1000x -colors 32 PNG8:$@
	rm $(@:.png=_full.png)
