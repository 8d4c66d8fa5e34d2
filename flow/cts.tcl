source flow/setup.tcl
source flow/timing.tcl
source flow/scan.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The tree builder would give the macros a tree of their own, clocked well ahead of
# the registers, so their clock pins are taken off before the tree and joined to the
# register tree after it.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  lappend macro_clocks [list $pin [$pin getNet]]
  $pin disconnect
}

# flops clocked straight from the port, so never behind a clock gate
set free_flops {}
foreach entry $macro_clocks {
  set root [lindex $entry 1]
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SI] ne "NULL"} {
      dict set free_flops [$root getName] $inst 1
    }
  }
}

# trees for clk and pclk
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -max_skew $::env(CTS_MAX_SKEW)

# leaf buffers that drive those flops
set leaf_buffers {}
dict for {root flops} $free_flops {
  foreach inst [dict keys $flops] {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set leaf_buffers $root [$iterm getInst] 1
      }
    }
  }
}

# Each macro takes the net into the nearest leaf buffer and a buffer of its own just
# outside its halo, so that it is clocked about when the flops around it are.
set clearance [expr {round(($::env(MACRO_HALO) + 1) * $dbu)}]
foreach entry $macro_clocks {
  lassign $entry pin root
  set inst [$pin getInst]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set nearest_distance 0
  foreach buffer [dict keys [dict get $leaf_buffers [$root getName]]] {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  set branch [[$nearest findITerm A] getNet]
  $pin connect $branch
  set outline [$inst getBBox]
  if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
    set x [expr {[$outline xMin] - $clearance}]
  } else {
    set x [expr {[$outline xMax] + $clearance}]
  }
  insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] -load_pins [get_pins [$inst getName]/$::env(MACRO_CLOCK_PIN)] \
    -location [list [expr {$x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name clkbuf_macro -net_name clknet_macro
  puts "cts: [$inst getName] clocked from [$branch getName], the input of [$nearest getName]"
}
detailed_placement

# chains along the clock leaves
scan_restitch

# The spare flip-flops are dont_touch from here on, once the tree and the restitch
# have connected their clock and scan pins.
if {$::env(SPARE_GROUP) ne ""} {
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {[string match "$::env(SPARE_PREFIX)*" [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
      $inst setDoNotTouch 1
      incr spare_flops
    }
  }
  puts "cts: $spare_flops spare flip-flops dont_touch"
}

# port budgets against the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]

# pclk delayed to the insertion of clk
# In shift the tester drives clk and pclk in phase and every path between the two
# domains is timed, so the small pclk tree is delayed at its root, one buffer at a
# time, until its mean insertion is within a buffer of that of clk.
proc mean_insertion {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / $count}
}
set root [[$block findBTerm $::env(DELAYED_CLOCK)] getNet]
set delays 0
while {[mean_insertion $::env(BALANCED_CLOCK)] - [mean_insertion $::env(DELAYED_CLOCK)] > $::env(CLOCK_BALANCE_TOLERANCE)} {
  if {[incr delays] > 20} {
    error "cts: $::env(DELAYED_CLOCK) still early after 20 delay buffers"
  }
  insert_buffer -net [$root getName] -buffer_cell $::env(CLOCK_DELAY_BUFFER) \
    -buffer_name $::env(DELAYED_CLOCK)_delay -net_name $::env(DELAYED_CLOCK)_delay
  estimate_parasitics -placement
}
puts [format "cts: %d delay buffers, mean insertion %.1f ps on %s and %.1f ps on %s" $delays \
  [mean_insertion $::env(BALANCED_CLOCK)] $::env(BALANCED_CLOCK) [mean_insertion $::env(DELAYED_CLOCK)] $::env(DELAYED_CLOCK)]

# timing of the bare tree
set reports $::env(REPORT_DIR)
report_corner_slacks $reports/cts_tree_timing.rpt

# repair at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
if {$::env(SPARE_GROUP) ne ""} {
  source flow/spare_guard.tcl
  spare_guard 0
}

# timing after the tree
estimate_parasitics -placement
report_clock_skew -clock clk -digits 1 > $reports/cts_skew.rpt
report_clock_skew -clock pclk -digits 1 >> $reports/cts_skew.rpt
report_register_skew clk $reports/cts_skew.rpt
report_register_skew pclk $reports/cts_skew.rpt
report_corner_slacks $reports/cts_timing.rpt
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $reports/cts_paths.rpt

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v
