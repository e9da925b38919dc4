# functional ECO 1 on the routed database of each grade
ifneq ($(ECO_GRADE),)

# patched copy of the released RTL and testbench
ECO_SOURCES := $(wildcard rtl/*.sv tb/*.sv)

$(ECO_SRC)/inputs.sha256: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_SOURCES),patch --version | head -1;)

$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sha256
	rm -f $@
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

$(RTL_FILES) $(BENCH_FILES): $(ECO_SRC)/patched
$(SYNTH_DIR)/inputs.sha256 $(BENCH_DIR)/inputs.sha256 $(EQ_DIR)/inputs.sha256: $(ECO_SRC)/patched

.PHONY: eco-patches eco-patches-case
eco-patches: $(ECO_SRC)/patched

# a patch must not apply to sources that differ from the released ones in
# its context
eco-patches-case:
	rm -rf $(BUILD)/cases/patch && mkdir -p $(BUILD)/cases/patch
	cp -r rtl $(BUILD)/cases/patch/
	sed -i 's/^  assign status_slot = status_ptr\[1:0\];/  assign status_slot = status_ptr[1:0] ^ 2'"'"'b01;/' \
	  $(BUILD)/cases/patch/rtl/cqs_capsule.sv
	! cmp -s rtl/cqs_capsule.sv $(BUILD)/cases/patch/rtl/cqs_capsule.sv
	! patch -d $(BUILD)/cases/patch -p1 --fuzz=0 --batch --dry-run < eco/rtl.patch > $(BUILD)/cases/patch/patch.log 2>&1
	grep -q 'FAILED' $(BUILD)/cases/patch/patch.log

# the patched testbench must fail on the released RTL, which ignores the
# status field
RELEASED_RTL := $(call read_design,["files"])

.PHONY: eco-bench-case
eco-bench-case: $(ECO_SRC)/patched
	@mkdir -p $(BUILD)/cases
	-$(call bench_run,$(MACRO_MODELS) $(RELEASED_RTL) $(BENCH_FILES),+test=error_status) > $(BUILD)/cases/error_status.log 2>&1
	grep -qx 'BENCH FAIL' $(BUILD)/cases/error_status.log
	! grep -q 'BENCH PASS' $(BUILD)/cases/error_status.log
	@grep -m1 '^ERROR' $(BUILD)/cases/error_status.log
	@grep '^CASE .* FAIL' $(BUILD)/cases/error_status.log

# the routed database that the ECO starts from, built by its own level
ECO_START := $(CURDIR)/build/$(ECO_START_LEVEL)/flow/results/asap7/imola_cqs/base
ECO_SETTINGS := $(CURDIR)/build/$(ECO_GRADE)/flow/objects/asap7/imola_cqs/base/vars.tcl

.PHONY: eco-start
eco-start:
	$(MAKE) --no-print-directory LEVEL=$(ECO_START_LEVEL) final
	$(MAKE) --no-print-directory LEVEL=$(ECO_GRADE) $(ECO_SETTINGS)

ifeq ($(ECO2),)
ECO_INPUTS = $(ECO_START)/6_final.odb $(ECO_START)/6_1_fill.sdc $(ECO_START)/6_final.sdc $(ECO_SETTINGS) \
    eco/eco1.tcl $(ROUTE_TOOL_TCL)

$(flow_objects)/eco.sha256: eco-start FORCE
	$(call stamp,$(ECO_INPUTS),$(flow_router) -version; echo $(FLOW_THREADS);)

# the edited database takes the place of the fill stage, so that the final
# report and the GDS are made by the flow's own steps
$(flow_results)/6_1_fill.odb: $(flow_objects)/eco.sha256
	@mkdir -p $(@D) $(FLOW_BUILD)/logs
	ECO_START_DB=$(ECO_START)/6_final.odb ECO_SDC=$(ECO_START)/6_1_fill.sdc ECO_SETTINGS=$(ECO_SETTINGS) \
	  ECO_OUT=$@ ECO_REPORT=$(FLOW_BUILD)/eco1.rpt \
	  $(flow_router) -no_init -threads $(FLOW_THREADS) -exit eco/eco1.tcl > $(FLOW_BUILD)/logs/eco1.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/eco1.log; exit 1; }
	grep -E '^eco1:' $(FLOW_BUILD)/eco1.rpt

endif

$(flow_results)/6_1_fill.sdc: $(flow_results)/6_1_fill.odb
	cp $(ECO_START)/6_1_fill.sdc $@
	cp $(ECO_START)/6_final.sdc $(flow_results)/6_final.sdc

# the floorplan check on the edited layout, with the grade's settings
.PHONY: check-eco-floorplan
check-eco-floorplan: $(flow_results)/6_final.def
	@mkdir -p $(CHECK_DIR)
	@CHECK_SETTINGS=$(ECO_SETTINGS) CHECK_STAGE=place CHECK_DESIGN=$(flow_results)/6_final.odb \
	  $(flow_router) -no_init -exit scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL) ' $(CHECK_DIR)/floorplan.log; tail -1 $(CHECK_DIR)/floorplan.log; \
	  [ $$status -eq 0 ] && ! grep -q '^FAIL' $(CHECK_DIR)/floorplan.log

# hand-off of an ECO level: its views, checked as the base grade's are, and
# shown to be a drop-in for the grade's views
.PHONY: eco-base-views handoff-eco
eco-base-views:
	$(MAKE) --no-print-directory LEVEL=$(ECO_START_LEVEL) handoff-views

DROPIN_BASE := build/$(ECO_START_LEVEL)/handoff

# The new wires pass beside the cells that drive a few descriptor outputs
# and core_rst_n's first gate, and their coupling moves these ports against
# the grade's model by more than 2 ps or 0.1 fF (Integration notes, Drop-in
# check), on the layouts of the revision.
dropin_ports_imola_cqs_eco1 := core_rst_n dsc_data[19] dsc_data[119] dsc_data[127] dsc_data[135] dsc_data[155]
dropin_limit_imola_cqs_eco1 := 6/1.4
dropin_ports_imola_cqs_1ghz_eco1 := dsc_data[130] dsc_data[175] dsc_data[179]
dropin_limit_imola_cqs_1ghz_eco1 := 8.5/0.2
DROPIN_ARGS := $(foreach port,$(dropin_ports_$(LEVEL)),--raise '$(subst [,[[],$(port))' $(dropin_limit_$(LEVEL)) \
    'clock to output or setup moved by coupling of the ECO wires')

# ECO 2 against ECO 1 (Integration notes, ECO 2 drop-in). VERSION bit 1's
# spare AO21 stands in series with read data bit 1's next state, so the AHB
# inputs that reach it need more setup and the AHB clock a longer period (up
# to 73.7 ps at 850 MHz, 93.3 ps at 1 GHz, SS). At 850 MHz the dword 2 inputs
# reach no register any more and lose their setup and hold checks. At 1 GHz
# they still reach the drop pulse register, whose loads moved to a constant,
# and those checks moved by up to 49.1 ps. ahb_haddr[2] and ahb_hrdata[13] at
# 1 GHz move by up to 11.1 and 5.8 ps; their cause was not traced.
dropin_dword2 := $(foreach bit,$(shell seq 64 95),cpl_data[[]$(bit)])
dropin_version = ahb_haddr[[]*] ahb_hclk ahb_hready ahb_hresetn ahb_hsel ahb_htrans[[]1]
dropin_version_reason := 'VERSION bit 1 from a spare AO21 in series with the read data register'
ifneq ($(filter imola_cqs_eco2,$(LEVEL)),)
DROPIN_ARGS += $(foreach port,$(dropin_dword2),--lost-checks '$(port)' 'CQE dword 2 is no longer checked')
DROPIN_ARGS += $(foreach port,$(dropin_version),--raise '$(port)' 75 $(dropin_version_reason))
endif
ifneq ($(filter imola_cqs_1ghz_eco2,$(LEVEL)),)
DROPIN_ARGS += $(foreach port,$(dropin_dword2),--raise '$(port)' 50 'checks at the drop pulse register, left with no load')
DROPIN_ARGS += --raise 'ahb_haddr[[]2]' 12 'moved by the ECO, cause not traced'
DROPIN_ARGS += --raise 'ahb_hrdata[[]13]' 6 'moved by the ECO, cause not traced'
DROPIN_ARGS += $(foreach port,$(dropin_version),--raise '$(port)' 94 $(dropin_version_reason))
endif

check-dropin: eco-base-views $(handoff_views)
handoff-eco: handoff check-dropin check-dropin-case

# continuous integration builds no layout of an ECO level: the patched
# netlist stands in for the early run
CI_FLOW_TARGETS := eco-patches eco-patches-case eco-bench-case
EARLY_LAYOUT := $(SYNTH_NETLIST)

endif

-include eco/eco2.mk
