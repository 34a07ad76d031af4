#!/bin/sh
# Lints the engine and dispatch, then runs both unit tests in Verilator and in the four-state simulator.
# Run from the repository root; outputs go to build/engine.
set -e
out=build/engine/unit
mkdir -p "$out"
rtl="rtl/wpe_pkg.sv rtl/wpe_clock_gate.sv tb/models/ICGx2_ASAP7_75t_L.v
     rtl/wpe_csa.sv rtl/wpe_csa_tree.sv rtl/wpe_weight_mul.sv rtl/wpe_sad_tree.sv
     rtl/wpe_engine_address.sv rtl/wpe_engine.sv
     rtl/wpe_best_select.sv rtl/wpe_result_fifo.sv rtl/wpe_context.sv rtl/wpe_dispatch.sv"
for top in wpe_engine wpe_dispatch; do
  verilator --lint-only -Wall tb/unit/engine/lint.vlt --top-module $top $rtl
done
for test in engine dispatch; do
  verilator --binary --timing -j 4 -O1 --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module tb_$test --Mdir "$out/obj_$test" -f tb/unit/engine/files_$test.f -o tb_$test \
    > "$out/build_$test.log"
  "$out/obj_$test/tb_$test" | tee "$out/$test.log"
  tail -n 5 "$out/$test.log" | grep -q '^TEST PASS'
  tools/four_state_sim.sh tb/unit/engine/files_$test.f tb_$test "$out/${test}_four_state.log"
  grep -q '^TEST PASS' "$out/${test}_four_state.log"
done
echo "engine unit tests: PASS"
