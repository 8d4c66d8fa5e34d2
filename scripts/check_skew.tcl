proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "setting $name is missing"
  }
  return $::env($name)
}

proc fail {message} {
  puts "check_skew: $message"
  puts "check_skew: FAIL"
  exit 1
}

proc input_file {name} {
  set path [setting $name]
  if {![file readable $path] || [file size $path] == 0} {
    fail "$name $path is missing or empty"
  }
  return $path
}

proc spread {label values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "  %-34s %5d pins  %7.1f to %7.1f ps  spread %6.1f ps" $label [llength $values] $low $high \
    [expr {$high - $low}]]
  return [expr {$high - $low}]
}

set corner [setting CORNERS]
if {[llength $corner] != 1} {
  fail "one corner a session, not '$corner'"
}
set clock_name [setting SKEW_CLOCK]
set limit [setting TARGET_CLOCK_SKEW]
set def [input_file CHECK_DEF]
set spef [input_file CHECK_SPEF]
set sdc [input_file CHECK_SDC]
set macros [setting MACROS]

# libraries of the one corner
set platform [setting PLATFORM_DIR]
define_corners $corner
foreach vt [setting CELL_VT] {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] kind release
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_[string toupper $corner]_nldm_$release
  }
}
foreach macro $macros {
  read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
}

# layout and extracted wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt [setting CELL_VT] {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $def
read_spef -corner $corner $spef

# A driver may lack parasitics only where it drives nothing, such as an unread
# input port or a cell's unused output.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no annotation summary after reading $spef"
}
set listed 0
set bare {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  incr listed
  if {[string first / $name] < 0} {
    set driver [get_ports -quiet $name]
  } else {
    set driver [get_pins -quiet $name]
  }
  if {$driver eq ""} {
    fail "no driver $name in the layout"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net in {"" NULL}} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  fail "[llength $bare] loaded drivers have no parasitics in $spef: [lrange $bare 0 4]"
}
if {$listed != $unannotated} {
  fail "read $listed of $unannotated unannotated drivers"
}

# constraints of the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[get_clocks -quiet $clock_name] eq ""} {
  fail "$sdc defines no clock $clock_name"
}

# sinks by kind
set flops {}
set rams {}
foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
  if {[get_property [get_property $pin instance] ref_name] in $macros} {
    lappend rams $pin
  } else {
    lappend flops $pin
  }
}
set latches [all_registers -clock $clock_name -clock_pins -level_sensitive]
if {[llength $flops] == 0} {
  fail "no flop is clocked by $clock_name"
}

set placed_rams 0
foreach macro $macros {
  incr placed_rams [llength [get_cells -quiet -filter "ref_name == $macro"]]
}
if {[llength $rams] != $placed_rams} {
  fail "$clock_name clocks [llength $rams] of the $placed_rams macros"
}

# Clock gates are passed through rather than judged. The tree balances the
# flops behind each gate, so the gate's own pin is clocked early by design.
set gates {}
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*"] {
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$pin ne "" && $clock_name in [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
    lappend gates $pin
  }
}

# every leaf of the tree is a judged sink
set sinks [dict create]
foreach pin [concat $flops $rams $latches] {
  dict set sinks [get_full_name $pin] 1
}
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set queue [get_nets -quiet -of_objects [get_property [get_clocks $clock_name] sources]]
set visited [dict create]
set reached 0
set strays {}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $visited [get_full_name $net]]} {
    continue
  }
  dict set visited [get_full_name $net] 1
  foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
    lappend strays [get_full_name $port]
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_property $load instance]
    if {[dict exists $sinks [get_full_name $load]]} {
      incr reached
      continue
    } elseif {[dict exists $registers [get_full_name $cell]]} {
      lappend strays [get_full_name $load]
      continue
    }
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set next [get_nets -quiet -of_objects $output]
      if {$next ne ""} {
        lappend queue $next
      }
    }
  }
}
if {[llength $strays] > 0} {
  fail "$clock_name reaches [llength $strays] pins that are no clock pin of its registers: [lrange $strays 0 4]"
}
if {$reached != [dict size $sinks]} {
  fail "the tree of $clock_name reaches $reached of its [dict size $sinks] sinks"
}

foreach group {flops rams latches gates} {
  foreach side {max min} {
    set arrivals($group,$side) {}
    foreach pin [set $group] {
      set value [get_property $pin arrival_${side}_rise]
      if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "no $side arrival at [get_full_name $pin] ($value)"
      }
      lappend arrivals($group,$side) $value
    }
  }
}
if {[tcl::mathfunc::min {*}$arrivals(flops,min)] <= 0} {
  fail "the flops of $clock_name see no tree latency, so the clock is not propagated"
}

puts "check_skew: $clock_name at $corner, $def, $spef"
foreach {group label} {flops flops rams macros latches latches} {
  if {[llength [set $group]] > 0} {
    spread "$label, late arrival" $arrivals($group,max)
    spread "$label, early arrival" $arrivals($group,min)
  }
}
set late [spread "all sinks, late arrival" [concat $arrivals(flops,max) $arrivals(rams,max) $arrivals(latches,max)]]
set early [spread "all sinks, early arrival" [concat $arrivals(flops,min) $arrivals(rams,min) $arrivals(latches,min)]]
if {[llength $gates] > 0} {
  spread "clock gates, late arrival" $arrivals(gates,max)
}

# The tool's own figure includes clock gates, uncertainty and CRPR, so it is
# printed beside the limit and not held to it.
foreach check {setup hold} {
  sta::redirect_string_begin
  report_clock_skew -$check -clock $clock_name -digits 1
  set text [sta::redirect_string_end]
  if {![regexp -line "^\\s*(-?\[0-9.\]+) $check skew\\s*$" $text -> value]} {
    fail "no $check skew in the report of $clock_name"
  }
  puts [format "  %-34s %6.1f ps" "report_clock_skew, $check" $value]
}

set skew [expr {max($late, $early)}]
puts [format "check_skew: %s skew %.1f ps at %s over %d sinks (flops %d, macros %d, latches %d), limit %s ps" \
  $clock_name $skew $corner [dict size $sinks] [llength $flops] [llength $rams] [llength $latches] $limit]
if {$skew > $limit} {
  puts "check_skew: FAIL"
  exit 1
}
puts "check_skew: PASS"
