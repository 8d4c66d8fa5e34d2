set_thread_count $::env(THREADS)

lassign $::env(CHECK_VIEW) mode corner
set view ${mode}_$corner
set failures 0
proc fail {item message} {
  global failures
  puts "FAIL $item: $message"
  incr failures
}

# model, and the kit's buffers for the drivers that the constraints name
read_liberty $::env(CHECK_MODEL)
set process [string toupper $::env(CHECK_CORNER)]
foreach vt $::env(CELL_VT) {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
}

# a top with one instance and the block's own port names
set in [open $::env(CHECK_NETLIST)]
set ports {}
set declarations {}
while {[gets $in line] >= 0} {
  if {[regexp {^\s*wire\s} $line]} break
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\S+);} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend ports $name
  }
}
close $in
set wrapper $::env(CHECK_DIR)/chip_$view.v
set out [open $wrapper w]
puts $out "module chip ([join $ports {, }]);"
puts $out [join $declarations \n]
puts $out "  $::env(TOP) u_block ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design chip

# constraints
# The block's own SDC is read at the top, whose ports carry the same names. Lines on
# the block's inner pins, cells and libraries are left out, and the budgets and the
# exceptions that ignore clock latency are held back until the insertion is known.
set in [open $::env(CHECK_SDC)]
set text [string map [list "\\\n" " "] [read $in]]
close $in
set held {}
set inner 0
set derate(early) 1.0
set derate(late) 1.0
foreach line [split $text \n] {
  if {[regexp {^\s*(#|$|current_design\s)} $line]} continue
  if {[regexp {^set_(input|output)_delay\s} $line] || [regexp {^set_max_delay -ignore_clock_latency.*get_ports} $line]} {
    lappend held $line
    continue
  }
  if {[regexp {get_pins|get_cells|get_nets|get_lib_cells} $line]} {
    incr inner
    continue
  }
  if {[regexp {^set_timing_derate -(early|late) ([\d.]+)$} $line -> side factor]} {
    set derate($side) $factor
  }
  if {[catch {eval $line} message]} {
    fail unparsed "constraint not read at the top: [string range $line 0 100] ($message)"
  }
}
puts "view $view: $inner lines on the block's inner objects left out, derates $derate(early) and $derate(late)"

# insertion delay
# The models give each clock pin its nominal earliest and latest insertion as clock
# tree path arcs, which the timer adds only where asked for internal latency. The
# budgets count from a register near the mean, so the early budgets take the earliest
# and the late ones the latest insertion, each derated like the block's cells.
proc latency {clock internal} {
  set command [list report_clock_latency -clock $clock]
  if {$internal} {
    lappend command -include_internal_latency
  }
  with_output_to_variable text $command
  set rise 0
  foreach line [split $text \n] {
    if {[string trim $line] eq "rise -> rise"} {
      set rise 1
    } elseif {$rise && [regexp {^\s*([-\d.]+)\s+([-\d.]+) latency$} $line -> early late]} {
      return [list $early $late]
    }
  }
  error "no rise latency in the report"
}
set range 0.0
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach clock $clocks {
  if {[catch {
    lassign [latency $clock 0] pin_early pin_late
    lassign [latency $clock 1] early late
  } message]} {
    fail section "clock latency of $clock: $message"
    puts "FAIL $view: no insertion delay to count the budgets from"
    exit 1
  }
  set nominal($clock,early) [expr {$early - $pin_early}]
  set nominal($clock,late) [expr {$late - $pin_late}]
  set insertion($clock,early) [expr {$nominal($clock,early) * $derate(early)}]
  set insertion($clock,late) [expr {$nominal($clock,late) * $derate(late)}]
  if {$insertion($clock,late) <= 0} {
    fail section "the model gives $clock no insertion delay"
  }
  set range [expr {max($range, $insertion($clock,late) - $insertion($clock,early))}]
  puts [format "view %s: %s insertion %.1f to %.1f ps after the pin" $view $clock $insertion($clock,early) $insertion($clock,late)]
}

# budgets at the instance's clock pins
# A budget without -max or -min stands for both, and each side is moved on its own.
set bounds {}
foreach line $held {
  if {[regexp {^(set_(input|output)_delay) ([-\d.]+) -clock \[get_clocks \{(\S+)\}\](.*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$} $line \
         -> command kind value clock middle tail]} {
    if {[regexp {\s-(max|min)\s} $line -> side]} {
      set sides [list $side ""]
    } else {
      set sides {max " -max" min " -min"}
    }
    foreach {side flag} $sides {
      if {$kind eq "input"} {
        set moved [expr {$value + $insertion($clock,[expr {$side eq "max" ? "late" : "early"}])}]
      } else {
        set moved [expr {$value - $insertion($clock,[expr {$side eq "max" ? "early" : "late"}])}]
      }
      if {$side eq "max"} {
        foreach port [concat {*}[subst $tail]] {
          set shift([get_full_name $port]) [expr {$moved - $value}]
        }
      }
      set budget "$command $moved -clock \[get_clocks {$clock}\]$flag$middle -reference_pin \[get_pins u_block/$clock\]$tail"
      if {[catch {eval $budget} message]} {
        fail unparsed "constraint not read at the top: [string range $budget 0 100] ($message)"
      }
    }
  } elseif {[regexp {^set_max_delay -ignore_clock_latency\s+(-from|-to)\s+(\[.*\])\s+([-\d.]+)$} $line -> direction objects value]
            && ![regexp {get_(clocks|pins|cells)|\s-[a-z]} $objects]} {
    lappend bounds $direction $objects $value
  } elseif {![regexp {^set_(input|output)_delay .*-clock} $line]} {
    fail unparsed "budget not understood: [string range $line 0 100]"
  } elseif {[catch {eval $line} message]} {
    fail unparsed "constraint not read at the top: [string range $line 0 100] ($message)"
  }
}

# bounds that ignore clock latency
# At the block an input bound runs from the reference register's clock to the capture
# register's data pin, and an output bound from the launch register's clock pin with
# no reference arrival. At the top a setup arc has the capture insertion taken off,
# early derated, and a clock-to-output arc adds the launch insertion, late derated.
# The model does not say which register is behind a port, so an input bound loses the
# latest insertion that a setup arc can hold, and an output bound takes back its
# budget move and gains the earliest that a clock-to-output arc can hold. The top
# then never reads more slack than the block, and an input bound reads less by at
# most the range of its budget move and the spread of capture insertion.
set capture_latest [expr {[tcl::mathfunc::max {*}[lmap clock $clocks {set nominal($clock,late)}]] * $derate(early)}]
set launch_earliest [expr {[tcl::mathfunc::min {*}[lmap clock $clocks {set nominal($clock,early)}]] * $derate(late)}]
set earliest [tcl::mathfunc::min {*}[lmap clock $clocks {set insertion($clock,early)}]]
set adjusted {}
foreach {direction objects value} $bounds {
  foreach port [concat {*}[subst $objects]] {
    set name [get_full_name $port]
    if {$direction eq "-from"} {
      set bound($name) [expr {$value - $capture_latest}]
      set allowance($name) [expr {$range + $capture_latest - $earliest}]
    } elseif {[info exists shift($name)]} {
      set bound($name) [expr {$value + $shift($name) + $launch_earliest}]
      set allowance($name) $range
    } else {
      fail unparsed "$name is bounded with -to but has no output budget to count from"
      continue
    }
    lappend adjusted $name
    set_max_delay -ignore_clock_latency $direction $port $bound($name)
  }
}
if {[llength $adjusted]} {
  puts [format "view %s: capture insertion up to %.1f ps in the setup arcs, launch insertion from %.1f ps in the clock-to-output arcs" \
    $view $capture_latest $launch_earliest]
}

# port slacks at the top
foreach port [get_ports *] {
  set name [get_full_name $port]
  set top($name,setup) [get_property $port slack_max]
  set top($name,hold) [get_property $port slack_min]
}

# the block's report
set in [open $::env(CHECK_REFERENCE)]
set lines [split [read -nonewline $in] \n]
close $in
set section ""
set sections {}
set names {}
set ended 0
set number 0
foreach line $lines {
  incr number
  if {[regexp {^view (\S+) (\S+)$} $line -> reference_mode reference_corner] && $number == 1} {
    if {$reference_mode ne $mode || $reference_corner ne $corner} {
      fail section "the report is for $reference_mode $reference_corner, not $mode $corner"
    }
  } elseif {[regexp {^section (setup|hold)$} $line -> section]} {
    lappend sections $section
  } elseif {$line eq "end"} {
    set ended 1
  } elseif {$section ne "" && !$ended && [regexp {^(\S+) (INF|-?\d+\.\d+)$} $line -> name slack]} {
    set block($name,$section) $slack
    dict set names $name 1
  } else {
    fail unparsed "line $number of $::env(CHECK_REFERENCE): $line"
  }
}
foreach section {setup hold} {
  if {$section ni $sections} {
    fail section "no $section section in $::env(CHECK_REFERENCE)"
  }
}
if {!$ended} {
  fail section "$::env(CHECK_REFERENCE) ends before its last line"
}

# comparison, top less block: above zero the model reads optimistic
set limit $::env(OPTIMISM_LIMIT)
set optimism {0.0 none}
set pessimism {0.0 none}
set bound_optimism {0.0 none}
set bound_pessimism {0.0 none}
set compared 0
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  if {![dict exists $names $name]} {
    fail port "$name is at the top but not in the block's report"
  }
}
foreach name [dict keys $names] {
  foreach section {setup hold} {
    if {![info exists block($name,$section)]} {
      fail port "$name has no $section slack in the block's report"
      continue
    }
    if {![info exists top($name,$section)]} {
      fail port "$name is not a port of the top"
      continue
    }
    set expected $block($name,$section)
    set found $top($name,$section)
    if {$expected eq "INF" && $found eq "INF"} continue
    if {$expected eq "INF" || $found eq "INF"} {
      fail constrained "$name $section is $expected at the block and $found at the top"
      continue
    }
    set difference [expr {$found - $expected}]
    incr compared
    if {$name ni $adjusted} {
      if {$difference > [lindex $optimism 0]} {
        set optimism [list $difference "$name $section"]
      }
      if {-$difference > [lindex $pessimism 0]} {
        set pessimism [list [expr {-$difference}] "$name $section"]
      }
      continue
    }

    # bounds that ignore clock latency, each against its own allowance
    puts [format "view %s: %s %s bounded to %.1f ps, slack %.1f ps at the block and %.1f ps at the top, %+.1f ps within +%.1f / -%.1f ps" \
      $view $name $section $bound($name) $expected $found $difference $limit $allowance($name)]
    if {$difference > [lindex $bound_optimism 0]} {
      set bound_optimism [list $difference "$name $section"]
    }
    if {-$difference > [lindex $bound_pessimism 0]} {
      set bound_pessimism [list [expr {-$difference}] "$name $section"]
    }
    if {$difference > $limit} {
      fail bound [format "%s %s reads %.1f ps more slack at the top, over %.1f ps" $name $section $difference $limit]
    } elseif {-$difference > $allowance($name)} {
      fail bound [format "%s %s reads %.1f ps less slack at the top, over its allowance of %.1f ps" \
        $name $section [expr {-$difference}] $allowance($name)]
    }
  }
}

# verdict
puts [format "view %s: %d slacks compared, worst optimism %.1f ps (%s), worst pessimism %.1f ps (%s)" \
  $view $compared {*}$optimism {*}$pessimism]
if {[llength $adjusted]} {
  puts [format "view %s: %d ports under bounds that ignore clock latency, worst optimism %.1f ps (%s), worst pessimism %.1f ps (%s)" \
    $view [llength $adjusted] {*}$bound_optimism {*}$bound_pessimism]
}
if {$compared == 0} {
  fail section "no slack was compared"
}
if {[lindex $optimism 0] > $limit} {
  fail tolerance [format "%s reads %.1f ps more slack at the top, over %.1f ps" [lindex $optimism 1] [lindex $optimism 0] $limit]
}
if {[lindex $pessimism 0] > $range} {
  fail tolerance [format "%s reads %.1f ps less slack at the top, over the insertion range of %.1f ps" \
    [lindex $pessimism 1] [lindex $pessimism 0] $range]
}
if {$failures} {
  puts "FAIL $view: $failures failures"
  exit 1
}
set verdict [format "PASS %s: optimism %.1f within %.1f ps, pessimism %.1f within %.1f ps" \
  $view [expr {max([lindex $optimism 0], [lindex $bound_optimism 0])}] $limit [lindex $pessimism 0] $range]
if {[llength $adjusted]} {
  append verdict [format ", bounds %.1f ps pessimistic at worst" [lindex $bound_pessimism 0]]
}
puts $verdict
