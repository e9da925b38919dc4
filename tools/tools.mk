GATESYN := gatesyn
POPPY := poppy
EQCHECK := eqcheck

# ORFS runs every layout step on the router named here. It draws no
# pictures, so openroad makes them.
PNR_EXE := /usr/local/bin/laypnr
OPENROAD_EXE := $(PNR_EXE)
OPENROAD_GUI_EXE := $(shell command -v openroad)
export OPENROAD_EXE
export HOLD_TOOL_TCL := $(CURDIR)/tools/hold.tcl

SYNTH_THREADS := 8
CHECK_THREADS := 4

SYNTH_VERSION = $(GATESYN) --version
EQ_VERSION = $(GATESYN) --version; $(EQCHECK) --version
SIM_VERSION = $(POPPY) --version
SYNTH_TOOL_FILES = tools/tools.mk tools/synth.tcl
EQ_TOOL_FILES = tools/tools.mk tools/drop_ports.tcl
SIM_TOOL_FILES = tools/tools.mk

# synthesis
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(GATESYN) tools/synth.tcl out $(SYNTH_DIR) platform $(PLATFORM_DIR) top $(TOP) sdc $(SYNTH_SDC) \
	    libraries "$(SS_LIBS) $(MACRO_LIBS)" sources "$(RTL_FILES)" resets "$(RESET_PORTS)" threads $(SYNTH_THREADS) \
	    2>&1 | tee $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/counts.rpt

# equivalence: eqcheck refuses paths through the build link and inputs in its
# own folder, so it runs in the real folder with the inputs one level down.
# It takes two clocks only with the control rule off. Tap, filler and decap
# cells of a laid-out netlist have no function and are passed over.
EQ_WORK = $(EQ_DIR)/work
EQ_JOB = \
    "input_paths:" \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/net.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: '$(TOP)'" \
    "verilog_design2_top: '$(TOP)'" \
    "liberty_files: [$(subst ' ','$(comma) ',$(foreach lib,$(SS_LIBS) $(MACRO_LIBS),'$(lib)'))]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: [$(subst ' ','$(comma) ',$(foreach clock,$(CLOCK_PORTS),'$(clock)'))]" \
    "control_rule: off" \
    "constants: {scan_en: 0}" \
    "ignored_cells: ['TAPCELL_ASAP7_75t_*', 'FILLER*_ASAP7_75t_*', 'DECAPx*_ASAP7_75t_*']" \
    "hints: ['in/stages']" \
    "budget_wall_s: 3600" \
    "threads: $(CHECK_THREADS)" \
    "report_json: eqcheck.json" \
    "log_file: eqcheck.log"

$(EQ_DIR)/passed: $(EQ_DIR)/inputs.sha256
	rm -f $@
	rm -rf $(EQ_WORK)
	mkdir -p $(EQ_WORK)/in
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	    --findings $(EQ_WORK)/in/ref.findings -o $(EQ_WORK)/in/ref.v $(RTL_FILES)
	tclsh tools/drop_ports.tcl $(EQ_NETLIST) $(TOP) $(EQ_WORK)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_WORK)/in/stages
	printf '%s\n' $(EQ_JOB) > $(EQ_WORK)/job.yaml
	cd $$(realpath $(EQ_WORK)) && $(EQCHECK) --config job.yaml
	touch $@

# simulator: each run must end in BENCH PASS. The RTL instantiates the kit's
# clock gate, whose model comes from the kit's sequential cells, timing off.
BENCH_SOURCES = $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES)
SIM_CELL_MODELS = $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v)

# one run of the testbench: $(call bench_run,SOURCES,PLUSARGS)
bench_run = $(POPPY) sim --threads $(CHECK_THREADS) -nospecify $(addprefix -v ,$(SIM_CELL_MODELS)) $(1) --top $(BENCH_TOP) $(2) \
    +period_ns=$(PERIOD_NS)

$(BENCH_DIR)/passed: $(BENCH_DIR)/inputs.sha256
	rm -f $@
	for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/$$(echo $$run | tr -d + | tr -c 'A-Za-z0-9=\n' _).log; \
	    $(call bench_run,$(BENCH_SOURCES),$$(echo $$run | tr , ' ')) > $$log 2>&1; \
	    status=$$?; tail -3 $$log; \
	    if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; then exit 1; fi; \
	done
	touch $@

# gate-level runs of a laid-out netlist for the own checks, with
# GATE_SIM_LIBRARIES as cell and macro models and no timing:
# $(call gate_sim,TOP,FILES,INCLUDE FOLDERS)
gate_sim = $(POPPY) sim --threads $(CHECK_THREADS) -nospecify --timescale 1ns/1ps \
    $(addprefix -v ,$(GATE_SIM_LIBRARIES)) $(addprefix +incdir+,$(3)) $(2) --top $(1)

# The layout hooks in flow/ pass these on to laypnr: a bound on the skew of
# each clock tree, and a few commands of its own for the steps after
# placement.
export CTS_TOOL_ARGS := -max_skew 20
export LAYOUT_TOOL_TCL := $(CURDIR)/tools/layout.tcl
export ROUTE_TOOL_TCL := $(CURDIR)/tools/route.tcl
