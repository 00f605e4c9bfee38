# CLOCKS
create_clock -name clk_core -period 1250 [get_ports clk_core]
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
# Scan shift is off and the test controls stay low in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# LINK PORTS (north edge)
set link_inputs [get_ports -filter "direction == input" lnk_*]
set link_outputs [get_ports -filter "direction == output" lnk_*]
set_input_delay {*}[at_mean_arrival clk_core] -max 500 $link_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $link_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 560 $link_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $link_outputs

# L2 PORTS (south edge)
set l2_inputs [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay {*}[at_mean_arrival clk_core] -max 680 $l2_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $l2_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 625 $l2_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $l2_outputs

# REGISTER PORT (west edge)
set register_inputs [get_ports -filter "direction == input" reg_*]
set register_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}[at_mean_arrival clk_reg] -max 4500 $register_inputs
set_input_delay {*}[at_mean_arrival clk_reg] -min 0 $register_inputs
set_output_delay {*}[at_mean_arrival clk_reg] -max 4500 $register_outputs
set_output_delay {*}[at_mean_arrival clk_reg] -min 0 $register_outputs

# SCAN PORTS
# Chains 0 to 14 hold clk_core registers and chain 15 the clk_reg ones. The
# scan data ports carry nothing in functional mode, and are timed at half a
# core period only so that no endpoint is left unconstrained.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}[at_mean_arrival clk_core] -max 625 $core_scan_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $core_scan_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 625 $core_scan_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $core_scan_outputs
set_input_delay {*}[at_mean_arrival clk_reg] -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}[at_mean_arrival clk_reg] -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}[at_mean_arrival clk_reg] -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}[at_mean_arrival clk_reg] -min 0 [get_ports {scan_out[15]}]

# RESETS
# Both reset pins are asynchronous and reach only the first stage of their
# own domain's synchronizer. The bound keeps the wire short, and hold has no
# meaning on an unclocked pin.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# CLOCK CROSSINGS
# From the register port to the core, the request level enters a two-flop
# synchronizer, and address, data and write enable are held stable while it
# is high. One core period keeps the skew between them below the
# synchronizer's latency.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# From the core to the register port, the acknowledge level and the core
# reset state enter two-flop synchronizers, and read data is held stable
# until the request falls. The bound is one core period, the longest that the
# specification allows.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
