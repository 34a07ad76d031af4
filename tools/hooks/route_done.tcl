# Repair on extracted wires (laypnr)
# Hold into the CTU SRAMs moves by up to 30 ps from the global routes to the routed wires, because their pin
# channel is crowded, so timing is repaired once more on extracted parasitics and the changes are routed.
# Sign-off's own extraction read a short scan link 12 ps lower than this one, hence the 10 ps hold margin.
repair_routed_timing -hold_margin 10 -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
