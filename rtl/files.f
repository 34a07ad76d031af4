rtl/wpe_pkg.sv
rtl/wpe.sv
rtl/wpe_ahb_slave.sv
rtl/wpe_aligner.sv
rtl/wpe_best_select.sv
rtl/wpe_clock_gate.sv
rtl/wpe_context.sv
rtl/wpe_csa.sv
rtl/wpe_csa_tree.sv
rtl/wpe_dispatch.sv
rtl/wpe_divider.sv
rtl/wpe_engine.sv
rtl/wpe_engine_address.sv
rtl/wpe_grant.sv
rtl/wpe_limit_search.sv
rtl/wpe_reg_crossing.sv
rtl/wpe_regs.sv
rtl/wpe_reset_sync.sv
rtl/wpe_result_fifo.sv
rtl/wpe_sad_tree.sv
rtl/wpe_serial_mult.sv
rtl/wpe_solver.sv
rtl/wpe_sqrt.sv
rtl/wpe_sram_256x128.sv
rtl/wpe_sram_256x64.sv
rtl/wpe_sram_64x256.sv
rtl/wpe_stats.sv
rtl/wpe_stats_hist.sv
rtl/wpe_sync2.sv
rtl/wpe_weight_mul.sv
rtl/wpe_winbuf.sv
rtl/wpe_xbar.sv
