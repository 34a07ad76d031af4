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
OPENROAD := openroad -threads $(NUM_CORES)

.PHONY: flow synth count floorplan place images check-floorplan FORCE
.DELETE_ON_ERROR:

flow: place images check-floorplan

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

# Synthesis
synth: $(SYNTH_NETLIST)

$(BUILD)/synth.sum: FORCE
	$(call content_sum,$(RTL_LIST) $(rtl_sources) $(SDC_FILE) tools/synth.tcl,\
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
	  flow/setup.tcl flow/parasitics.tcl $(hooks),\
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

# Placement
place: $(BUILD)/3_place.odb

$(BUILD)/place.sum: $(BUILD)/floorplan.sum FORCE
	$(call content_sum,$(BUILD)/floorplan.sum $(SDC_FILE) flow/place.tcl flow/setup.tcl flow/parasitics.tcl $(hooks),\
	  $(PLACE_DENSITY) $(TNS_END_PERCENT) $(SETUP_SLACK_MARGIN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
	  $(NUM_CORES) $(layout_settings))

$(BUILD)/3_place.odb: $(BUILD)/place.sum $(BUILD)/2_floorplan.odb
	@mkdir -p $(BUILD)/logs $(REPORTS_DIR)
	$(run_layout) -log $(BUILD)/logs/place.log flow/place.tcl > /dev/null \
	  || { tail -20 $(BUILD)/logs/place.log; exit 1; }

# Pictures
images: $(BUILD)/floorplan.png $(BUILD)/place.png

$(BUILD)/floorplan.png: $(BUILD)/2_floorplan.odb
$(BUILD)/place.png: $(BUILD)/3_place.odb
$(BUILD)/%.png: flow/image.tcl
	IMAGE_DEF=$(patsubst %.odb,%.def,$(filter %.odb,$^)) IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_splash -no_init -exit flow/image.tcl > $(BUILD)/logs/image_$*.log 2>&1 \
	  || { tail -5 $(BUILD)/logs/image_$*.log; exit 1; }

# Floorplan and scan targets
check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) -python -exit -no_splash flow/check_floorplan.py $(BUILD)/3_place.def $(FLOORPLAN_PLAN)/plan.json
include checks.mk
