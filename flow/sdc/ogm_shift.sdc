# shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# functional clocks
# Both keep running while shifting, but the controllers' muxes pass
# scan_clk, so these clocks reach only the controllers' own pulse registers
# and the register-side reset synchronizer.
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macro ships a typical view only, so its delays carry twice the derate
# of the characterized cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# shift mode
# test_mode high makes each scan clock controller pass its test clock.
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects scan_clk as that test clock, makes every scan flop
# take SI and opens every functional clock gate.
set_case_analysis 1 [get_ports scan_en]
# Case analysis already blocks the functional clock at each controller's
# mode mux and the capture pulse at its shift mux, but check_setup's clock
# network ignores a constant select and would put every register on clk or
# reg_clk as well, so those arcs are disabled by name too.
set_disable_timing -from A1 -to Y [get_cells {*u_mode_select?u_select *u_shift_select?u_select}]
# The tester holds rst_n deasserted while shifting. Its paths into the
# controllers' pulse registers would otherwise cross from scan_clk into clk
# behind a 2 ns input budget, which the crossing bound cannot hold.
set_case_analysis 1 [get_ports rst_n]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# partition inputs
# The partitions' views give their input pins no transition limit, so the
# library's 320 ps is set on the whole design. Repair then buffers the long
# nets to the far partitions, which reached 482 ps at their pins.
set_max_transition 320 [current_design]

# ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set timed_inputs {}
foreach port [all_inputs -no_clocks] {
  if { [get_full_name $port] != "test_atspeed" } {
    lappend timed_inputs $port
  }
}
set_input_delay {*}$outside -max 2000 $timed_inputs
set_input_delay {*}$outside -min 0 $timed_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# test_atspeed is a static test setting, asynchronous to every clock, with no
# input delay, and is bounded like the crossings.
set_max_delay 1000 -from [get_ports test_atspeed]

# controller crossings
# The capture window starts on scan_clk and enters each controller's
# functional clock through the first two bits of its pulse shift register,
# which form a synchronizer; the ports sampled there cross the same way.
# The bound of one clk period keeps each crossing short against the
# synchronizer's settling time, and hold between unrelated edges has no
# meaning.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks reg_clk]
