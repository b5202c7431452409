# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# register port clock
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# scan clock
# The tester holds scan_clk still in functional mode, but the scan clock
# controllers' capture registers sit on it, so it is defined here too to
# give them a clock.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macro ships a typical view only, so its delays carry twice the derate
# of the characterized cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# functional mode
# test_mode low makes each scan clock controller pass its functional clock.
set_case_analysis 0 [get_ports test_mode]
# scan_en low makes the scan muxes pass D and the clock gates follow their
# functional enables.
set_case_analysis 0 [get_ports scan_en]
# Case analysis already blocks the test clock at each controller's mode mux,
# but check_setup's clock network ignores a constant select and would put
# every register on scan_clk as well, so the mux's test clock arc is
# disabled by name too.
set_disable_timing -from B1 -to Y [get_cells *u_mode_select?u_select]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# partition inputs
# The partitions' views give their input pins no transition limit, so the
# library's 320 ps is set on the whole design. Repair then buffers the long
# nets to the far partitions, which reached 482 ps at their pins.
set_max_transition 320 [current_design]

# streaming ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set stereo_inputs [get_ports {stereo_valid stereo_data[*]}]
set_input_delay {*}$outside -max 400 $stereo_inputs
set_input_delay {*}$outside -min 0 $stereo_inputs
set_output_delay {*}$outside -max 400 [get_ports stereo_ready]
set_output_delay {*}$outside -min 0 [get_ports stereo_ready]

set odom_inputs [get_ports {odom_valid odom_data[*]}]
set_input_delay {*}$outside -max 550 $odom_inputs
set_input_delay {*}$outside -min 0 $odom_inputs
set_output_delay {*}$outside -max 550 [get_ports odom_ready]
set_output_delay {*}$outside -min 0 [get_ports odom_ready]

set path_inputs [get_ports {path_valid path_data[*]}]
set_input_delay {*}$outside -max 450 $path_inputs
set_input_delay {*}$outside -min 0 $path_inputs
set_output_delay {*}$outside -max 450 [get_ports path_ready]
set_output_delay {*}$outside -min 0 [get_ports path_ready]

set result_outputs [get_ports {result_valid result_data[*]}]
set_input_delay {*}$outside -max 500 [get_ports result_ready]
set_input_delay {*}$outside -min 0 [get_ports result_ready]
set_output_delay {*}$outside -max 500 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# reset and test ports
set core_inputs [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max 500 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# test_atspeed is a static test setting, asynchronous to every clock, that
# only picks which bit of each controller's pulse shift register opens its
# pulse gate. It has no input delay and is bounded like the crossings.
set_max_delay 1000 -from [get_ports test_atspeed]

# register port
set register_side [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_side -max 2000 $register_inputs
set_input_delay {*}$register_side -min 0 $register_inputs
set_output_delay {*}$register_side -max 2000 $register_outputs
set_output_delay {*}$register_side -min 0 $register_outputs

# clk and reg_clk crossings
# Every path between the two clocks ends in a two-flop synchronizer or
# carries request fields and read data that the four-phase handshake holds
# still while they are sampled. The bound of one clk period keeps each
# crossing short against the synchronizers' settling time, and hold between
# unrelated edges has no meaning.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# scan clock crossings
# A capture window starts on scan_clk and enters each controller's
# functional clock through the first two bits of its pulse shift register,
# which form a synchronizer, and the capture enable it gates with is static
# by then. The same bound of one clk period applies.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks reg_clk]
