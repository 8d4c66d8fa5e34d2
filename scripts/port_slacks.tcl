source flow/setup.tcl

read_spef $::env(FLOW_SPEF)

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]

# Clock ports are left out, because their slack is that of the paths inside the
# block, which a timing model does not hold.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set skipped [concat $clock_ports $::env(POWER_NET) $::env(GROUND_NET)]

set out [open $::env(FLOW_OUTPUT) w]
puts $out "view $::env(VIEW_NAME)"
foreach {check property} {setup slack_max hold slack_min} {
  puts $out "section $check"
  set lines {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $skipped} continue
    set slack [get_property $port $property]
    if {$slack ne "INF"} {
      set slack [format %.3f $slack]
    }
    lappend lines "$name $slack"
  }
  puts $out [join [lsort $lines] \n]
}
puts $out "end"
close $out
