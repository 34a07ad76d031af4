#!/bin/sh
# Unit test of the AHB slave, register crossing and register file
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/ahb/unit}
mkdir -p "$out"

# One C++ file: split into several, the fork code of the A1 copy did not compile (an undeclared sync variable)
verilator --binary --timing --assert -j 4 --output-split 0 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ps/100fs --top-module tb_ahb -Mdir "$out" \
  "$root/rtl/wpe_sync2.sv" "$root/rtl/wpe_reset_sync.sv" "$root/rtl/wpe_clock_gate.sv" \
  "$root/rtl/wpe_reg_crossing.sv" "$root/rtl/wpe_ahb_slave.sv" "$root/rtl/wpe_regs.sv" \
  "$root/tb/models/ICGx2_ASAP7_75t_L.v" "$root/tb/unit/ahb/tb_ahb.sv" > "$out/build.log"
"$out/Vtb_ahb" | tee "$out/run.log"
grep -q "^TEST PASS$" "$out/run.log"
