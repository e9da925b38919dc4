FLOW_BUILD ?= $(abspath $(or $(BUILD),build))/flow
FLOW_PLATFORM ?= $(abspath $(or $(PLATFORM_DIR),build/platform/asap7_m7))
FLOW_NETLIST ?= $(abspath $(or $(SYNTH_NETLIST),build/imola_cqs/synth/imola_cqs.v))
FLOW_SDC ?= $(abspath $(or $(SYNTH_SDC),constraints/imola_cqs.sdc))
FLOW_THREADS ?= 8

flow_config := $(CURDIR)/flow/config.mk
flow_results := $(FLOW_BUILD)/results/asap7/imola_cqs/base
flow_objects := $(FLOW_BUILD)/objects/asap7/imola_cqs/base
flow_router = $(or $(PNR_EXE),$(error PNR_EXE is not set, include tools/tools.mk))
flow_viewer = $(or $(OPENROAD_GUI_EXE),$(error OPENROAD_GUI_EXE is not set, include tools/tools.mk))

flow_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(flow_config) WORK_HOME=$(FLOW_BUILD) PLATFORM_DIR=$(FLOW_PLATFORM) \
	OPENROAD_EXE=$(flow_router) NUM_CORES=$(FLOW_THREADS) \
	SDC_FILE=$(FLOW_SDC) SYNTH_NETLIST_FILES=$(FLOW_NETLIST) TIMING_SDC=$(FLOW_SDC)

.PHONY: floorplan place cts route final pin-positions check-floorplan check-floorplan-case place-congestion \
	floorplan-image place-image final-image spare-image

floorplan: $(flow_results)/2_floorplan.odb $(flow_results)/2_floorplan.def
place: $(flow_results)/3_place.odb $(flow_results)/3_place.def
cts: $(flow_results)/4_cts.odb $(flow_results)/4_cts.def
route: $(flow_results)/5_route.odb
final: $(flow_results)/6_final.def $(flow_results)/6_final.v $(flow_results)/6_final.gds

CI_FLOW_TARGETS = place check-floorplan check-place
ifeq ($(LEVEL),imola_cqs)
CI_FLOW_TARGETS += check-floorplan-case check-place-case check-platform-case
endif
EARLY_LAYOUT = $(flow_results)/3_place.def

# settings by stage
# each section of config.mk has a stamp that changes only with its text, so
# a placement setting restarts the flow at placement, and the inputs named
# above have a stamp of their own. A section starts at a comment of one
# lower-case word; other comments belong to the section they stand in.
$(flow_objects)/%.settings: $(flow_config)
	@mkdir -p $(@D)
	@awk '/^# [a-z]+$$/{section=$$2} section=="$*"' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(flow_objects)/inputs.settings: FORCE
	@mkdir -p $(@D)
	@echo "$(FLOW_PLATFORM) $(FLOW_NETLIST) $(FLOW_SDC) $(CORE_PERIOD)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

$(flow_objects)/vars.tcl: $(flow_config) $(flow_objects)/inputs.settings
	$(flow_orfs) vars

# netlist and constraints
$(flow_results)/1_2_yosys.v: $(FLOW_NETLIST) $(flow_objects)/inputs.settings
	@mkdir -p $(@D)
	cp $< $@

$(flow_results)/1_2_yosys.sdc: $(FLOW_SDC) $(flow_objects)/inputs.settings
	@mkdir -p $(@D)
	cp $< $@

# stages, each saved as a database
define flow_stage
$(flow_results)/$(1).odb: $(2)
	$$(flow_orfs) do-$(1)
endef

$(eval $(call flow_stage,1_synth,$(flow_results)/1_2_yosys.v $(flow_results)/1_2_yosys.sdc $(PLATFORM_OK)))
$(eval $(call flow_stage,2_1_floorplan,$(flow_results)/1_synth.odb \
	$(flow_objects)/design.settings $(flow_objects)/floorplan.settings \
	flow/floorplan.tcl flow/scan_swap.tcl))
$(eval $(call flow_stage,2_2_floorplan_macro,$(flow_results)/2_1_floorplan.odb flow/macro_place.tcl))
$(eval $(call flow_stage,2_3_floorplan_tapcell,$(flow_results)/2_2_floorplan_macro.odb flow/tapcell.tcl))
$(eval $(call flow_stage,2_4_floorplan_pdn,$(flow_results)/2_3_floorplan_tapcell.odb flow/pdn.tcl flow/pdn_straps.tcl))
$(eval $(call flow_stage,2_floorplan,$(flow_results)/2_4_floorplan_pdn.odb))
$(eval $(call flow_stage,3_1_place_gp_skip_io,$(flow_results)/2_floorplan.odb \
	$(flow_objects)/place.settings flow/spare_cells.tcl flow/scan_stitch.tcl))
$(eval $(call flow_stage,3_2_place_iop,$(flow_results)/3_1_place_gp_skip_io.odb flow/pins.tcl \
	flow/pin_positions.txt))
$(eval $(call flow_stage,3_3_place_gp,$(flow_results)/3_2_place_iop.odb))
$(eval $(call flow_stage,3_4_place_resized,$(flow_results)/3_3_place_gp.odb))
$(eval $(call flow_stage,3_5_place_dp,$(flow_results)/3_4_place_resized.odb))
$(eval $(call flow_stage,3_place,$(flow_results)/3_5_place_dp.odb))

$(eval $(call flow_stage,4_1_cts,$(flow_results)/3_place.odb $(flow_objects)/cts.settings \
	flow/cts_trunk.tcl flow/cts_repair.tcl flow/hold_repair.tcl $(FLOW_SDC) $(LAYOUT_TOOL_TCL) $(HOLD_TOOL_TCL)))
$(eval $(call flow_stage,4_cts,$(flow_results)/4_1_cts.odb))
$(eval $(call flow_stage,5_1_grt,$(flow_results)/4_cts.odb $(flow_objects)/route.settings flow/route_layers.tcl flow/hold_repair.tcl $(HOLD_TOOL_TCL) \
	$(ROUTE_TOOL_TCL)))
$(eval $(call flow_stage,5_2_route,$(flow_results)/5_1_grt.odb flow/route_fill.tcl flow/hold_eco.tcl \
	flow/hold_repair.tcl $(HOLD_TOOL_TCL) $(ROUTE_TOOL_TCL)))
$(eval $(call flow_stage,5_3_fillcell,$(flow_results)/5_2_route.odb))
$(eval $(call flow_stage,5_route,$(flow_results)/5_3_fillcell.odb))
# an ECO level starts from its grade's routed database (eco/eco.mk)
ifeq ($(ECO_GRADE),)
$(eval $(call flow_stage,6_1_fill,$(flow_results)/5_route.odb $(flow_results)/5_route.sdc $(flow_objects)/final.settings))
endif

$(flow_results)/2_floorplan.odb: $(flow_results)/2_floorplan.sdc
$(flow_results)/2_floorplan.sdc: $(flow_results)/2_1_floorplan.odb
	$(flow_orfs) do-2_floorplan.sdc

$(flow_results)/3_place.odb: $(flow_results)/3_place.sdc
$(flow_results)/3_place.sdc: $(flow_results)/2_floorplan.sdc
	$(flow_orfs) do-3_place.sdc

# the tree step writes its constraints itself, with the port delays
# against the built tree
$(flow_results)/4_cts.sdc: $(flow_results)/4_1_cts.odb

$(flow_results)/5_route.sdc: $(flow_results)/5_1_grt.odb
	$(flow_orfs) do-5_route.sdc

ifeq ($(ECO_GRADE),)
$(flow_results)/6_1_fill.sdc: $(flow_results)/5_route.sdc
	$(flow_orfs) do-6_1_fill.sdc do-6_final.sdc
endif

# the final report writes the DEF, the netlist and the SPEF before the
# timing of flow/final_timing.tcl, and the GDS is streamed from the DEF
$(flow_results)/6_final.v $(flow_results)/6_final.spef: $(flow_results)/6_final.def
$(flow_results)/6_final.def: $(flow_results)/6_1_fill.odb $(flow_results)/6_1_fill.sdc flow/final_timing.tcl
	$(flow_orfs) do-6_report

$(flow_results)/6_final.gds: $(flow_results)/6_final.def
	$(flow_orfs) do-gds

# layouts for other tools
$(flow_results)/%.def: $(flow_results)/%.odb
	FLOW_DATABASE=$< FLOW_DEF=$@ $(flow_router) -no_init -exit flow/write_def.tcl

# pin positions of both grades, written from this level's placed pins
# (built with PIN_POSITIONS= for the pin placer's own choice)
PIN_SOURCE ?= $(LEVEL) placement at commit $(shell git rev-parse --short HEAD)
pin-positions: $(flow_results)/3_2_place_iop.odb
	PIN_DATABASE=$< PIN_LIST=flow/pin_positions.txt PIN_SOURCE="$(PIN_SOURCE)" \
	  $(flow_router) -no_init -exit scripts/write_pin_positions.tcl

# checks and pictures
flow_check = CHECK_SETTINGS=$(flow_objects)/vars.tcl $(flow_router) -no_init -exit scripts/check_floorplan.tcl

check-floorplan: $(flow_results)/2_floorplan.odb $(flow_results)/3_place.odb $(flow_objects)/vars.tcl
	CHECK_STAGE=floorplan CHECK_DESIGN=$(flow_results)/2_floorplan.odb $(flow_check)
	CHECK_STAGE=place CHECK_DESIGN=$(flow_results)/3_place.odb $(flow_check)

# the check must fail on a placed design with known faults, naming each
check-floorplan-case: $(flow_results)/3_place.odb $(flow_objects)/vars.tcl
	! CHECK_STAGE=place CHECK_DESIGN=$< CHECK_CASE=tests/cases/check_floorplan_faults.tcl \
	  $(flow_check) > $(FLOW_BUILD)/check_floorplan_case.log
	while read -r item; do \
	  grep -q "^FAIL $$item " $(FLOW_BUILD)/check_floorplan_case.log || { echo "not caught: $$item"; exit 1; }; \
	done < tests/cases/check_floorplan_faults.expected

# global route of the placed design, for its overflow only
place-congestion: $(FLOW_BUILD)/3_place_congestion.log

$(FLOW_BUILD)/3_place_congestion.log: $(flow_results)/3_place.odb $(flow_objects)/vars.tcl
	FLOW_SETTINGS=$(flow_objects)/vars.tcl FLOW_DATABASE=$< FLOW_REPORT=$(FLOW_BUILD)/3_place_congestion.rpt \
	  $(flow_router) -no_init -threads $(FLOW_THREADS) -exit flow/congestion.tcl > $@.new
	mv $@.new $@

place-image: $(FLOW_BUILD)/3_place.png
final-image: $(FLOW_BUILD)/6_final.png
floorplan-image: $(FLOW_BUILD)/2_floorplan.png

# the viewer leaves out cells narrower than a pixel, so the picture is drawn
# wide and then scaled down
$(FLOW_BUILD)/%.png: $(flow_results)/%.def $(flow_objects)/vars.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$(@:.png=_full.png) FLOW_IMAGE_WIDTH=1200 \
	  FLOW_SETTINGS=$(flow_objects)/vars.tcl \
	  $(flow_viewer) -no_init -exit flow/picture.tcl
	convert $(@:.png=_full.png) -resize 800x -colors 32 PNG8:$@
	rm $(@:.png=_full.png)

# the placed 850 MHz design with its spare groups marked, committed as
# runs/spare_cells.png
spare-image: $(flow_results)/3_place.def $(flow_objects)/vars.tcl flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$(FLOW_BUILD)/spare_cells_full.png FLOW_IMAGE_WIDTH=2000 \
	  FLOW_SETTINGS=$(flow_objects)/vars.tcl FLOW_HIGHLIGHT='spare_*' \
	  $(flow_viewer) -gui -no_init -exit flow/picture.tcl
	convert $(FLOW_BUILD)/spare_cells_full.png -resize 800x -colors 32 PNG8:runs/spare_cells.png
	rm $(FLOW_BUILD)/spare_cells_full.png

# The placed design must be fully constrained, with legal macros and every
# supply pin on one grid, and the constraints must read without a warning.
check-place: $(FLOW_BUILD)/check_place.log

$(FLOW_BUILD)/check_place.log: $(flow_results)/3_place.odb $(flow_objects)/vars.tcl flow/check_place.tcl $(FLOW_SDC)
	CHECK_SETTINGS=$(flow_objects)/vars.tcl CHECK_DESIGN=$< CHECK_SDC=$(FLOW_SDC) \
	  $(flow_router) -no_init -exit flow/check_place.tcl > $@.new 2>&1 || { cat $@.new; exit 1; }
	@sed -n '/^constraints: begin/,/^constraints: end/p' $@.new | grep -E 'WARNING|ERROR' && { echo "constraint warnings above"; exit 1; } || true
	@grep -E '^(ok|FAIL) ' $@.new
	mv $@.new $@

# the same check must fail on a placed design with a cut supply pin, a macro
# moved outside the core and descriptor delays on a port name that matches nothing
check-place-case: $(flow_results)/3_place.odb $(flow_objects)/vars.tcl flow/check_place.tcl
	sed 's/get_ports {dsc_valid dsc_data\[\*\]}/get_ports dsc_missing/' $(FLOW_SDC) > $(FLOW_BUILD)/check_place_case.sdc
	! CHECK_SETTINGS=$(flow_objects)/vars.tcl CHECK_DESIGN=$< CHECK_SDC=$(FLOW_BUILD)/check_place_case.sdc \
	  CHECK_CASE=tests/cases/check_place_faults.tcl \
	  $(flow_router) -no_init -exit flow/check_place.tcl > $(FLOW_BUILD)/check_place_case.log 2>&1
	grep -q 'not found' $(FLOW_BUILD)/check_place_case.log
	grep -q '^FAIL illegal macros' $(FLOW_BUILD)/check_place_case.log
	grep -q '^FAIL unconnected supply pins' $(FLOW_BUILD)/check_place_case.log
	grep -q '^FAIL constrained endpoints' $(FLOW_BUILD)/check_place_case.log

# hand-off views: GDS, LEF abstract, a timing model for each corner, the
# netlist, the parasitics and standalone constraints of both modes
HANDOFF_DIR ?= $(abspath $(or $(BUILD),build))/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := SS TT FF
HANDOFF_SHIFT_CORNERS := SS FF
HANDOFF_MODES := func shift
handoff_views := $(addprefix $(HANDOFF_DIR)/imola_cqs,.gds .lef .v .spef \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach corner,$(HANDOFF_SHIFT_CORNERS),_shift_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
handoff_arrivals := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/imola_cqs_$(corner).arrival)
handoff_sdc_func := constraints/func.sdc constraints/imola_cqs.sdc
handoff_sdc_shift := constraints/shift.sdc

.PHONY: handoff check-views check-views-case check-openings check-openings-case
handoff: $(handoff_views) check-views check-views-case check-openings check-openings-case

# the abstract's M7 obstruction leaves the supply straps open, and the
# openings must hold no other metal of the GDS; the check must fail on a GDS
# with one M7 box beside a strap
check-openings: $(HANDOFF_DIR)/imola_cqs.lef $(HANDOFF_DIR)/imola_cqs.gds
	$(DRC_PYTHON) scripts/check_openings.py $^ > $(HANDOFF_WORK)/openings.log 2>&1 || { cat $(HANDOFF_WORK)/openings.log; exit 1; }
	tail -1 $(HANDOFF_WORK)/openings.log

check-openings-case: $(HANDOFF_DIR)/imola_cqs.lef $(HANDOFF_DIR)/imola_cqs.gds
	@mkdir -p $(HANDOFF_WORK)/cases
	$(DRC_PYTHON) tests/cases/metal_in_opening.py $^ $(HANDOFF_WORK)/cases/metal_in_opening.gds
	! $(DRC_PYTHON) scripts/check_openings.py $(HANDOFF_DIR)/imola_cqs.lef $(HANDOFF_WORK)/cases/metal_in_opening.gds \
	  > $(HANDOFF_WORK)/cases/metal_in_opening.log 2>&1
	grep -q '^FAIL check_openings: 1 M7 shapes of other nets inside the openings' $(HANDOFF_WORK)/cases/metal_in_opening.log

$(HANDOFF_DIR)/imola_cqs.gds: $(flow_results)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/imola_cqs.v: $(flow_results)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/imola_cqs.spef: $(flow_results)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/imola_cqs.lef: $(flow_results)/6_final.odb flow/handoff.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DB=$< HANDOFF_OUT=$@ $(flow_router) -no_init -threads $(FLOW_THREADS) -exit flow/handoff.tcl > $(HANDOFF_WORK)/imola_cqs_lef.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/imola_cqs_lef.log; exit 1; }

# The models are timed without the driving cell of the inputs, which would
# count into every arc. They keep the block's 5% OCV derates, because the
# chip's derates never reach a model's setup and hold checks, and the chip
# sets no derate of its own on the block's instances.
$(HANDOFF_WORK)/model.sdc: $(handoff_sdc_func) flow/flow.mk
	@mkdir -p $(@D)
	cat $(handoff_sdc_func) | grep -v -E -e '^set_driving_cell' > $@

$(HANDOFF_WORK)/model_shift.sdc: $(handoff_sdc_shift) flow/flow.mk
	@mkdir -p $(@D)
	cat $(handoff_sdc_shift) | grep -v -E -e '^set_driving_cell' > $@

# each model session also measures the mean clock arrival of its corner
$(HANDOFF_DIR)/imola_cqs_%.lib $(HANDOFF_WORK)/imola_cqs_%.arrival: $(flow_results)/6_final.odb $(flow_results)/6_final.spef \
	  $(HANDOFF_WORK)/model.sdc flow/handoff.tcl $(VIEWS_TOOL_TCL)
	HANDOFF_DB=$< HANDOFF_SPEF=$(flow_results)/6_final.spef HANDOFF_SDC=$(HANDOFF_WORK)/model.sdc \
	  HANDOFF_CORNER=$* HANDOFF_LIBS="$(call check_libs,$*)" HANDOFF_OUT=$(HANDOFF_DIR)/imola_cqs_$*.lib \
	  HANDOFF_ARRIVAL=$(HANDOFF_WORK)/imola_cqs_$*.arrival \
	  $(flow_router) -no_init -threads $(FLOW_THREADS) -exit flow/handoff.tcl > $(HANDOFF_WORK)/imola_cqs_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/imola_cqs_$*.log; exit 1; }

# scan shift models, from the shift constraints
$(HANDOFF_DIR)/imola_cqs_shift_%.lib: $(flow_results)/6_final.odb $(flow_results)/6_final.spef \
	  $(HANDOFF_WORK)/model_shift.sdc flow/handoff.tcl $(VIEWS_TOOL_TCL)
	HANDOFF_DB=$< HANDOFF_SPEF=$(flow_results)/6_final.spef HANDOFF_SDC=$(HANDOFF_WORK)/model_shift.sdc \
	  HANDOFF_CORNER=$* HANDOFF_LIBS="$(call check_libs,$*)" HANDOFF_OUT=$@ \
	  $(flow_router) -no_init -threads $(FLOW_THREADS) -exit flow/handoff.tcl > $(HANDOFF_WORK)/imola_cqs_shift_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/imola_cqs_shift_$*.log; exit 1; }

# constraints that name no file outside themselves, resolved at the slow corner
$(HANDOFF_DIR)/imola_cqs_func.sdc: $(handoff_sdc_func)
$(HANDOFF_DIR)/imola_cqs_shift.sdc: $(handoff_sdc_shift)
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/imola_cqs_$(mode).sdc): $(HANDOFF_DIR)/imola_cqs_%.sdc: \
	  $(flow_results)/6_final.odb $(flow_results)/6_final.spef $(handoff_arrivals) flow/handoff.tcl
	HANDOFF_DB=$< HANDOFF_SPEF=$(flow_results)/6_final.spef HANDOFF_SDC="$(handoff_sdc_$*)" \
	  HANDOFF_MODE=$* HANDOFF_LIBS="$(call check_libs,SS)" HANDOFF_ARRIVALS="$(handoff_arrivals)" HANDOFF_OUT=$@ \
	  $(flow_router) -no_init -threads $(FLOW_THREADS) -exit flow/handoff.tcl > $(HANDOFF_WORK)/imola_cqs_$*_sdc.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/imola_cqs_$*_sdc.log; exit 1; }

# the views read once as the chip reads them: two copies, one mirrored, timed
# at the slow and fast corners against sign-off's figures of the same layout
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
HANDOFF_VIEW_CORNERS := SS FF
HANDOFF_LEF ?= $(HANDOFF_DIR)/imola_cqs.lef
handoff_die = $$(awk '/^UNITS DISTANCE MICRONS/ { unit = $$4 } /^DIEAREA/ { print ($$7 - $$3) / unit, ($$8 - $$4) / unit; exit }' \
	$(flow_results)/6_final.def)
check_views = VIEWS_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef VIEWS_LEF=$(2) \
	VIEWS_LIB=$(HANDOFF_DIR)/imola_cqs_$(1).lib VIEWS_DRIVER_LIB=$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz \
	VIEWS_SDC=$(HANDOFF_DIR)/imola_cqs_func.sdc VIEWS_CORNER=$(1) VIEWS_DIE="$(handoff_die)" \
	VIEWS_SIGNOFF=$(HANDOFF_SIGNOFF)/timing/func/$(1) VIEWS_DIR=$(3) VIEWS_DOCS="doc/interface.rst doc/integration.rst" \
	$(CHECK_OPENROAD) -no_init -threads $(CHECK_THREADS) -exit scripts/check_views.tcl

# Each model and the flat block, from the netlist and parasitics of the
# same layout, are timed in the same two-copy top under the same top
# constraints, one corner a session. Every interface, direction and check
# must agree within VIEWS_LIMIT ps, or stand in the exceptions table of the
# integration notes with its bound.
VIEWS_STA ?= sta
VIEWS_LIMIT ?= 5.0
HANDOFF_COMPARE := $(HANDOFF_WORK)/compare
handoff_runs := $(foreach corner,$(HANDOFF_CORNERS),func_$(corner)) $(foreach corner,$(HANDOFF_SHIFT_CORNERS),shift_$(corner))
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))
compare_views = VIEWS_KIND=$(1) VIEWS_MODE=$(2) VIEWS_CORNER=$(3) VIEWS_SDC=$(HANDOFF_DIR)/imola_cqs_$(2).sdc \
	VIEWS_NETLIST=$(HANDOFF_DIR)/imola_cqs.v VIEWS_SPEF=$(HANDOFF_DIR)/imola_cqs.spef VIEWS_LIB=$(4) \
	VIEWS_LIBS="$(if $(filter flat,$(1)),$(call check_libs,$(3)),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(3)_nldm_220122.lib.gz)" \
	VIEWS_DIR=$(5) $(VIEWS_STA) -no_init -threads $(CHECK_THREADS) -exit scripts/compare_views.tcl
compare_verdict = VIEWS_KIND=verdict VIEWS_RUNS="$(1)" VIEWS_DIR=$(2) VIEWS_EXCEPTIONS=$(or $(3),doc/integration.rst) \
	VIEWS_GRADE=$(GRADE) VIEWS_GRADES="$(LEVELS)" VIEWS_LIMIT=$(VIEWS_LIMIT) tclsh scripts/compare_views.tcl

$(HANDOFF_COMPARE)/%.model.tsv: $(handoff_views) scripts/compare_views.tcl
	@mkdir -p $(@D)
	@$(call compare_views,model,$(call handoff_mode,$*),$(call handoff_corner,$*),$(HANDOFF_DIR)/imola_cqs_$(patsubst func_%,%,$*).lib,$(@D)) \
	  > $(@D)/$*.model.log 2>&1; $(call check_verdict,$(@D)/$*.model.log)

$(HANDOFF_COMPARE)/%.flat.tsv: $(handoff_views) scripts/compare_views.tcl
	@mkdir -p $(@D)
	@$(call compare_views,flat,$(call handoff_mode,$*),$(call handoff_corner,$*),,$(@D)) > $(@D)/$*.flat.log 2>&1; \
	  $(call check_verdict,$(@D)/$*.flat.log)

.PHONY: compare-views
compare-views: $(foreach run,$(handoff_runs),$(HANDOFF_COMPARE)/$(run).model.tsv $(HANDOFF_COMPARE)/$(run).flat.tsv) doc/integration.rst
	@$(call compare_verdict,$(handoff_runs),$(HANDOFF_COMPARE)) > $(HANDOFF_COMPARE)/verdict.log 2>&1; \
	  $(call check_verdict,$(HANDOFF_COMPARE)/verdict.log)

# the sign-off figures compared must come from a run on this layout's DEF
check-views: $(handoff_views) $(flow_results)/6_final.def compare-views
	@python3 -c 'import hashlib, json, sys; \
	  inputs = json.load(open(sys.argv[1])).get("inputs", {}); \
	  digest = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
	  sys.exit(0 if digest in inputs.values() else "check_views: FAIL " + sys.argv[1] + " did not time " + sys.argv[2])' \
	  $(HANDOFF_SIGNOFF)/report.json $(flow_results)/6_final.def
	@for corner in $(HANDOFF_VIEW_CORNERS); do \
	  $(call check_views,$${corner},$(HANDOFF_LEF),$(HANDOFF_WORK)/views_$${corner}) > $(HANDOFF_WORK)/views_$${corner}.log 2>&1; \
	  $(call check_verdict,$(HANDOFF_WORK)/views_$${corner}.log) || exit 1; \
	done

# the same reading must fail on an abstract with one west pin moved east, and
# the comparison with the flat block on an SS model whose dsc_ready setup
# reads 20 ps less and on an exceptions table with a row of an unknown grade
check-views-case: $(handoff_views) $(flow_results)/6_final.def $(HANDOFF_COMPARE)/func_SS.flat.tsv \
	  $(HANDOFF_COMPARE)/func_SS.model.tsv
	tclsh tests/cases/pin_wrong_side.tcl $(HANDOFF_DIR)/imola_cqs.lef cpl_valid $(HANDOFF_WORK)/cases/pin_wrong_side.lef
	! $(call check_views,SS,$(HANDOFF_WORK)/cases/pin_wrong_side.lef,$(HANDOFF_WORK)/cases) \
	  > $(HANDOFF_WORK)/cases/pin_wrong_side.log 2>&1
	grep '^FAIL views_pin_sides 1 ' $(HANDOFF_WORK)/cases/pin_wrong_side.log
	grep '^FAIL views_placed_sides 2 ' $(HANDOFF_WORK)/cases/pin_wrong_side.log
	rm -rf $(HANDOFF_WORK)/cases/arc
	tclsh tests/cases/model_arc_shift.tcl $(HANDOFF_DIR)/imola_cqs_SS.lib dsc_ready setup_rising -20 \
	  $(HANDOFF_WORK)/cases/arc/imola_cqs_SS.lib
	cp $(HANDOFF_COMPARE)/func_SS.flat.tsv $(HANDOFF_COMPARE)/func_SS.flat.sdc $(HANDOFF_WORK)/cases/arc/
	$(call compare_views,model,func,SS,$(HANDOFF_WORK)/cases/arc/imola_cqs_SS.lib,$(HANDOFF_WORK)/cases/arc) \
	  > $(HANDOFF_WORK)/cases/arc/func_SS.model.log 2>&1
	! $(call compare_verdict,func_SS,$(HANDOFF_WORK)/cases/arc) > $(HANDOFF_WORK)/cases/model_arc_shift.log 2>&1
	grep '^FAIL views_flat_func_descriptors_in_max_SS ' $(HANDOFF_WORK)/cases/model_arc_shift.log
	sed '0,/^   \* - imola_cqs_1ghz$$/s//   * - imola_cqs_2ghz/' doc/integration.rst > $(HANDOFF_WORK)/cases/unknown_grade.rst
	! cmp -s doc/integration.rst $(HANDOFF_WORK)/cases/unknown_grade.rst
	! $(call compare_verdict,func_SS,$(HANDOFF_COMPARE),$(HANDOFF_WORK)/cases/unknown_grade.rst) \
	  > $(HANDOFF_WORK)/cases/unknown_grade.log 2>&1
	grep "^FAIL compare_views: .*exception 'imola_cqs_2ghz, .*' is not understood" $(HANDOFF_WORK)/cases/unknown_grade.log
