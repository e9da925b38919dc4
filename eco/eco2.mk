# functional ECO 2 as a metal-only change on each grade's ECO 1 database
ifneq ($(ECO2),)

-include eco/function2.mk

CI_FLOW_TARGETS += $(ECO2_CI_TARGETS)

ECO2_DIR := $(FLOW_BUILD)/eco2
ECO2_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_*.lef) \
    $(wildcard $(PLATFORM_DIR)/lef/fakeram*.lef)
ECO2_LIBS = $(SS_LIBS) $(MACRO_LIBS)
ECO2_INPUTS = $(ECO_START)/6_final.v $(ECO_START)/6_final.def $(ECO_START)/6_1_fill.sdc $(ECO_SETTINGS) \
    eco/eco2_plan.py eco/eco2_def.py eco/eco2_route.tcl eco/eco2_db.tcl

$(flow_objects)/eco2.sha256: eco-start FORCE
	$(call stamp,$(ECO2_INPUTS) $(ECO2_LIBS),$(flow_router) -version; echo $(FLOW_THREADS) $(ECO2_ARGS);)

# cut points, values and spare cells, from the ECO 1 netlist
$(ECO2_DIR)/plan.json: $(flow_objects)/eco2.sha256
	@mkdir -p $(@D)
	python3 eco/eco2_plan.py --netlist $(ECO_START)/6_final.v --def $(ECO_START)/6_final.def \
	  --liberty $(ECO2_LIBS) --out $@.new > $(ECO2_DIR)/plan.log 2>&1 || { tail -3 $(ECO2_DIR)/plan.log; exit 1; }
	grep -v '^eco2_plan: cut ' $(ECO2_DIR)/plan.log
	mv $@.new $@

# the pin moves and the routing session's layout
$(ECO2_DIR)/edited.def: $(ECO2_DIR)/plan.json
	python3 eco/eco2_def.py edit --plan $< --def $(ECO_START)/6_final.def --lef $(ECO2_LEFS) \
	  --edited $@.new --routing $(ECO2_DIR)/routing.def --summary $(ECO2_DIR)/summary.json \
	  > $(ECO2_DIR)/edit.log 2>&1 || { tail -3 $(ECO2_DIR)/edit.log; exit 1; }
	tail -2 $(ECO2_DIR)/edit.log
	mv $@.new $@

# the edited netlist, proved equal to the patched RTL before any routing
$(ECO2_DIR)/edited.v: $(ECO2_DIR)/edited.def eco/eco2_db.tcl
	ECO_SETTINGS=$(ECO_SETTINGS) ECO_DEF=$< ECO_VERILOG=$@ \
	  $(flow_router) -no_init -exit eco/eco2_db.tcl > $(ECO2_DIR)/edited_netlist.log 2>&1 \
	  || { tail -3 $(ECO2_DIR)/edited_netlist.log; exit 1; }

.PHONY: eco2-equiv-edited
eco2-equiv-edited: $(BUILD)/equiv_edited/proved

$(BUILD)/equiv_edited/proved: $(ECO2_DIR)/edited.v
	$(MAKE) --no-print-directory LEVEL=$(LEVEL) equiv EQ_NETLIST=$< EQ_DIR=$(BUILD)/equiv_edited
	touch $@

# The changed connections are routed on M2 to M4 with every other shape
# held. An attempt whose new wires leave a violation is followed by one that
# clears the net's own pieces beside the moved pins there and picks taps
# away from it, three attempts at most.
ECO2_ATTEMPTS ?= 3

$(ECO2_DIR)/routed.def: $(ECO2_DIR)/edited.def $(BUILD)/equiv_edited/proved
	rm -rf $(ECO2_DIR)/attempt_*
	avoid=""; for attempt in $$(seq 1 $(ECO2_ATTEMPTS)); do \
	  dir=$(ECO2_DIR)/attempt_$$attempt; mkdir -p $$dir; \
	  python3 eco/eco2_def.py edit --plan $(ECO2_DIR)/plan.json --def $(ECO_START)/6_final.def --lef $(ECO2_LEFS) \
	    --edited $$dir/edited.def --routing $$dir/routing.def --summary $$dir/summary.json $${avoid:+--avoid $$avoid} \
	    > $$dir/edit.log 2>&1 || { tail -3 $$dir/edit.log; exit 1; }; \
	  if ECO_SETTINGS=$(ECO_SETTINGS) ECO_ROUTING_DEF=$$dir/routing.def ECO_ROUTED_DEF=$$dir/routed.def \
	      ECO_THREADS=$(FLOW_THREADS) $(flow_router) -no_init -threads $(FLOW_THREADS) -exit eco/eco2_route.tcl \
	      > $$dir/route.log 2>&1; then \
	    python3 eco/eco2_def.py check --routed $$dir/routed.def --drc $$dir/routed.def.drc.rpt \
	      --summary $$dir/summary.json --edited $$dir/edited.def --lef $(ECO2_LEFS) > $$dir/check.log 2>&1; \
	    status=$$?; \
	  else \
	    python3 eco/eco2_def.py access --routing $$dir/routing.def --log $$dir/route.log --lef $(ECO2_LEFS) > $$dir/check.log 2>&1; \
	    status=1; \
	  fi; \
	  echo "attempt $$attempt: $$(tail -2 $$dir/check.log | head -1)"; \
	  if [ $$status -eq 0 ]; then \
	    cp $$dir/edited.def $(ECO2_DIR)/routed_edited.def; cp $$dir/summary.json $(ECO2_DIR)/routed_summary.json; \
	    cp $$dir/routed.def $@; exit 0; \
	  fi; \
	  grep -q '^eco2_def: route fault' $$dir/check.log || { tail -3 $$dir/check.log; exit 1; }; \
	  avoid="$$avoid $$dir/check.log"; \
	done; echo "no attempt routed without a fault"; exit 1

# the routed connections spliced into the edited layout, which takes the
# place of the fill stage
$(ECO2_DIR)/final.def: $(ECO2_DIR)/routed.def
	python3 eco/eco2_def.py splice --edited $(ECO2_DIR)/routed_edited.def --routed $< \
	  --summary $(ECO2_DIR)/routed_summary.json --lef $(ECO2_LEFS) --out $@.new > $(ECO2_DIR)/splice.log 2>&1 \
	  || { tail -3 $(ECO2_DIR)/splice.log; exit 1; }
	mv $@.new $@

$(flow_results)/6_1_fill.odb: $(ECO2_DIR)/final.def
	@mkdir -p $(@D)
	ECO_START_DB=$(ECO_START)/6_final.odb ECO_DONT_TOUCH=$(ECO2_DIR)/dont_touch.txt \
	  $(flow_router) -no_init -exit eco/eco2_db.tcl > $(ECO2_DIR)/dont_touch.log 2>&1 \
	  || { tail -3 $(ECO2_DIR)/dont_touch.log; exit 1; }
	ECO_SETTINGS=$(ECO_SETTINGS) ECO_DEF=$< ECO_DB=$@ ECO_DONT_TOUCH=$(ECO2_DIR)/dont_touch.txt \
	  $(flow_router) -no_init -exit eco/eco2_db.tcl > $(ECO2_DIR)/database.log 2>&1 \
	  || { tail -3 $(ECO2_DIR)/database.log; exit 1; }

# Nets whose vias onto cell pins the ECO added or removed. Each such via
# has its M1 plate inside the pin, so the M1 mask stays as it was, but the
# frozen check counts it on M1, so these nets are listed under its except.
.PHONY: eco2-pin-vias
eco2-pin-vias:
	@sed -n 's/^eco2_def: net \(.*\): pin via \(new\|removed\) at .*/\1/p' $$(ls -d $(ECO2_DIR)/attempt_* | tail -1)/edit.log \
	  $(ECO2_DIR)/splice.log | sed 's/\\//g' | sort -u | awk '{ printf "\"%s\", ", $$0 } END { print "" }'

# picture of the changed area, with the spare cells used and the changed
# nets marked
.PHONY: eco2-image
eco2-image: $(flow_results)/6_final.def $(ECO2_DIR)/used_spares.txt $(flow_objects)/vars.tcl eco/eco2_picture.tcl
	python3 -c 'import json, sys; print("\n".join(name.replace("\\", "") for name in json.load(open(sys.argv[1]))["changed_nets"]))' \
	  $(ECO2_DIR)/routed_summary.json > $(ECO2_DIR)/changed_nets.txt
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$(ECO2_DIR)/changed_area.png FLOW_IMAGE_WIDTH=1600 \
	  FLOW_SETTINGS=$(flow_objects)/vars.tcl ECO_USED_SPARES=$(ECO2_DIR)/used_spares.txt ECO_CHANGED_NETS=$(ECO2_DIR)/changed_nets.txt \
	  ECO_AREA="$$(python3 -c 'import json, sys; print(" ".join(str(value / 1000) for value in json.load(open(sys.argv[1]))["window"]))' \
	    $(ECO2_DIR)/routed_summary.json)" \
	  $(flow_viewer) -gui -no_init -exit eco/eco2_picture.tcl
	convert $(ECO2_DIR)/changed_area.png -resize 900x -colors 64 PNG8:runs/eco2_changed_area.png

# the spare cells that the ECO used, for the floorplan check
$(ECO2_DIR)/used_spares.txt: $(ECO2_DIR)/plan.json
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["used_spares"]))' $< > $@

check-eco-floorplan: export CHECK_SPARE_USED = $(ECO2_DIR)/used_spares.txt
check-eco-floorplan: $(ECO2_DIR)/used_spares.txt

# the check must fail when a spare cell that the ECO used is left off the list
.PHONY: check-eco2-spares-case
check-eco2-spares-case: $(ECO2_DIR)/used_spares.txt $(flow_results)/6_final.def
	@mkdir -p $(CHECK_DIR)/cases
	tail -n +2 $< > $(CHECK_DIR)/cases/used_spares_short.txt
	@CHECK_SETTINGS=$(ECO_SETTINGS) CHECK_STAGE=place CHECK_DESIGN=$(flow_results)/6_final.odb \
	  CHECK_SPARE_USED=$(CHECK_DIR)/cases/used_spares_short.txt \
	  $(flow_router) -no_init -exit scripts/check_floorplan.tcl > $(CHECK_DIR)/cases/used_spares_short.log 2>&1; \
	  if ! grep -q '^FAIL spare' $(CHECK_DIR)/cases/used_spares_short.log; then \
	    echo "not caught: the floorplan check passed with $$(head -1 $<) left off the used list"; exit 1; fi; \
	  echo "caught: $$(grep -m1 '^FAIL spare' $(CHECK_DIR)/cases/used_spares_short.log)"

endif
