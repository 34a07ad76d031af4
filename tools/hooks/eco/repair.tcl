# Repair of an ECO on extracted wires (laypnr)
# The flow's routed repair and hold margin, held to the paths that fail. Setup repair moves no cells, clones
# no gates and leaves out the last gasp: with all of them, it closed the margin ECO with 387 buffers, 280
# resized cells and 511 moved ones. Rounds go on for any gain, since a first round that fell short of its
# target ended the repair of the same adders 250 ps short. Hold repair pads only the ends that miss the
# margin: by default it also keeps time in hand at ends near it, and gave the margin ECO 238 hold buffers
# where four scan links missed. Extraction is exact, and late long nets keep their layers, so that nets
# outside the ECO keep their wires.
repair_routed_timing -hold_margin 10 -skip_layers -all_gains \
    -repair_args {-skip_cell_moves -skip_gate_cloning -skip_last_gasp} -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -exact]
