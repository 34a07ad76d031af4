# Equivalence of a layout netlist with the RTL (gatesyn's reference, eqcheck)

EQUIVALENCE := eqcheck
EQUIV_BUDGET_S := 1500

# Hints
# The flow's synthesis is run again with its inner stages written, which guide the checker from the RTL to the
# netlist. Without them no register of the scan netlist was paired within 20 minutes, with them the proof took
# one. The stages change nothing in the netlist, and a netlist that differs from the flow's means that the
# layout was not made from the present RTL and settings, so the check stops there.
equiv_stages = SYNTH_FILES=$(RTL_LIST) SYNTH_REPORTS=$(1)/reports SYNTH_NETLIST=$(1)/$(DESIGN_NAME).v \
  $(SYNTHESIS) -e 'rename synthesize synthesize_flow' \
  'proc synthesize {args} {synthesize_flow {*}$$args -stages $(1)/st}' 'source tools/synth.tcl'

# Reference
# One flat module of word-level cells from the RTL, with the scan outputs left out, because the RTL ties them
# low and the layout drives them from the chains.
equiv_reference = $(SYNTHESIS) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(SLOW_LIB_FILES)) \
  --remove-port scan_out --findings $(1).findings -o $(1) $(rtl_sources)

# Job and run
# $(1) is the working folder, with ref.v, ref.v.boxes, net.v and the stages (st) one level below in inputs/.
# The checker refuses a path through a link, so it runs from the folder's real path. The RTL reads past the
# end of three small tables (the findings' x), so an x of the reference may take any value. Two clocks need
# control_rule off, which leaves glitches and crossings to the timing checks. Taps have no pins and no
# Liberty. Once the netlist has scan flops, it is proved in functional mode.
define equiv_run
	@{ echo "input_paths:"; \
	   echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"; \
	   echo "  - ['inputs/net.v', 'inputs/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	   echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	   echo "liberty_files: [$$(printf "'%s', " $(SLOW_LIB_FILES) | sed 's/, $$//')]"; \
	   echo "mode: replace"; \
	   echo "golden_x: dont_care"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk', 'hclk']"; \
	   echo "control_rule: off"; \
	   echo "ignored_cells: ['TAPCELL_ASAP7_75t_L']"; \
	   echo "hints: ['inputs/st']"; \
	   if grep -q '^ *SDF' $(1)/inputs/net.v; then echo "constants: {scan_en: 0, scan_mode: 0}"; fi; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'equiv.log'"; \
	   echo "threads: $(NUM_CORES)"; \
	   echo "budget_wall_s: $(EQUIV_BUDGET_S)"; } > $(1)/job.yaml
	@cd "$$(realpath $(1))" && timeout $$(($(EQUIV_BUDGET_S) + 120)) $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -E "Verdict|Found difference|diagnosis" run.log | cut -c1-400; \
	  [ $$status -eq 0 ] || { echo "equivalence FAILED (exit $$status)"; exit 1; }
endef
