# Tools of the flow and how each step calls them

# Threads are pinned, so that every run repeats exactly.
export NUM_CORES := 4

SYNTHESIS := gatesyn
LAYOUT := laypnr

# Synthesis
# At the default leak price (0.04) SLVT stays near 15 % of the cells; a higher price holds it back further.
export SYNTH_EFFORT := medium
export SYNTH_LEAK_PRICE := 0.04
run_synthesis = $(SYNTHESIS) tools/synth.tcl
synthesis_settings = $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) "$(shell $(SYNTHESIS) --version)"

# Layout
# The flow's Tcl keeps to OpenROAD's commands; the hooks in tools/hooks add the layout tool's own.
export FLOW_HOOKS := tools/hooks
run_layout = $(LAYOUT) -exit -no_init -no_splash -threads $(NUM_CORES)
layout_settings = "$(shell $(LAYOUT) -version)"

# Cell count by unit from the kept-hierarchy report: variants of a module (name$1, ...) add up.
count_units = awk '/^=== / {unit = $$2; sub(/\$$.*/, "", unit)} / cells$$/ && unit != "" && unit != "design" {count[unit] += $$1; area[unit] += $$2; unit = ""} \
  END {for (name in count) {printf "%-20s %8d %10.1f\n", name, count[name], area[name]; total += count[name]} printf "%-20s %8d\n", "total", total}'

# The four tools must be on PATH
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
