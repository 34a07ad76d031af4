# Checks: bench, sign-off runs, the project's own checks and the landing test

include tools/equiv.mk
include tools/simulation.mk

SIGNOFF_CONFIG := signoff/wpe.toml
PLACED_DEF := build/flow/3_place.def
CHECKS := build/checks

.PHONY: model-test bench signoff-function signoff-early ci signoff equiv equiv-synth equiv-netlists equiv-eco xcheck xcheck-rtl xcheck-netlist slvt-share \
        keepout scan-shift port-spread ahb-unit eco-ahb-unit-a1

model-test:
	python3 -m unittest discover -s model

# AHB slave, register crossing and register file alone, on the base RTL and on A1's
ahb-unit:
	sh tb/unit/ahb/run.sh build/ahb/unit

eco-ahb-unit-a1: build/eco/a1/design.json
	sh build/eco/a1/tb/unit/ahb/run.sh build/eco/a1/ahb_unit

# Bench, coverage and mutants on the RTL
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Constraints and taps on the placed layout, both modes
signoff-early: flow
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early

# The landing test: every step runs, and the summary line counts them
ci:
	@scripts/ci_steps.sh ci

# Full sign-off, outside the landing test
# The level is built to GDS, the sign-off command runs whole on it, and the own checks follow on the same layout.
signoff:
	@scripts/ci_steps.sh signoff

# Layouts that the own checks read
# Each check takes the newest DEF among the stages named, so the checks follow the flow as it grows, and a stage
# left over from an older, longer run loses to the stages that were written since.
LAYOUT_STAGES := 6_final 5_route 5_1_grt 4_cts 3_place 3_1_scan
TREE_STAGES := 6_final 5_route 5_1_grt 4_cts
ROUTED_STAGES := 6_final 5_route
stage_defs = $(wildcard $(patsubst %,$(BUILD)/%.def,$(1)))
newest_def = $(if $(call stage_defs,$(1)),$(firstword $(shell ls -t $(call stage_defs,$(1)))))
LAST_DEF ?= $(call newest_def,$(LAYOUT_STAGES))
TREE_DEF ?= $(call newest_def,$(TREE_STAGES))
ROUTED_DEF ?= $(call newest_def,$(ROUTED_STAGES))
SCAN_DEF ?= $(wildcard $(BUILD)/3_1_scan.def)

print-%:
	@echo $($*)

# Netlist and models
# The netlist is written afresh from the last layout on every call (a few seconds), so it never lags the DEF.
NETLIST := $(CHECKS)/netlist/$(DESIGN_NAME).v
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
MACRO_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/fakeram7_64x256.v
BENCH_MODELS := tb/models/ICGx2_ASAP7_75t_L.v $(MACRO_MODELS)

$(NETLIST): FORCE
	@test -n "$(LAST_DEF)" || { echo "no layout in $(BUILD): run make flow first"; exit 1; }
	@mkdir -p $(@D)
	NETLIST_DEF=$(LAST_DEF) NETLIST_FILE=$@ $(OPENROAD) -exit -no_splash -no_init scripts/write_netlist.tcl \
	  > $(@D)/write.log 2>&1 || { tail -5 $(@D)/write.log; exit 1; }

# The kit models one Vt (R), and the design uses two (L and SL). Each gets a renamed copy, and the primitives
# that both copies share are kept once. The kit's Verilator stand-in for the flops (dff.v) is left out.
kit_cell_models = $(filter-out %/dff.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v))

$(CELL_MODELS): $(kit_cell_models)
	@test -n "$^" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	for flavour in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $^; done \
	  | awk '/^primitive/ {skip = ($$2 in seen); seen[$$2] = 1} !skip {print} /^endprimitive/ {skip = 0}' > $@

# Equivalence of the last layout with the RTL
STAGES := $(CHECKS)/stages

$(STAGES)/$(DESIGN_NAME).v: $(BUILD)/synth.sum
	@rm -rf $(STAGES)
	@mkdir -p $(STAGES)
	$(call equiv_stages,$(STAGES)) > $(STAGES)/synth.log 2>&1 || { tail -20 $(STAGES)/synth.log; exit 1; }

equiv: $(NETLIST) $(STAGES)/$(DESIGN_NAME).v
	@cmp -s $(STAGES)/$(DESIGN_NAME).v $(SYNTH_NETLIST) \
	  || { echo "equivalence: $(SYNTH_NETLIST) differs from a new synthesis of the RTL; rerun make flow"; exit 1; }
	@rm -rf $(CHECKS)/equiv
	@mkdir -p $(CHECKS)/equiv/inputs
	@echo "equivalence of $(LAST_DEF) with $(RTL_LIST)"
	python3 scripts/drop_outputs.py $(NETLIST) $(CHECKS)/equiv/inputs/net.v scan_out
	cp -r $(STAGES)/st $(CHECKS)/equiv/inputs/st
	$(call equiv_reference,$(CHECKS)/equiv/inputs/ref.v) > $(CHECKS)/equiv/reference.log 2>&1 \
	  || { tail -5 $(CHECKS)/equiv/reference.log; exit 1; }
	$(call equiv_run,$(CHECKS)/equiv)

# Equivalence of an ECO layout, in two steps
# Against the patched RTL directly, the checker ended undecided on every ECO layout it was given, and one of
# them held a real difference (a lost reset). So the checker proves the patched RTL's synthesis equal to the
# RTL, and ABC's combinational check proves the layout netlist equal to that synthesis, with registers, clock
# gates and macros paired by name and scan held off.
equiv-synth: $(STAGES)/$(DESIGN_NAME).v
	@cmp -s $(STAGES)/$(DESIGN_NAME).v $(SYNTH_NETLIST) \
	  || { echo "equivalence: $(SYNTH_NETLIST) differs from a new synthesis of the RTL; rerun the synthesis"; exit 1; }
	@rm -rf $(CHECKS)/equiv_synth
	@mkdir -p $(CHECKS)/equiv_synth/inputs
	@echo "equivalence of $(SYNTH_NETLIST) with $(RTL_LIST)"
	python3 scripts/drop_outputs.py $(SYNTH_NETLIST) $(CHECKS)/equiv_synth/inputs/net.v scan_out
	cp -r $(STAGES)/st $(CHECKS)/equiv_synth/inputs/st
	$(call equiv_reference,$(CHECKS)/equiv_synth/inputs/ref.v) > $(CHECKS)/equiv_synth/reference.log 2>&1 \
	  || { tail -5 $(CHECKS)/equiv_synth/reference.log; exit 1; }
	$(call equiv_run,$(CHECKS)/equiv_synth)

equiv-netlists: $(NETLIST) $(SYNTH_NETLIST)
	@echo "equivalence of $(LAST_DEF) with $(SYNTH_NETLIST)"
	python3 scripts/netlist_cec.py --golden $(SYNTH_NETLIST) --candidate $(NETLIST) \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --liberty $(SLOW_LIB_FILES) \
	  --hold scan_en=0 scan_mode=0 --drop-output scan_out --work $(CHECKS)/cec

equiv-eco: equiv-synth equiv-netlists

# Control outputs after reset, from unknown inputs
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	@mkdir -p $(CHECKS)/xcheck
	@printf '%s\n' $(rtl_sources) $(BENCH_MODELS) scripts/xcheck_tb.sv > $(CHECKS)/xcheck/rtl.f
	$(call simulate,$(CHECKS)/xcheck/rtl.f,wpe_xcheck_tb,$(CHECKS)/xcheck/rtl.log); status=$$?; \
	  grep -m 20 "XCHECK" $(CHECKS)/xcheck/rtl.log; \
	  [ $$status -eq 0 ] && grep -q "^XCHECK PASS" $(CHECKS)/xcheck/rtl.log

xcheck-netlist: $(NETLIST) $(CELL_MODELS)
	@mkdir -p $(CHECKS)/xcheck
	@printf '%s\n' $(netlist_options) $(CELL_MODELS) $(MACRO_MODELS) $(NETLIST) scripts/xcheck_tb.sv \
	  > $(CHECKS)/xcheck/netlist.f
	@echo "four-state reset of $(LAST_DEF)"
	$(call simulate,$(CHECKS)/xcheck/netlist.f,wpe_xcheck_tb,$(CHECKS)/xcheck/netlist.log); status=$$?; \
	  grep -m 20 "XCHECK" $(CHECKS)/xcheck/netlist.log; \
	  [ $$status -eq 0 ] && grep -q "^XCHECK PASS" $(CHECKS)/xcheck/netlist.log

# SLVT share of the last layout
slvt-share:
	@test -n "$(LAST_DEF)" || { echo "no layout in $(BUILD): run make flow first"; exit 1; }
	python3 scripts/slvt_share.py $(LAST_DEF)

# Keep-out after routing
# The floorplan check judges the keep-out as it does after placement. Its other items do not hold for a
# routed layout (fill takes utilisation near 100 %), so only its keep-out line is read, and a run that
# stops before its last line fails.
keepout:
	@test -n "$(ROUTED_DEF)" || { echo "keep-out: the flow has written no routed layout"; exit 1; }
	@mkdir -p $(CHECKS)
	-$(OPENROAD) -python -exit -no_splash flow/check_floorplan.py $(ROUTED_DEF) $(FLOORPLAN_PLAN)/plan.json \
	  > $(CHECKS)/keepout.log 2>&1
	@awk '/keep-out/ {shown = 1; print; next} shown && /^     / {print; next} {shown = 0}' $(CHECKS)/keepout.log
	@grep -q "^floorplan check" $(CHECKS)/keepout.log || { tail -5 $(CHECKS)/keepout.log; exit 1; }
	@grep -q "^ok   keep-out" $(CHECKS)/keepout.log || { echo "keep-out FAILED on $(ROUTED_DEF)"; exit 1; }
	@echo "keep-out clear on $(ROUTED_DEF)"

# Scan shift through every chain of the last layout
scan-shift: $(NETLIST) $(CELL_MODELS)
	@mkdir -p $(CHECKS)/scan
	@echo "scan shift on $(LAST_DEF)"
	python3 scripts/scan_chains.py $(NETLIST) $(CHECKS)/scan/chains.txt
	@printf '%s\n' $(netlist_options) $(CELL_MODELS) $(MACRO_MODELS) $(NETLIST) scripts/scan_shift_tb.sv \
	  > $(CHECKS)/scan/netlist.f
	$(call simulate,$(CHECKS)/scan/netlist.f,wpe_scan_shift_tb,$(CHECKS)/scan/shift.log,\
	  +chains=$(CHECKS)/scan/chains.txt); \
	  status=$$?; grep -m 20 "SHIFT" $(CHECKS)/scan/shift.log; \
	  [ $$status -eq 0 ] && grep -q "^SHIFT PASS" $(CHECKS)/scan/shift.log

# Port-register clock arrival at each corner after the clock tree
port-spread:
	@test -n "$(TREE_DEF)" || { echo "port spread: the flow has written no layout with a clock tree"; exit 1; }
	@mkdir -p $(CHECKS)/spread
	@echo "port-register clock arrival on $(TREE_DEF)"
	@failed=0; for corner in slow fast; do \
	  SPREAD_CORNER=$$corner SPREAD_DEF=$(TREE_DEF) $(OPENROAD) -exit -no_splash -no_init scripts/port_spread.tcl \
	    > $(CHECKS)/spread/$$corner.log 2>&1 || failed=1; \
	  grep -E "^$$corner |^port spread" $(CHECKS)/spread/$$corner.log \
	    || { tail -5 $(CHECKS)/spread/$$corner.log; failed=1; }; \
	done; [ $$failed -eq 0 ]

