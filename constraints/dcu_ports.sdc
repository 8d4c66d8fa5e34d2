source /opt/signoff/sdc.tcl

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# core port
set core_inputs [get_ports -filter "direction == input" core_*]
set core_outputs [get_ports -filter "direction == output" core_*]
set_input_delay {*}$clk_edge -max 645 $core_inputs
set_input_delay {*}$clk_edge -min 0 $core_inputs
set_output_delay {*}$clk_edge -max 590 $core_outputs
set_output_delay {*}$clk_edge -min -80 $core_outputs

# l2 port
set l2_inputs [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$clk_edge -max 470 $l2_inputs
set_input_delay {*}$clk_edge -min 0 $l2_inputs
set_output_delay {*}$clk_edge -max 470 $l2_outputs
set_output_delay {*}$clk_edge -min 0 $l2_outputs

# apb port
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$pclk_edge -max 4000 $apb_inputs
set_input_delay {*}$pclk_edge -min 0 $apb_inputs
set_output_delay {*}$pclk_edge -max 4000 $apb_outputs
set_output_delay {*}$pclk_edge -min 0 $apb_outputs
