source flow/setup.tcl
source flow/timing.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# port budgets against the built tree
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]

# detailed route
set reports $::env(REPORT_DIR)
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/route_drc.rpt -verbose 1

# Fill goes in after routing and holds filler cells only, because decap cells bring
# metal that can break spacing to the wires already there.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {$::env(SPARE_GROUP) ne ""} {
  source flow/spare_guard.tcl
  spare_guard 0
}
check_antennas -report_file $reports/route_antennas.rpt

# The extraction below drops the router's patches, so the layout is written first.
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

# the kit has one set of extraction rules, which serves both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT).spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(FLOW_OUTPUT).spef
}

# timing on the extracted wires, with the port budgets measured on them
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
report_clock_skew -clock clk -digits 1 > $reports/route_skew.rpt
report_clock_skew -clock pclk -digits 1 >> $reports/route_skew.rpt
report_register_skew clk $reports/route_skew.rpt
report_register_skew pclk $reports/route_skew.rpt
report_corner_slacks $reports/route_timing.rpt
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $reports/route_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $reports/route_paths.rpt
report_checks -path_delay min -scenes ss -group_path_count 3 -digits 1 >> $reports/route_paths.rpt
