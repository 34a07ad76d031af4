#!/bin/sh
# Lints the statistics unit and the weight solver, then runs their unit tests.
# Run from the repository root; outputs go to build/stats.
set -e
out=build/stats/unit
mkdir -p "$out"
models="tb/models/ICGx2_ASAP7_75t_L.v tb/models/fakeram_256x64.v"
stats="rtl/wpe_pkg.sv rtl/wpe_clock_gate.sv rtl/wpe_sram_256x64.sv rtl/wpe_stats_hist.sv rtl/wpe_stats.sv"
solver="rtl/wpe_pkg.sv rtl/wpe_clock_gate.sv rtl/wpe_divider.sv rtl/wpe_sqrt.sv rtl/wpe_serial_mult.sv
        rtl/wpe_limit_search.sv rtl/wpe_solver.sv"
verilator --lint-only -Wall tb/unit/stats/lint.vlt --top-module wpe_stats $stats $models
verilator --lint-only -Wall tb/unit/stats/lint.vlt --top-module wpe_solver $solver tb/models/ICGx2_ASAP7_75t_L.v
for unit in stats solver; do
  if [ $unit = stats ]; then files="$stats $models"; else files="$solver tb/models/ICGx2_ASAP7_75t_L.v"; fi
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --x-assign unique --x-initial unique --top-module tb_$unit --Mdir "$out/obj_$unit" \
    $files tb/unit/stats/tb_$unit.sv -o tb_$unit > "$out/build_$unit.log"
  "$out/obj_$unit/tb_$unit" +verilator+rand+reset+2 | tee "$out/$unit.log"
  grep -q "^PASS" "$out/$unit.log"
done
