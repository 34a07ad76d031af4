# Hand-off views: layout, abstract, netlist, parasitics, constraints by mode and timing models by mode and corner

VIEWS := $(BUILD)/views
view_files = $(addprefix $(VIEWS)/$(DESIGN_NAME),.gds .lef .v .spef _func.sdc _shift.sdc \
  _func_slow.lib _func_fast.lib _shift_slow.lib _shift_fast.lib)

.PHONY: views

views: $(view_files)

define run_view
	@mkdir -p $(BUILD)/logs $(VIEWS)
	VIEW_FILE=$@ $(2) $(run_layout) -log $(BUILD)/logs/views_$(1).log flow/views.tcl > /dev/null \
	  || { tail -20 $(BUILD)/logs/views_$(1).log; exit 1; }
	@test -s $@ || { echo "$@: missing or empty"; exit 1; }
endef

# Abstract
# An abstract that obstructs M1 to M4 over the keep-out fails, and is deleted.
$(VIEWS)/$(DESIGN_NAME).lef: $(BUILD)/6_final.odb flow/views.tcl scripts/lef_keepout.py
	$(call run_view,abstract,VIEW_KIND=abstract)
	python3 scripts/lef_keepout.py $@ $(FLOORPLAN_PLAN)/plan.json

# Layout, netlist and parasitics as the final stage and the GDS merge wrote them
$(VIEWS)/$(DESIGN_NAME).gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(VIEWS)/$(DESIGN_NAME).,v spef): $(VIEWS)/$(DESIGN_NAME).%: $(BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/6_final.$* $@
	@test -s $@ || { echo "$@: missing or empty"; exit 1; }

# Constraints
# Each mode's SDC is written back from a session that holds the layout and its parasitics, so that the
# delivered file stands alone, with the port budgets' reference pins and every helper call resolved.
$(VIEWS)/$(DESIGN_NAME)_%.sdc: constraints/%.sdc $(BUILD)/6_final.odb flow/views.tcl
	$(call run_view,$*_sdc,VIEW_KIND=constraints VIEW_SDC=$<)

# Timing models
# The models are written without the inputs' driving cell, because write_timing_model can count the clock
# port's driver (about 25 ps) into every arc, and the top times its own drivers anyway.
$(VIEWS)/model_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^\s*set_driving_cell' $< > $@

$(VIEWS)/$(DESIGN_NAME)_func_%.lib: $(VIEWS)/model_func.sdc $(BUILD)/6_final.odb flow/views.tcl
	$(call run_view,func_$*,VIEW_KIND=liberty VIEW_MODE=func VIEW_CORNER=$* VIEW_SDC=$<)

$(VIEWS)/$(DESIGN_NAME)_shift_%.lib: $(VIEWS)/model_shift.sdc $(BUILD)/6_final.odb flow/views.tcl
	$(call run_view,shift_$*,VIEW_KIND=liberty VIEW_MODE=shift VIEW_CORNER=$* VIEW_SDC=$<)
