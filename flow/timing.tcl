# worst slack and total negative slack at each corner, setup and hold
proc report_corner_slacks {file} {
  set out [open $file w]
  puts $out [format "%-6s %-6s %12s %12s" corner check "worst (ps)" "tns (ps)"]
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    foreach {side check} {max setup min hold} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts $out [format "%-6s %-6s %12.1f %12.1f" $corner $check $worst $total]
    }
  }
  close $out
}

# Spread of the clock arrival over the flops of one clock, late at the slow corner and
# early at the fast one. Macros and clock gates are left out, as sign-off leaves them.
proc report_register_skew {clock file} {
  set late {}
  set early {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[get_property [get_property $pin instance] ref_name] in $::env(MACROS)} {
      continue
    }
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  set out [open $file a]
  foreach {label values} [list "late, slow corner" $late "early, fast corner" $early] {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $out [format "%s flops %d, %s latency %.1f to %.1f ps, skew %.1f ps" $clock [llength $values] $label $low $high [expr {$high - $low}]]
  }
  close $out
}
