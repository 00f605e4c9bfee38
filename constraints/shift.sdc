# CLOCKS
# Scan shift runs both clocks at 100 MHz from the tester.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_reg}]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM views are characterised at the typical corner only, so their own
# delays carry a 10% derate in place of the 5% on the kit's cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# TEST PORTS
# In shift mode every scan flop takes its scan input and every clock gate
# is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN PORTS
# Chains 0 to 14 hold clk_core registers and chain 15 the clk_reg ones.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}[at_mean_arrival clk_core] -max 2500 $core_scan_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $core_scan_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 2500 $core_scan_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $core_scan_outputs
set_input_delay {*}[at_mean_arrival clk_reg] -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}[at_mean_arrival clk_reg] -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}[at_mean_arrival clk_reg] -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}[at_mean_arrival clk_reg] -min 0 [get_ports {scan_out[15]}]

# FUNCTIONAL PORTS
# The other ports keep their functional budgets, which fit easily in the
# shift period.
set link_inputs [get_ports -filter "direction == input" lnk_*]
set link_outputs [get_ports -filter "direction == output" lnk_*]
set_input_delay {*}[at_mean_arrival clk_core] -max 500 $link_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $link_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 560 $link_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $link_outputs
set l2_inputs [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay {*}[at_mean_arrival clk_core] -max 680 $l2_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $l2_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 625 $l2_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $l2_outputs
set register_inputs [get_ports -filter "direction == input" reg_*]
set register_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}[at_mean_arrival clk_reg] -max 4500 $register_inputs
set_input_delay {*}[at_mean_arrival clk_reg] -min 0 $register_inputs
set_output_delay {*}[at_mean_arrival clk_reg] -max 4500 $register_outputs
set_output_delay {*}[at_mean_arrival clk_reg] -min 0 $register_outputs

# RESETS
# Both reset pins are asynchronous and reach only the first stage of their
# own domain's synchronizer. The bound keeps the wire short, and hold has no
# meaning on an unclocked pin.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# CLOCK CROSSINGS
# The two clocks stay asynchronous in shift, and no chain crosses between
# them. Functional crossings keep the bound and reasons of functional mode:
# synchronized request, acknowledge and reset levels, with held data beside
# them.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
