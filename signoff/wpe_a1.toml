include = "signoff/wpe.limits.toml"
design = "build/eco/a1/design.json"

[files]
synth = "build/eco/a1/flow/synth/wpe.v"
# A1's routed layout and its GDS, from the metal-only stage on the base revision's routed layout
def = "build/eco/a1/flow/6_final.def"
gds = "build/eco/a1/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"

# Inputs that the interface specification ignores
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave takes word accesses only, treats every burst beat as a single access and tells NONSEQ and SEQ apart from IDLE and BUSY by htrans[1] alone"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable bit above bit 28"

[[allow]]
what = "unread_input"
names = ["cand_data[44]", "cand_data[45]", "cand_data[46]", "cand_data[47]", "cand_data[48]", "cand_data[49]", "cand_data[50]", "cand_data[51]", "cand_data[52]", "cand_data[53]", "cand_data[54]"]
reason = "bits 54:44 of a candidate word are reserved"

[[allow]]
what = "unread_input"
names = ["win_data[122]", "win_data[123]", "win_data[124]", "win_data[125]", "win_data[126]", "win_data[127]"]
reason = "no fill target uses bits 127:122: window words ignore 127:120 and CTU words the top 6 bits of the last container"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset is asserted and released through its own domain's reset synchroniser; scan_mode bypasses them only in the test modes"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_crossing.req_q", "u_ahb.u_crossing.ack_q", "u_ahb.u_crossing.core_reset_q"]
reason = "the register crossing's request (hclk to clk), its acknowledge and the core's reset state (clk to hclk), each a single level through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_crossing.held_address_q", "u_ahb.u_crossing.held_write_q", "u_ahb.u_crossing.held_wdata_q"]
to = ["u_ahb.u_crossing.copy_address_q", "u_ahb.u_crossing.copy_write_q", "u_ahb.u_crossing.copy_wdata_q"]
reason = "held on the AHB side from before req rises until ack returns; the core copies them on the synchronised req"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_crossing.rdata_q"]
to = ["u_ahb.hrdata_q"]
reason = "the core holds the read data from before ack rises until the next access; the AHB side loads it on the synchronised ack"

# A1 starts from the base revision's routed layout and changes wires and vias on M1 to M7 alone
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M8", "V8", "M9"]
except = ["spare_regs_flop_0", "u_regs.solve_ignored_q*"]
reason = "the spare flop that becomes solve_ignored_q keeps its cell, place, clock leaf and scan link, and only its name changes, since the layout-to-synthesis proof pairs registers by name"

# No instance added, removed, resized or moved. The spare flop renamed to its register counts as one instance
# removed and one added, so the goal allows exactly those two; base_layers holds every cell to its master and place.
[[goal]]
figure = "eco_changes"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 2

# Own checks of the ECO layout that must fail on a planted fault
[[fault]]
name = "eco_and_made_or"
build = "python3 tests/faults/damage_layout.py gate build/eco/a1/flow/6_final.def"
command = "make -o build/eco/a1/flow/synth/wpe.v equiv-netlists BUILD=build/eco/a1/flow RTL_LIST=build/eco/a1/rtl/files.f CHECKS=build/eco/a1/flow/checks"
says = "NETLISTS DIFFER"
needs = ["build/eco/a1/flow/6_final.def", "build/eco/a1/flow/synth/wpe.v"]

[[fault]]
name = "mask_list_base_layer"
build = "$PYTHON_EXE tests/faults/damage_gds.py base-layer build/eco/a1/flow/6_final.gds"
command = "make eco-masks-a1"
says = "BASE LAYERS DIFFER"
needs = ["build/flow/6_final.gds", "build/eco/a1/flow/6_final.gds"]
