set constraints [file dirname [info script]]

# shift clocks
# The tester drives clk and pclk in phase at 10 ns, so the two are timed
# together and the chain may pass from one to the other through a lockup latch.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name pclk -period 10000 -waveform {0 5000} [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Shift holds scan_en and test_mode high, which opens every clock gate and
# passes both resets around their synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source $constraints/dcu_derates.sdc
source /opt/signoff/sdc.tcl

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# tester ports
# The synchronizers are bypassed in shift, so both resets are timed like the
# data inputs, each on its own clock.
set clk_inputs [get_ports -filter "direction == input" {core_* l2_* scan_in* rst_n}]
set clk_outputs [get_ports -filter "direction == output" {core_* l2_* scan_out*}]
set_input_delay {*}$clk_edge -max 2000 $clk_inputs
set_input_delay {*}$clk_edge -min 0 $clk_inputs
set_output_delay {*}$clk_edge -max 2000 $clk_outputs
set_output_delay {*}$clk_edge -min 0 $clk_outputs

set pclk_inputs [get_ports -filter "direction == input" {apb_* presetn}]
set pclk_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$pclk_edge -max 2000 $pclk_inputs
set_input_delay {*}$pclk_edge -min 0 $pclk_inputs
set_output_delay {*}$pclk_edge -max 2000 $pclk_outputs
set_output_delay {*}$pclk_edge -min 0 $pclk_outputs
