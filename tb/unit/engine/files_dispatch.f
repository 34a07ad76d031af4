rtl/wpe_pkg.sv
rtl/wpe_clock_gate.sv
tb/models/ICGx2_ASAP7_75t_L.v
rtl/wpe_csa.sv
rtl/wpe_csa_tree.sv
rtl/wpe_weight_mul.sv
rtl/wpe_sad_tree.sv
rtl/wpe_engine_address.sv
rtl/wpe_engine.sv
tb/unit/engine/tb_engine_pkg.sv
tb/unit/engine/tb_xbar_model.sv
rtl/wpe_best_select.sv
rtl/wpe_result_fifo.sv
rtl/wpe_context.sv
rtl/wpe_dispatch.sv
tb/unit/engine/tb_dispatch.sv
