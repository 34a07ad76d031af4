# WPE block: the specification's limits for the flat level wpe (ASAP7).
# Mode names: func, shift. Clock names: clk (core), hclk (AHB-Lite fabric).

kind = "block"
kit = "asap7"
cells = 170000                 # ceiling: twice the planned 85,000 instances

[timing]
max_delay_ns = 0.6734          # every crossing and asynchronous input within one core period

# Clocks: the first entry that matches binds, so each names its mode.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6734             # 1.485 GHz, ten times the 148.5 MHz video reference
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5                # 400 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Port budgets by edge, functional mode.
[[timing.port]]
name = "cand_*"                # west: motion estimator, adjacent
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "pic_*"                 # south: DMA, across the die
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = "win_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = "ahb_*"                 # north: AHB-Lite
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Drivers and loads of the remaining ports (clocks, resets, scan controls).
# No budget here, so a clocked port outside the groups above fails.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan shift: tester budgets of 20 % of the shift period on every port.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[limits]
ir_drop_pct = 3                # static, per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power from the top

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.5, fakeram7_64x256 = 2.5 }

# Throughput: ENGINES pairs per 32 cycles without bank conflicts. The workload
# run prints "FIGURE pairs_per_32_cycles X" (steady state) and "FIGURE engines N".
[[goal]]
figure = "throughput_per_engine"
value = "bench_pairs_per_32_cycles / bench_engines"
min = 1.0

# Latency: the workload run prints "FIGURE latency_cycles X", the largest count
# of cycles from the acceptance of any candidate to the presentation of its
# round's result, over rounds of up to ENGINES candidates accepted on
# consecutive cycles that meet no bank conflict, with res_ready high.
[[goal]]
figure = "bench_latency_cycles"
max = 48

# Outline, fixed at RTL freeze: die 395.28 x 263.52 um (1.5:1), from 55 %
# utilisation of the core by the frozen netlist's cells, taps and macros.
[[goal]]
figure = "die_area_um2"
min = 104160
max = 104170
