# CLOCKS
create_clock -name clk -period 941 [get_ports clk]
create_clock -name pclk -period 4000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views exist at the typical corner only, so their arcs take 10% either way at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# MODE
# Scan shift is off, so every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the reset synchronizers act.
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
# Every input is taken as driven by a mid-size buffer of the neighboring partition or the clock and test logic.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# Every port sees one neighboring input pin and about 20 um of wire across the channel.
set_load 4 [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# INGRESS
set ingress_inputs [get_ports {ing_valid ing_data[*]}]
set ingress_outputs [get_ports ing_ready]
set_input_delay {*}$core_clock -max 376 $ingress_inputs
set_input_delay {*}$core_clock -min 0 $ingress_inputs
set_output_delay {*}$core_clock -max 376 $ingress_outputs
set_output_delay {*}$core_clock -min 0 $ingress_outputs

# DESCRIPTOR
set descriptor_inputs [get_ports {desc_valid desc_data[*]}]
set descriptor_outputs [get_ports desc_ready]
set_input_delay {*}$core_clock -max 470 $descriptor_inputs
set_input_delay {*}$core_clock -min 0 $descriptor_inputs
set_output_delay {*}$core_clock -max 470 $descriptor_outputs
set_output_delay {*}$core_clock -min 0 $descriptor_outputs

# EGRESS
set egress_inputs [get_ports eg_ready]
set egress_outputs [get_ports {eg_valid eg_data[*]}]
set_input_delay {*}$core_clock -max 376 $egress_inputs
set_input_delay {*}$core_clock -min 0 $egress_inputs
set_output_delay {*}$core_clock -max 376 $egress_outputs
set_output_delay {*}$core_clock -min 0 $egress_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 2000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 2000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# SCAN
# Chain 0 shifts on pclk and chains 1 to 7 on clk. The chain ports are idle in functional mode and get a
# third of the period.
set_input_delay {*}$apb_clock -max 1300 [get_ports {scan_in[0]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$apb_clock -max 1300 [get_ports {scan_out[0]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$core_clock -max 310 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_clock -max 310 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# RESETS
# Both resets are asynchronous inputs that only the reset synchronizers sample. They are bounded to 941 ps
# from the port, one core clock period in functional mode.
set_max_delay -ignore_clock_latency 941 -from [get_ports {rst_n presetn}]
# An asynchronous reset has no hold or removal relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# The APB bridge crosses by a four-phase handshake through two-stage synchronizers, and address and data
# are held while req is high. Every path from pclk to clk is bounded to 941 ps, one core clock period in
# functional mode, so that the held bus settles before the synchronized request is seen.
set_max_delay -ignore_clock_latency 941 -from [get_clocks pclk] -to [get_clocks clk]
# Read data and error are held while ack is high and are taken two pclk edges after ack, so the paths
# from clk to pclk get the same bound.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk] -to [get_clocks pclk]
# pclk and clk are asynchronous, so no hold relation exists from one to the other.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The same holds from clk to pclk, while the bounds above still check setup both ways.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
