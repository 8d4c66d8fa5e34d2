source flow/setup.tcl
source flow/timing.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layers share} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $share
}
foreach {layer x1 y1 x2 y2 share} $::env(ROUTE_REGION_ADJUSTMENTS) {
  set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer $layer -adjustment $share
}

# port budgets against the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]

# first route, for the repair
set reports $::env(REPORT_DIR)
set congestion $reports/groute_congestion.rpt
file delete $congestion
global_route -allow_congestion -verbose
estimate_parasitics -global_routing
report_corner_slacks $reports/groute_first_timing.rpt

# repair on the global routes
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# The repaired design is routed again in full, because an incremental route leaves
# out the rounds that remove overflow. A route with overflow is kept so that its
# congestion can be read, but the stage then writes no database and stops the flow.
set critical {}
if {$::env(ROUTE_CRITICAL_NETS) ne ""} {
  set critical [list -critical_nets_percentage $::env(ROUTE_CRITICAL_NETS)]
}
global_route -congestion_report_file $congestion -allow_congestion -verbose {*}$critical

# antennas, where the rules have any
if {[check_antennas -report_file $reports/groute_antennas.rpt] > 0} {
  repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
  check_antennas -report_file $reports/groute_antennas.rpt
}

# timing on the global routes
estimate_parasitics -global_routing
report_clock_skew -clock clk -digits 1 > $reports/groute_skew.rpt
report_clock_skew -clock pclk -digits 1 >> $reports/groute_skew.rpt
report_register_skew clk $reports/groute_skew.rpt
report_register_skew pclk $reports/groute_skew.rpt
report_corner_slacks $reports/groute_timing.rpt
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $reports/groute_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $reports/groute_paths.rpt

write_def $::env(FLOW_OUTPUT).def
set overflow 0
if {[file exists $congestion]} {
  set report [open $congestion]
  set overflow [regexp -all -line {^violation type:} [read $report]]
  close $report
}
puts "groute: $overflow overflowing gcell edges"
if {$overflow > $::env(ROUTE_OVERFLOW_LIMIT)} {
  error "groute: $overflow overflowing gcell edges, over the limit of $::env(ROUTE_OVERFLOW_LIMIT), see $congestion"
}
write_db $::env(FLOW_OUTPUT).odb
