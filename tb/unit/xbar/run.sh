#!/bin/sh
# Lints the crossbar and buffers, then runs the unit test at four and five engines.
# Run from the repository root; outputs go to build/xbar.
set -e
out=build/xbar/unit
mkdir -p "$out"
rtl="rtl/wpe_pkg.sv rtl/wpe_clock_gate.sv tb/models/ICGx2_ASAP7_75t_L.v
     tb/models/fakeram_256x128.v tb/models/fakeram7_64x256.v
     rtl/wpe_sram_256x128.sv rtl/wpe_sram_64x256.sv
     rtl/wpe_grant.sv rtl/wpe_aligner.sv rtl/wpe_xbar.sv rtl/wpe_winbuf.sv"
for top in wpe_xbar wpe_winbuf; do
  verilator --lint-only -Wall tb/unit/xbar/lint.vlt --top-module $top $rtl
done
for engines in 4 5; do
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module tb_xbar -GENGINES=$engines --Mdir "$out/obj_$engines" \
    -f tb/unit/xbar/files.f -o tb_xbar > "$out/build_$engines.log"
  "$out/obj_$engines/tb_xbar" | tee "$out/engines_$engines.log"
  grep -q '^PASS' "$out/engines_$engines.log"
done
