# Cattolica-LCE scan shift mode

# Create clocks
# The tester drives both clocks from one source in this mode, so mclk and
# rclk are timed together and the lockup latch between them is checked
create_clock -name mclk -period 10000 [get_ports mclk]
create_clock -name rclk -period 10000 [get_ports rclk]
if {[info exists clock_tree_built] && $clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan is on in this mode, so every clock gate is open and each flip-flop
# takes its scan input
set_case_analysis 1 [get_ports scan_en]

# Model the board at every port
set_load 5 [all_inputs]
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Derate for variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macro has only a typical view, so it gets twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Budget ports from the mean register clock arrival
source /opt/signoff/sdc.tcl
set mclk_outside [at_mean_arrival mclk]
set rclk_outside [at_mean_arrival rclk]

# Ports of the mclk domain
set mclk_inputs [get_ports {scan_en scan_in* hw_valid hw_data* hw_tag* hw_beats* hr_ready mr_valid mr_data* mr_tag* mr_beats* mw_ready}]
set mclk_outputs [get_ports {scan_out* hw_ready hr_valid hr_data* hr_tag* hr_beats* hr_poison mr_ready mw_valid mw_data* mw_tag* mw_beats*}]
set_input_delay {*}$mclk_outside -max 4000 $mclk_inputs
set_input_delay {*}$mclk_outside -min 0 $mclk_inputs
set_output_delay {*}$mclk_outside -max 4000 $mclk_outputs
set_output_delay {*}$mclk_outside -min 0 $mclk_outputs

# Ports of the rclk domain
set rclk_inputs [get_ports {ring_in_valid ring_in*}]
set rclk_outputs [get_ports {ring_out_valid ring_out*}]
set_input_delay {*}$rclk_outside -max 4000 $rclk_inputs
set_input_delay {*}$rclk_outside -min 0 $rclk_inputs
set_output_delay {*}$rclk_outside -max 4000 $rclk_outputs
set_output_delay {*}$rclk_outside -min 0 $rclk_outputs

# Resets are asynchronous at the pins and enter only through synchronizers;
# time them from the pin and bound them to one shift period
set_input_delay -clock mclk 0 [get_ports mrst_n]
set_input_delay -clock rclk 0 [get_ports rrst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {mrst_n rrst_n}]

# Hold is meaningless for an asynchronous input
set_false_path -hold -from [get_ports {mrst_n rrst_n}]
