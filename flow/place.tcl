source flow/setup.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# a buffer at every port
# The port buffering leaves out inputs held by case analysis, so those get one here.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
foreach port [[ord::get_db_block] getBTerms] {
  set name [$port getName]
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" || $name in $::env(CLOCK_PORTS)} {
    continue
  }
  set loads [[$port getNet] getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set label input_[regsub -all {\W} $name _]
  insert_buffer -net [[$port getNet] getName] -buffer_cell $::env(PORT_BUFFER) -buffer_name $label -net_name $label
}

# A port's net keeps its port buffer alone: with the guard on, the nets between the
# ports and their buffers are dont_touch, so that no repair puts a load beside the
# buffer. The clock ports are left to the tree builder.
if {$::env(PORT_NET_GUARD)} {
  set guarded 0
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] ne "SIGNAL" || [$port getName] in $::env(CLOCK_PORTS) || [$port getNet] eq "NULL"} {
      continue
    }
    # an unread input's idle buffer is removed later, which a guarded net refuses
    set read 1
    if {[$port getIoType] eq "INPUT"} {
      set read 0
      foreach iterm [[$port getNet] getITerms] {
        set output [[$iterm getInst] findITerm Y]
        if {$output eq "NULL" || [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
          set read 1
        }
      }
    }
    if {!$read} {
      continue
    }
    [$port getNet] setDoNotTouch 1
    incr guarded
  }
  puts "place: $guarded port nets dont_touch"
}

# repair at the slow corner, which sets setup
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose
if {$::env(SPARE_GROUP) ne ""} {
  source flow/spare_guard.tcl
  spare_guard 1
}
check_power_grid -net $::env(POWER_NET)
check_power_grid -net $::env(GROUND_NET)

# timing at placement
estimate_parasitics -placement
set reports $::env(REPORT_DIR)
report_wns -max -digits 1 > $reports/place_timing.rpt
report_tns -max -digits 1 >> $reports/place_timing.rpt
report_worst_slack -max -digits 1 >> $reports/place_timing.rpt
report_checks -path_delay max -format summary -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -digits 1 >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $reports/place_paths.rpt

# utilization and flavour shares
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
  incr flavours($flavour)
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set summary [open $reports/place_summary.rpt w]
puts $summary [format "core %.3f x %.3f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "cells %d, cell area %.1f um2, macro area %.1f um2" $cells $cell_area $macro_area]
puts $summary [format "utilization %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
foreach flavour [lsort [array names flavours]] {
  puts $summary [format "flavour %-3s %6d cells, %.1f%%" $flavour $flavours($flavour) [expr {100.0 * $flavours($flavour) / $cells}]]
}
close $summary

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v
