# WPE scan shift mode (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Mode
# Shift holds scan_mode and scan_en at 1: clock gates open through their test enable, reset synchronisers
# bypassed, flops loading from their scan inputs.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256}]

# Port budgets
# The tester gives every port 2 ns. The AHB-Lite ports, hresetn and the last chain belong to hclk, because
# chains never mix clock domains and the hclk flops form chain 15. Everything else is on clk.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ahb_edge [at_mean_arrival hclk]
set core_inputs [get_ports {cand_* res_* pic_* win_* rst_n scan_en scan_mode} -filter "direction == input"]
set core_outputs [get_ports {cand_* res_* pic_* win_*} -filter "direction == output"]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs [get_ports scan_in[$chain]]
    lappend core_outputs [get_ports scan_out[$chain]]
}
set ahb_inputs [get_ports {ahb_* hresetn scan_in[15]} -filter "direction == input"]
set ahb_outputs [get_ports {ahb_* scan_out[15]} -filter "direction == output"]

set_input_delay {*}$core_edge -max 2000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 2000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set_input_delay {*}$ahb_edge -max 2000 $ahb_inputs
set_input_delay {*}$ahb_edge -min 0 $ahb_inputs
set_output_delay {*}$ahb_edge -max 2000 $ahb_outputs
set_output_delay {*}$ahb_edge -min 0 $ahb_outputs

# Clock domain crossings
# clk and hclk stay asynchronous in shift. The functional crossings still exist, so they keep the bound of one
# core period and no hold check, as in functional mode.
set_max_delay 673.4 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 673.4 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
