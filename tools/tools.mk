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

# Clock tree options beyond OpenROAD's: a skew bound, a slew aim at the register pins, and buffers alone, so
# that the flow can follow the tree from its root when it hangs the SRAMs on it.
export CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW) -max_sink_slew $(CTS_MAX_SINK_SLEW) -no_inverters

# Setup repair on global routes changes the cells of failing paths alone. Unasked, it sized 13,600 cells for
# 8 failing ends, took SLVT from 16 to 22 % and left 4,500 hold buffers to follow.
export GRT_SETUP_TOOL_ARGS = -few_cells

# Cell count by unit from the kept-hierarchy report: variants of a module (name$1, ...) add up.
count_units = awk '/^=== / {unit = $$2; sub(/\$$.*/, "", unit)} / cells$$/ && unit != "" && unit != "design" {count[unit] += $$1; area[unit] += $$2; unit = ""} \
  END {for (name in count) {printf "%-20s %8d %10.1f\n", name, count[name], area[name]; total += count[name]} printf "%-20s %8d\n", "total", total}'

# The four tools must be on PATH
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
