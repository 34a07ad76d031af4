# wpe level: synthesis and layout

include tools/tools.mk
include flow/config.mk

BUILD := build/flow
RTL_LIST ?= rtl/files.f
export SDC_FILE := constraints/func.sdc
export SDC_HELPER_DIR := /opt/signoff
export RESULTS_DIR := $(BUILD)
export REPORTS_DIR := $(BUILD)/reports
export SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN_NAME).v
export FLOORPLAN_PLAN := $(BUILD)/floorplan
# A DEF whose pins the floorplan copies in place of its pin plan (none: the plan)
PIN_PLACES_DEF ?=
export PIN_PLACES_DEF
OPENROAD := openroad -threads $(NUM_CORES)

.PHONY: flow synth count floorplan scan place cts grt route final gds images check-floorplan FORCE
.DELETE_ON_ERROR:

flow: final images check-floorplan $(if $(GRANT_RESERVE),reserve) final-slack

# Stage inputs by content
# Each stage's .sum holds the sums of the files it reads and the settings it takes. It is rewritten only when
# these change, so make reruns a stage when an input changed in content, whatever the files' dates say.
define content_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

rtl_sources = $(foreach file,$(shell grep -v -e '^\s*$$' -e '^\s*#' -e '^\s*//' $(RTL_LIST)),\
                $(if $(wildcard $(file)),$(file),$(dir $(RTL_LIST))$(file)))
hooks = $(wildcard $(FLOW_HOOKS)/*.tcl)
layout_settings += $(GRANT_ROOM) $(GRANT_ROOM_LEVELS)

# Layout stages after the floorplan
# Each runs flow/NAME.tcl, which reads the database of the stage before and writes its own, and prints the
# summary line of its reports and its run time.
layout_inputs = $(SDC_FILE) $(LAYOUT_SDC) $(GRANT_RESERVE) flow/grant_room.tcl flow/setup.tcl flow/parasitics.tcl flow/report.tcl $(hooks)
define run_stage
	@mkdir -p $(BUILD)/logs $(REPORTS_DIR)
	@date +%s > $(BUILD)/logs/$(1).start
	$(run_layout) -log $(BUILD)/logs/$(1).log flow/$(1).tcl > /dev/null \
	  || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }
	@echo "$(1): $$(( $$(date +%s) - $$(cat $(BUILD)/logs/$(1).start) )) s" > $(BUILD)/logs/$(1).time
	@cat $(REPORTS_DIR)/$(1)_summary.txt $(BUILD)/logs/$(1).time
endef

# Synthesis
synth: $(SYNTH_NETLIST)

$(BUILD)/synth.sum: FORCE
	$(call content_sum,$(RTL_LIST) $(rtl_sources) $(SDC_FILE) $(GRANT_TERMS) $(GRANT_RESERVE) tools/synth.tcl,\
	  "$(SLOW_LIB_FILES)" "$(DONT_USE_CELLS)" $(NUM_CORES) $(synthesis_settings))

$(SYNTH_NETLIST): $(BUILD)/synth.sum
	@mkdir -p $(BUILD)/logs
	SYNTH_FILES=$(RTL_LIST) SYNTH_REPORTS=$(BUILD)/synth \
	  $(run_synthesis) > $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	@grep -E "FLOW-040|ERROR" $(BUILD)/logs/synth.log || true

# Cell count by unit, from a run that keeps the units' hierarchy
count: $(BUILD)/count/cells.txt

$(BUILD)/count/cells.txt: $(BUILD)/synth.sum
	@mkdir -p $(BUILD)/logs
	SYNTH_FILES=$(RTL_LIST) SYNTH_REPORTS=$(BUILD)/count SYNTH_NETLIST=$(BUILD)/count/$(DESIGN_NAME).v \
	  SYNTH_KEEP_UNITS="$(SYNTH_UNITS)" $(run_synthesis) > $(BUILD)/logs/count.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/count.log; exit 1; }
	$(count_units) $(BUILD)/count/cells.txt | sort -k2 -n -r | tee $(BUILD)/count/units.txt

# Floorplan
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/floorplan.sum: $(SYNTH_NETLIST) FORCE
	$(call content_sum,$(SYNTH_NETLIST) $(SDC_FILE) flow/floorplan.py flow/floorplan.tcl flow/pdn.tcl \
	  flow/setup.tcl flow/parasitics.tcl $(hooks) $(PIN_PLACES_DEF),\
	  $(CORE_UTILIZATION) $(OUTLINE_ASPECT_RATIO) $(CORE_MARGIN) $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y) \
	  $(TAPCELL_DISTANCE) $(KEEPOUT_SIZE) $(IO_PLACER_H) $(IO_PLACER_V) "$(CORE_CELL_AREA)" $(NUM_CORES) \
	  $(layout_settings))

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.sum
	@mkdir -p $(BUILD)/logs $(FLOORPLAN_PLAN)
	$(OPENROAD) -python -exit -no_splash flow/floorplan.py > $(BUILD)/logs/floorplan_plan.log 2>&1 \
	  || { tail -5 $(BUILD)/logs/floorplan_plan.log; exit 1; }
	@grep "^floorplan:" $(BUILD)/logs/floorplan_plan.log
	$(run_layout) -log $(BUILD)/logs/floorplan.log flow/floorplan.tcl > /dev/null \
	  || { tail -20 $(BUILD)/logs/floorplan.log; exit 1; }

# Scan insertion and global placement
scan: $(BUILD)/3_1_scan.odb

$(BUILD)/scan.sum: $(BUILD)/floorplan.sum FORCE
	$(call content_sum,$(BUILD)/floorplan.sum flow/scan.tcl $(layout_inputs),\
	  $(PLACE_DENSITY) "$(LAYOUT_DONT_USE_CELLS)" $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(NUM_CORES) \
	  $(layout_settings))

$(BUILD)/3_1_scan.odb: $(BUILD)/scan.sum $(BUILD)/2_floorplan.odb
	$(call run_stage,scan)

# Placement repair
place: $(BUILD)/3_place.odb

$(BUILD)/place.sum: $(BUILD)/scan.sum FORCE
	$(call content_sum,$(BUILD)/scan.sum flow/place.tcl $(layout_inputs),\
	  $(TNS_END_PERCENT) $(SETUP_SLACK_MARGIN) $(NUM_CORES) $(layout_settings))

$(BUILD)/3_place.odb: $(BUILD)/place.sum $(BUILD)/3_1_scan.odb
	$(call run_stage,place)

# Clock tree
cts: $(BUILD)/4_cts.odb

$(BUILD)/cts.sum: $(BUILD)/place.sum FORCE
	$(call content_sum,$(BUILD)/place.sum flow/cts.tcl $(layout_inputs),\
	  "$(FAST_LIB_FILES)" "$(CTS_BUF_LIST)" $(CTS_ROOT_BUF) "$(CTS_TOOL_ARGS)" $(CLOCK_ROUTING_LAYERS) \
	  $(HOLD_SLACK_MARGIN) $(NUM_CORES) $(layout_settings))

$(BUILD)/4_cts.odb: $(BUILD)/cts.sum $(BUILD)/3_place.odb
	$(call run_stage,cts)

# Global route
grt: $(BUILD)/5_1_grt.odb

$(BUILD)/grt.sum: $(BUILD)/cts.sum FORCE
	$(call content_sum,$(BUILD)/cts.sum flow/grt.tcl $(layout_inputs),\
	  $(GRT_LAYER_ADJUSTMENT) "$(GRT_SETUP_TOOL_ARGS)" $(NUM_CORES) $(layout_settings))

$(BUILD)/5_1_grt.odb: $(BUILD)/grt.sum $(BUILD)/4_cts.odb
	$(call run_stage,grt)

# Detailed route, repair on routed wires, fill
route: $(BUILD)/5_route.odb

$(BUILD)/route.sum: $(BUILD)/grt.sum FORCE
	$(call content_sum,$(BUILD)/grt.sum flow/route.tcl $(layout_inputs),\
	  "$(FILL_CELLS)" $(NUM_CORES) $(layout_settings))

$(BUILD)/5_route.odb: $(BUILD)/route.sum $(BUILD)/5_1_grt.odb
	$(call run_stage,route)

# Final views and timing on extracted wires
final: $(BUILD)/6_final.odb

$(BUILD)/final.sum: $(BUILD)/route.sum FORCE
	$(call content_sum,$(BUILD)/route.sum flow/final.tcl $(layout_inputs),\
	  "$(PHYSICAL_CELLS)" $(layout_settings))

$(BUILD)/6_final.odb: $(BUILD)/final.sum $(BUILD)/5_route.odb
	$(call run_stage,final)
	@if [ -f $(REPORTS_DIR)/final_checks.txt ]; then cat $(REPORTS_DIR)/final_checks.txt; fi

# Slack gate
# The final stage's worst setup and hold slack of each corner must be 0 or more, unless signoff/pending lists the
# item under final_slack:LEVEL (flow/final_slack.py). It reads the final reports alone, so it runs every time.
SLACK_LEVEL ?= wpe
.PHONY: final-slack

final-slack: $(BUILD)/6_final.odb
	python3 flow/final_slack.py --reports $(REPORTS_DIR) --level $(SLACK_LEVEL)

# GDS
# KLayout merges the cells' layouts into the routed DEF, as the platform's own flow does, with a technology
# file whose LEF paths count from the DEF's folder. The SRAMs have no layout and stay empty.
gds: $(BUILD)/6_final.gds

$(BUILD)/klayout.lyt: $(KLAYOUT_TECH_FILE)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --reference-dir $(BUILD)

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(BUILD)/6_final.def -rd in_files="$(GDS_FILES)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; exit 1; }
	@grep -E "ERROR|WARNING" $(BUILD)/logs/gds.log || true

# Pictures
# route_small.png is the routed layout at the width of a README page, and floorplan_units.png the same at
# that width with macros by kind and cells by unit, without wires.
images: $(BUILD)/floorplan.png $(BUILD)/place.png $(BUILD)/route.png $(BUILD)/route_small.png \
        $(BUILD)/floorplan_units.png

$(BUILD)/floorplan.png: $(BUILD)/2_floorplan.odb
$(BUILD)/place.png: $(BUILD)/3_place.odb
$(BUILD)/route.png: $(BUILD)/6_final.odb
$(BUILD)/route_small.png: IMAGE_WIDTH := 600
$(BUILD)/route_small.png: $(BUILD)/6_final.odb
$(BUILD)/%.png: flow/image.tcl
	IMAGE_DEF=$(patsubst %.odb,%.def,$(filter %.odb,$^)) IMAGE_FILE=$@ IMAGE_WIDTH=$(or $(IMAGE_WIDTH),1600) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash -no_init -exit flow/image.tcl \
	  > $(BUILD)/logs/image_$*.log 2>&1 || { tail -5 $(BUILD)/logs/image_$*.log; exit 1; }

# The routed DEF comes with 6_final.odb, and the floorplan's plan.json before it.
$(BUILD)/floorplan_units.png: flow/floorplan_units.py $(BUILD)/6_final.odb
	$(PYTHON_EXE) flow/floorplan_units.py $(BUILD)/6_final.def $(FLOORPLAN_PLAN)/plan.json $@ $(SC_LEF) \
	  $(ADDITIONAL_LEFS) > $(BUILD)/logs/image_floorplan_units.log 2>&1 \
	  || { tail -5 $(BUILD)/logs/image_floorplan_units.log; exit 1; }
	@grep "^floorplan_units:" $(BUILD)/logs/image_floorplan_units.log

# Grant reserve slack by load group, on the routed layout with its parasitics
.PHONY: reserve
reserve: $(BUILD)/reports/reserve.txt

$(BUILD)/reports/reserve.txt: $(BUILD)/6_final.odb flow/reserve_report.tcl $(GRANT_RESERVE)
	RESERVE_REPORT=$@ $(run_layout) -log $(BUILD)/logs/reserve.log flow/reserve_report.tcl > /dev/null \
	  || { tail -20 $(BUILD)/logs/reserve.log; exit 1; }
	@cat $@

# Floorplan and scan targets, on the routed layout
check-floorplan: $(BUILD)/6_final.odb
	$(OPENROAD) -python -exit -no_splash flow/check_floorplan.py $(BUILD)/6_final.def $(FLOORPLAN_PLAN)/plan.json \
	  --require-chains
include checks.mk
include flow/views.mk
include eco/eco.mk
include eco/layout.mk
