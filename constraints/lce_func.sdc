# Cattolica-LCE functional mode

# The main clock's period in ps is a value of the configuration: sign-off
# gives it as a mode variable, which also sets the environment, and synthesis
# and layout take it from the environment. The 800 MHz grade has 1250, the
# DDR5-7200 grade 1111. Every bound below that is one mclk period reads it
if {![info exists ::env(LCE_MCLK_PERIOD)] || ![string is double -strict $::env(LCE_MCLK_PERIOD)]} {
    error "lce_func.sdc: LCE_MCLK_PERIOD, the mclk period in ps, is not set to a number"
}
set mclk_period $::env(LCE_MCLK_PERIOD)

# Create clocks
create_clock -name mclk -period $mclk_period [get_ports mclk]
create_clock -name rclk -period 8000 [get_ports rclk]
if {[info exists clock_tree_built] && $clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan is off in this mode, so the clock gates follow their enables and the
# scan multiplexers pass functional data
set_case_analysis 0 [get_ports scan_en]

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

# Host side
set host_inputs [get_ports {hw_valid hw_data* hw_tag* hw_beats* hr_ready}]
set host_outputs [get_ports {hw_ready hr_valid hr_data* hr_tag* hr_beats* hr_poison}]
set_input_delay {*}$mclk_outside -max 625 $host_inputs
set_input_delay {*}$mclk_outside -min 0 $host_inputs
set_output_delay {*}$mclk_outside -max 600 $host_outputs
set_output_delay {*}$mclk_outside -min 0 $host_outputs

# Memory side
set memory_inputs [get_ports {mr_valid mr_data* mr_tag* mr_beats* mw_ready}]
set memory_outputs [get_ports {mr_ready mw_valid mw_data* mw_tag* mw_beats*}]
set_input_delay {*}$mclk_outside -max 475 $memory_inputs
set_input_delay {*}$mclk_outside -min 0 $memory_inputs
set_output_delay {*}$mclk_outside -max 500 $memory_outputs
set_output_delay {*}$mclk_outside -min 0 $memory_outputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in*}]
set ring_outputs [get_ports {ring_out_valid ring_out*}]
set_input_delay {*}$rclk_outside -max 3200 $ring_inputs
set_input_delay {*}$rclk_outside -min 0 $ring_inputs
set_output_delay {*}$rclk_outside -max 3200 $ring_outputs
set_output_delay {*}$rclk_outside -min 0 $ring_outputs

# Time scan ports from the pins
set_input_delay -clock mclk 0 [get_ports scan_in*]
set_output_delay -clock mclk 0 [get_ports scan_out*]

# Bound scan ports once the chains exist
# Before layout swaps in scan flip-flops, scan_in reads nothing and scan_out
# is tied low, so there is no path to bound
if {[llength [get_cells -quiet -filter {ref_name =~ SDFH*} *]]} {
    # Scan ports carry data only in shift mode. With scan_en held low, scan_in
    # is never captured and nothing outside reads scan_out, so they get no
    # budget here and are bounded to one mclk period instead
    set_max_delay $mclk_period -ignore_clock_latency -from [get_ports scan_in*]
    # Bound scan_out like scan_in, for the same reason
    set_max_delay $mclk_period -ignore_clock_latency -to [get_ports scan_out*]
}

# Crossings between mclk and rclk go through synchronizers, or are held
# stable by the request and acknowledge loop; bound them to one mclk period
# so that held data arrives before its qualifier
set_max_delay $mclk_period -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks rclk]
set_max_delay $mclk_period -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks mclk]

# Hold is meaningless between unrelated clocks
set_false_path -hold -from [get_clocks mclk] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks mclk]

# Resets are asynchronous at the pins and enter only through synchronizers;
# time them from the pin and bound them like the crossings
set_input_delay -clock mclk 0 [get_ports mrst_n]
set_input_delay -clock rclk 0 [get_ports rrst_n]
set_max_delay $mclk_period -ignore_clock_latency -from [get_ports {mrst_n rrst_n}]

# Hold is meaningless for an asynchronous input
set_false_path -hold -from [get_ports {mrst_n rrst_n}]
