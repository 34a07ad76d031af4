rtl/wpe_pkg.sv
tb/models/ICGx2_ASAP7_75t_L.v
tb/models/fakeram_256x128.v
tb/models/fakeram7_64x256.v
rtl/wpe_clock_gate.sv
rtl/wpe_sram_256x128.sv
rtl/wpe_sram_64x256.sv
rtl/wpe_grant.sv
rtl/wpe_aligner.sv
rtl/wpe_xbar.sv
rtl/wpe_winbuf.sv
tb/unit/xbar/tb_xbar.sv
