# ECO layout: each revision's routed database, made from the one before

# Revisions
# margin starts from the frozen layout, and b0 from margin's result. The patched sources are the copies that
# make eco-sources writes into each revision's folder, and the layout goes to a flow folder beside them,
# which the project's own checks read like any other build.
ECO_REVISIONS := margin b0
BASE_FLOW ?= build/flow
ECO_ROOT ?= build/eco
eco_start_margin = $(BASE_FLOW)
eco_start_b0 = $(ECO_ROOT)/margin/flow

# The base layout is only read, never remade from here: as a prerequisite, the flow's own rules for build/flow
# would first rebuild it from the present RTL. b0 waits for margin's layout.
eco_after_b0 = $(ECO_ROOT)/margin/flow/6_final.odb
ECO_CHECKS := equiv-eco xcheck-netlist slvt-share keepout scan-shift port-spread

# Cones
# The new logic is copied from a second synthesis of the patched RTL at a shorter period, the clock of the
# SDC (ECO_CLOCK_PERIOD) being replaced by each revision's cone period. Synthesis times with ideal clocks and
# wires: the margin ECO's threshold adders, copied from the flow's own synthesis, missed setup by 365 ps once
# routed. At 572.4 ps (85 %) they became ripple adders that missed by 24 to 54 ps on the base layout, at
# 470 ps they met with 258 to 267 changed instances, and at 520 ps with 233 to 244 (run 15). B0's grant sits
# on paths with 37 ps to spare, and missed by least from cones at 380 ps (run 16). B0 builds no covers of
# start terms, since a cover of its grant was wrong where the pattern checks could not see. The flow's own
# synthesis stays the netlist that the equivalence check compares with.
ECO_CLOCK_PERIOD := 673.4
eco_cone_period_margin := 520
eco_cone_period_b0 := 380
eco_cone_options_margin :=
eco_cone_options_b0 := --no-covers

.PHONY: eco-layout eco-checks $(foreach revision,$(ECO_REVISIONS),eco-layout-$(revision) eco-synth-$(revision) \
        eco-final-slack-$(revision) eco-checks-$(revision) eco-views-$(revision))

eco-layout: $(foreach revision,$(ECO_REVISIONS),eco-layout-$(revision))
eco-checks: $(foreach revision,$(ECO_REVISIONS),eco-checks-$(revision))

# A sub-make with BUILD set to a flow folder of this file runs the flow's own rules there (synthesis and the
# checks), so the rules below are left out of it.
ifeq ($(filter $(ECO_ROOT)/%,$(BUILD)),)

define eco_revision
eco_flow_$(1) := $(ECO_ROOT)/$(1)/flow
eco_rtl_$(1) := $(ECO_ROOT)/$(1)/rtl/files.f

eco-layout-$(1): $$(eco_flow_$(1))/6_final.gds $$(eco_flow_$(1))/eco.png eco-final-slack-$(1)

# Slack gate of the ECO layout, as the flow's own (flow/final_slack.py), under the revision's configuration name
eco-final-slack-$(1): $$(eco_flow_$(1))/6_final.odb
	python3 flow/final_slack.py --reports $$(eco_flow_$(1))/reports --level wpe_$(1)

# Synthesis of the patched RTL, by the flow's own rule, so that the equivalence check finds the same netlist,
# and again on the shorter period for the cones
eco-synth-$(1): $$(eco_flow_$(1))/cone/func.sdc
	@test -f $$(eco_rtl_$(1)) || { echo "no patched sources in $$(eco_rtl_$(1)): run make eco-sources"; exit 1; }
	@$$(MAKE) --no-print-directory synth BUILD=$$(eco_flow_$(1)) RTL_LIST=$$(eco_rtl_$(1)) GRANT_RESERVE=
	@$$(MAKE) --no-print-directory synth BUILD=$$(eco_flow_$(1))/cone RTL_LIST=$$(eco_rtl_$(1)) \
	  SDC_FILE=$$(eco_flow_$(1))/cone/func.sdc GRANT_RESERVE=

# Rewritten only when its content changes, since the period is a setting of this file
$$(eco_flow_$(1))/cone/func.sdc: $$(SDC_FILE) FORCE
	@mkdir -p $$(@D)
	@sed 's/$$(subst .,\.,$$(ECO_CLOCK_PERIOD))/$$(eco_cone_period_$(1))/g' $$< > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$@: period $$(eco_cone_period_$(1)) ps"; fi

$$(eco_flow_$(1))/eco.sum: eco-synth-$(1) $$(eco_after_$(1)) FORCE
	@test -f $$(eco_start_$(1))/6_final.odb || { echo "no start layout in $$(eco_start_$(1))"; exit 1; }
	$$(call content_sum,$$(eco_start_$(1))/6_final.odb $$(eco_start_$(1))/6_final.v \
	  $$(eco_flow_$(1))/synth/$$(DESIGN_NAME).v $$(eco_flow_$(1))/cone/synth/$$(DESIGN_NAME).v \
	  scripts/eco_cones.py flow/eco.tcl flow/scan_stitch.tcl $$(layout_inputs) $$(wildcard $$(FLOW_HOOKS)/eco/*.tcl),\
	  "$$(LAYOUT_DONT_USE_CELLS)" "$$(FILL_CELLS)" $$(NUM_CORES) $$(layout_settings) "$$(eco_cone_options_$(1))")

# Cones, edits, routing and repair
# The cones are found on the start layout's own netlist, against the second patched synthesis. The edit list
# and its summary go to eco/ in the flow folder.
$$(eco_flow_$(1))/6_final.odb: $$(eco_flow_$(1))/eco.sum
	@mkdir -p $$(eco_flow_$(1))/eco $$(eco_flow_$(1))/logs $$(eco_flow_$(1))/reports $$(eco_flow_$(1))/floorplan
	@date +%s > $$(eco_flow_$(1))/logs/eco.start
	python3 scripts/eco_cones.py --layout $$(eco_start_$(1))/6_final.v \
	  --patched $$(eco_flow_$(1))/cone/synth/$$(DESIGN_NAME).v \
	  --lef $$(TECH_LEF) $$(SC_LEF) $$(ADDITIONAL_LEFS) --liberty $$(SLOW_LIB_FILES) --prefix eco_$(1)_ \
	  --edits $$(eco_flow_$(1))/eco/edits.txt $$(eco_cone_options_$(1)) \
	  --summary $$(eco_flow_$(1))/eco/summary.txt > $$(eco_flow_$(1))/logs/eco_cones.log 2>&1 \
	  || { tail -5 $$(eco_flow_$(1))/logs/eco_cones.log; exit 1; }
	@head -3 $$(eco_flow_$(1))/eco/summary.txt
	RESULTS_DIR=$$(eco_flow_$(1)) REPORTS_DIR=$$(eco_flow_$(1))/reports ECO_START=$$(eco_start_$(1)) \
	  ECO_EDITS=$$(eco_flow_$(1))/eco/edits.txt ECO_PREFIX=eco_$(1)_ ECO_LOG=$$(eco_flow_$(1))/logs/eco.log \
	  $$(run_layout) -log $$(eco_flow_$(1))/logs/eco.log flow/eco.tcl > /dev/null \
	  || { tail -20 $$(eco_flow_$(1))/logs/eco.log; exit 1; }
	cp $$(eco_start_$(1))/floorplan/plan.json $$(eco_flow_$(1))/floorplan/plan.json
	@echo "eco $(1): $$$$(( $$$$(date +%s) - $$$$(cat $$(eco_flow_$(1))/logs/eco.start) )) s" \
	  > $$(eco_flow_$(1))/logs/eco.time
	@cat $$(eco_flow_$(1))/reports/eco_figures.txt $$(eco_flow_$(1))/reports/final_summary.txt \
	  $$(eco_flow_$(1))/logs/eco.time

# GDS, as the flow's own rule streams it
$$(eco_flow_$(1))/klayout.lyt: $$(KLAYOUT_TECH_FILE)
	@mkdir -p $$(@D)
	$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(KLAYOUT_TECH_FILE) --output $$@ \
	  --lef-files $$(TECH_LEF) $$(SC_LEF) $$(ADDITIONAL_LEFS) --reference-dir $$(eco_flow_$(1))

$$(eco_flow_$(1))/6_final.gds: $$(eco_flow_$(1))/6_final.odb $$(eco_flow_$(1))/klayout.lyt
	GDS_ALLOW_EMPTY='$$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$$(DESIGN_NAME) \
	  -rd in_def=$$(eco_flow_$(1))/6_final.def -rd in_files="$$(GDS_FILES)" -rd seal_file= -rd out_file=$$@ \
	  -rd tech_file=$$(eco_flow_$(1))/klayout.lyt -rd layer_map= -r $$(FLOW_HOME)/util/def2stream.py \
	  > $$(eco_flow_$(1))/logs/gds.log 2>&1 || { tail -20 $$(eco_flow_$(1))/logs/gds.log; exit 1; }
	@grep -E "ERROR|WARNING" $$(eco_flow_$(1))/logs/gds.log || true

# Picture of the ECO layout, with the cells that the ECO placed picked out
$$(eco_flow_$(1))/eco.png: $$(eco_flow_$(1))/6_final.odb flow/image.tcl
	IMAGE_DEF=$$(eco_flow_$(1))/6_final.def IMAGE_FILE=$$@ IMAGE_WIDTH=800 IMAGE_SELECT='eco_$(1)_*' \
	  QT_QPA_PLATFORM=offscreen $$(OPENROAD) -gui -no_splash -no_init -exit flow/image.tcl \
	  > $$(eco_flow_$(1))/logs/image_eco.log 2>&1 || { tail -5 $$(eco_flow_$(1))/logs/image_eco.log; exit 1; }

# Hand-off views of the revision from its ECO layout. The sub-make takes the layout as it stands (-o), so that
# the flow's own rules never remake it from the patched RTL, and so it can't see that views are older than the
# layout: those go first.
eco-views-$(1): $$(eco_flow_$(1))/6_final.gds
	@if [ -d $$(eco_flow_$(1))/views ] && [ -n "$$$$(find $$(eco_flow_$(1))/views -type f ! -newer $$(eco_flow_$(1))/6_final.odb)" ]; \
	  then rm -rf $$(eco_flow_$(1))/views; echo "$$(eco_flow_$(1))/views: older than the layout, made again"; fi
	$$(MAKE) --no-print-directory views BUILD=$$(eco_flow_$(1)) RTL_LIST=$$(eco_rtl_$(1)) \
	  -o $$(eco_flow_$(1))/6_final.odb -o $$(eco_flow_$(1))/6_final.gds

# The project's own checks on the revision, against its patched RTL
# Their working files go to the flow folder, beside the layout they judge. Every check runs, and any failure
# fails the target.
eco-checks-$(1):
	$$(MAKE) --no-print-directory -k $$(ECO_CHECKS) BUILD=$$(eco_flow_$(1)) RTL_LIST=$$(eco_rtl_$(1)) \
	  CHECKS=$$(eco_flow_$(1))/checks
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_revision,$(revision))))

# make views hands off B0 and A1 beside the base
ifeq ($(BUILD),$(BASE_FLOW))
views: eco-views-b0 eco-views-a1
endif

# B0 made by the whole flow
# As an ECO on the margin layout B0 misses setup at SS and the 300-instance limit (runs/16_eco_b0.rst). For a
# decision on those limits, the whole flow also lays out B0's patched RTL from synthesis on A0's floorplan, macros
# and supply grid, with A0's pins copied from its layout, in a folder of its own, with the same own checks as the
# ECO layouts; signoff/wpe_b0_flow.toml judges it. A0's layout is made first where it is missing or out of date.
# It is no revision of the hand-off, and make signoff leaves it out.
B0_FLOW := build/b0flow

.PHONY: b0-flow b0-flow-checks b0-flow-views

b0-flow: eco-sources $(BASE_FLOW)/6_final.odb
	@$(MAKE) --no-print-directory gds images final-slack BUILD=$(B0_FLOW) RTL_LIST=$(ECO_ROOT)/b0/rtl/files.f \
	  PIN_PLACES_DEF=$(BASE_FLOW)/6_final.def SLACK_LEVEL=wpe_b0_flow

b0-flow-checks:
	$(MAKE) --no-print-directory -k $(ECO_CHECKS) BUILD=$(B0_FLOW) RTL_LIST=$(ECO_ROOT)/b0/rtl/files.f \
	  CHECKS=$(B0_FLOW)/checks

# Its views, as make views writes them, from the layout as it stands
b0-flow-views:
	$(MAKE) --no-print-directory views BUILD=$(B0_FLOW) RTL_LIST=$(ECO_ROOT)/b0/rtl/files.f \
	  -o $(B0_FLOW)/6_final.odb -o $(B0_FLOW)/6_final.gds

# A1: metal-only revision of the base layout
# A1 wires placed spare cells into the base's routed layout by an explicit edit list, and nothing is placed,
# resized, repaired or filled. The feasibility step finds the terms by function in the base's netlist and
# estimates the new paths' slack before any wire is drawn.
A1_FLOW := $(ECO_ROOT)/a1/flow
A1_FEASIBILITY := $(ECO_ROOT)/a1/feasibility
A1_EDITS := eco/a1/edits.txt
a1_watch_flops := $(foreach flop,0 1 2 3 4 5 6 7,spare_regs_flop_$(flop)) u_regs.solve_start_q$$_DFF_P_ \
  u_ahb.u_crossing.copy_address_q[0]$$_DFF_P_ u_ahb.u_crossing.rdata_q[4]$$_DFF_P_ u_ahb.hrdata_q[0]$$_DFFE_PP_
a1_watch_ends := u_regs.solve_ignored_q/D u_regs.solve_start_q$$_DFF_P_/D u_regs.picture_done_q$$_DFFE_PP_/D \
  u_ahb.u_crossing.rdata_q[4]$$_DFF_P_/D u_ahb.hrdata_q[0]$$_DFFE_PP_/D u_ahb.hrdata_q[1]$$_DFFE_PP_/D

.PHONY: eco-feasibility-a1

eco-feasibility-a1:
	@test -f $(BASE_FLOW)/6_final.odb || { echo "no base layout in $(BASE_FLOW)"; exit 1; }
	@mkdir -p $(A1_FEASIBILITY)
	$(MAKE) --no-print-directory $(A1_FEASIBILITY)/netlist/$(DESIGN_NAME).v CHECKS=$(A1_FEASIBILITY) BUILD=$(BASE_FLOW)
	python3 scripts/a1_terms.py --netlist $(A1_FEASIBILITY)/netlist/$(DESIGN_NAME).v --def $(BASE_FLOW)/6_final.def \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --liberty $(SLOW_LIB_FILES) \
	  --report $(A1_FEASIBILITY)/terms.txt > /dev/null
	for corner in slow fast; do \
	  ESTIMATE_CORNER=$$corner ECO_START=$(BASE_FLOW) ECO_EDITS=$(A1_EDITS) ESTIMATE_FLOPS='$(a1_watch_flops)' \
	    ESTIMATE_ENDS='$(a1_watch_ends)' $(run_layout) flow/metal_estimate.tcl > $(A1_FEASIBILITY)/estimate_$$corner.txt \
	    2>&1 || { tail -20 $(A1_FEASIBILITY)/estimate_$$corner.txt; exit 1; }; \
	done
	@grep -E "^  (clock|slack)|^(base|edited)" $(A1_FEASIBILITY)/estimate_slow.txt $(A1_FEASIBILITY)/estimate_fast.txt

.PHONY: eco-layout-a1 eco-synth-a1 eco-checks-a1 eco-views-a1 eco-slack-a1 eco-final-slack-a1 eco-masks-a1 \
        eco-windows-a1

eco-synth-a1:
	@test -f $(ECO_ROOT)/a1/rtl/files.f || { echo "no patched sources in $(ECO_ROOT)/a1: run make eco-sources"; exit 1; }
	@$(MAKE) --no-print-directory synth BUILD=$(A1_FLOW) RTL_LIST=$(ECO_ROOT)/a1/rtl/files.f GRANT_RESERVE=

eco-layout-a1: $(A1_FLOW)/6_final.gds $(A1_FLOW)/eco.png eco-synth-a1 eco-final-slack-a1

# Slack gate of A1's layout, as the flow's own (flow/final_slack.py)
eco-final-slack-a1: $(A1_FLOW)/6_final.odb
	python3 flow/final_slack.py --reports $(A1_FLOW)/reports --level wpe_a1

$(A1_FLOW)/eco.sum: FORCE
	@test -f $(BASE_FLOW)/6_final.odb || { echo "no base layout in $(BASE_FLOW)"; exit 1; }
	$(call content_sum,$(BASE_FLOW)/6_final.odb $(A1_EDITS) flow/metal_eco.tcl flow/metal_edits.tcl $(layout_inputs),\
	  $(NUM_CORES) $(layout_settings))

# Edits and routing of the touched nets; the base's floorplan plan goes along for the checks
$(A1_FLOW)/6_final.odb: $(A1_FLOW)/eco.sum
	@mkdir -p $(A1_FLOW)/logs $(A1_FLOW)/reports $(A1_FLOW)/floorplan
	@date +%s > $(A1_FLOW)/logs/eco.start
	RESULTS_DIR=$(A1_FLOW) REPORTS_DIR=$(A1_FLOW)/reports ECO_START=$(BASE_FLOW) ECO_EDITS=$(A1_EDITS) \
	  $(run_layout) -log $(A1_FLOW)/logs/eco.log flow/metal_eco.tcl > /dev/null \
	  || { tail -20 $(A1_FLOW)/logs/eco.log; exit 1; }
	cp $(BASE_FLOW)/floorplan/plan.json $(A1_FLOW)/floorplan/plan.json
	@echo "eco a1: $$(( $$(date +%s) - $$(cat $(A1_FLOW)/logs/eco.start) )) s" > $(A1_FLOW)/logs/eco.time
	@cat $(A1_FLOW)/reports/final_summary.txt $(A1_FLOW)/logs/eco.time
	@head -5 $(A1_FLOW)/reports/eco_figures.txt

$(A1_FLOW)/klayout.lyt: $(KLAYOUT_TECH_FILE)
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --reference-dir $(A1_FLOW)

$(A1_FLOW)/6_final.gds: $(A1_FLOW)/6_final.odb $(A1_FLOW)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(A1_FLOW)/6_final.def -rd in_files="$(GDS_FILES)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(A1_FLOW)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(A1_FLOW)/logs/gds.log 2>&1 || { tail -20 $(A1_FLOW)/logs/gds.log; exit 1; }
	@grep -E "ERROR|WARNING" $(A1_FLOW)/logs/gds.log || true

# Picture of the die's east side, with the spares that A1 wires and the nets it routes again picked out
a1_image_nets = $(shell sed -n 's/^pin [^ ]* [^ ]* //p' $(A1_EDITS) | sort -u)
$(A1_FLOW)/eco.png: $(A1_FLOW)/6_final.odb flow/image.tcl
	IMAGE_DEF=$(A1_FLOW)/6_final.def IMAGE_FILE=$@ IMAGE_WIDTH=800 IMAGE_AREA='270 120 350 263.52' \
	  IMAGE_SELECT='spare_regs_nand2x1_* spare_regs_nor2x1_* spare_regs_aoi22x1_* spare_regs_oai22x1_* spare_regs_xor2x1_* spare_regs_bufx4_* spare_solver_xor2x1_* spare_solver_invx2_0 spare_solver_nand2x1_3 u_regs.solve_ignored_q' \
	  IMAGE_NETS='$(a1_image_nets)' \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash -no_init -exit flow/image.tcl \
	  > $(A1_FLOW)/logs/image_eco.log 2>&1 || { tail -5 $(A1_FLOW)/logs/image_eco.log; exit 1; }

# Slack of the new paths on A1's extracted wires, at the endpoints that the feasibility step estimated
eco-slack-a1: $(A1_FLOW)/6_final.odb
	for corner in slow fast; do \
	  ESTIMATE_CORNER=$$corner ECO_START=$(A1_FLOW) ECO_EDITS= ESTIMATE_FLOPS='$(a1_watch_flops) u_regs.solve_ignored_q' \
	    ESTIMATE_ENDS='$(a1_watch_ends)' $(run_layout) flow/metal_estimate.tcl > $(A1_FLOW)/reports/new_paths_$$corner.txt \
	    2>&1 || { tail -20 $(A1_FLOW)/reports/new_paths_$$corner.txt; exit 1; }; \
	done
	@grep -E "^  (clock|slack)" $(A1_FLOW)/reports/new_paths_slow.txt $(A1_FLOW)/reports/new_paths_fast.txt

# DRC windows that A1's new wires cross, from the difference of the two DEFs, and which of them the DRC runs on
# A1's GDS have drawn: the whole sign-off run's and those of extra seeds, each in a folder of its own
A1_DRC_RUNS ?= $(wildcard $(ECO_ROOT)/a1/signoff/drc $(ECO_ROOT)/a1/drc_seed*/drc)

eco-windows-a1:
	@mkdir -p $(A1_FLOW)/reports
	python3 scripts/eco_windows.py $(BASE_FLOW)/6_final.def $(A1_FLOW)/6_final.def \
	  --list $(A1_FLOW)/reports/drc_windows.txt > $(A1_FLOW)/reports/drc_windows_crossed.txt
	@sed -n '/^windows/p' $(A1_FLOW)/reports/drc_windows_crossed.txt
	$(PYTHON_EXE) scripts/drc_windows.py --windows 1080 --def $(A1_FLOW)/6_final.def \
	  --targets $(A1_FLOW)/reports/drc_windows.txt $(A1_DRC_RUNS)

eco-views-a1: $(A1_FLOW)/6_final.gds
	@if [ -d $(A1_FLOW)/views ] && [ -n "$$(find $(A1_FLOW)/views -type f ! -newer $(A1_FLOW)/6_final.odb)" ]; \
	  then rm -rf $(A1_FLOW)/views; echo "$(A1_FLOW)/views: older than the layout, made again"; fi
	$(MAKE) --no-print-directory views BUILD=$(A1_FLOW) RTL_LIST=$(ECO_ROOT)/a1/rtl/files.f \
	  -o $(A1_FLOW)/6_final.odb -o $(A1_FLOW)/6_final.gds

eco-checks-a1:
	status=0; $(MAKE) --no-print-directory -k $(ECO_CHECKS) BUILD=$(A1_FLOW) RTL_LIST=$(ECO_ROOT)/a1/rtl/files.f \
	  CHECKS=$(A1_FLOW)/checks || status=1; $(MAKE) --no-print-directory eco-masks-a1 || status=1; exit $$status

# Mask list: the GDS layers on which A1 differs from the base. It fails where a base layer differs.
eco-masks-a1:
	@test -f $(BASE_FLOW)/6_final.gds -a -f $(A1_FLOW)/6_final.gds || { echo "mask list: a GDS is missing"; exit 1; }
	@mkdir -p $(A1_FLOW)/reports
	$(PYTHON_EXE) scripts/mask_list.py $(BASE_FLOW)/6_final.gds $(A1_FLOW)/6_final.gds \
	  --layer-names $(PLATFORM_DIR)/KLayout/asap7.lyp > $(A1_FLOW)/reports/mask_list.txt 2>&1; \
	  status=$$?; cat $(A1_FLOW)/reports/mask_list.txt; exit $$status

endif
