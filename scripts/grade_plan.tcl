proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "grade_plan: setting $name is missing"
    exit 1
  }
  return $::env($name)
}

set corner [setting CORNERS]
set platform [setting PLATFORM_DIR]
set macros [setting MACROS]
set spef [setting PLAN_SPEF]
set report_file [setting PLAN_REPORT]
foreach name {PLAN_DEF PLAN_SPEF PLAN_SDC} {
  if {![file readable [setting $name]]} {
    puts "grade_plan: $name [setting $name] is missing"
    exit 1
  }
}

# libraries of the one corner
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

# layout, extracted wires and the built tree
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt [setting CELL_VT] {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def [setting PLAN_DEF]
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_sdc [setting PLAN_SDC]
set_propagated_clock [all_clocks]

# Groups follow the plan's list. A path falls in the first group whose start and end
# patterns it matches, with * matching dots and brackets too.
set groups {
  {tag_ecc_to_m      {u_core.u_tag_array.*/rd_out*}  {u_core.u_pipeline.m_*}}
  {way_select_to_m   {u_core.u_data_array.*/rd_out*} {u_core.u_pipeline.m_*}}
  {macro_to_other    {u_core.u_*_array.*/rd_out*}    {*}}
  {index_add_to_ram  {u_core.u_pipeline.a_*}         {u_core.u_*_array.*/addr_in* u_core.u_*_array.*/ce_in* u_core.u_*_array.*/we_in*}}
  {write_to_ram      {*}                             {u_core.u_*_array.*/wd_in* u_core.u_*_array.*/we_in*}}
  {core_handshake    {core_req_valid core_resp_ready} {*}}
  {port_in           {core_* l2_* apb_*}             {*}}
  {port_out          {*}                             {core_* l2_* apb_*}}
  {replay_queue      {*}                             {u_core.u_replay_queue.*}}
  {sequencer         {*}                             {u_core.u_sequencer.*}}
  {miss_queue        {*}                             {u_core.u_miss_queue.*}}
  {line_state        {*}                             {u_core.u_line_state.*}}
  {request_port      {*}                             {u_core.u_request_port.*}}
  {l2_port           {*}                             {u_core.u_l2_port.*}}
  {bist_compare      {*}                             {u_core.u_bist.*}}
  {pipeline          {*}                             {u_core.u_pipeline.*}}
  {other             {*}                             {*}}
}

proc group_of {start end} {
  foreach group $::groups {
    lassign $group name starts ends
    set hit_start 0
    foreach pattern $starts {
      if {[string match $pattern $start]} { set hit_start 1 }
    }
    set hit_end 0
    foreach pattern $ends {
      if {[string match $pattern $end]} { set hit_end 1 }
    }
    if {$hit_start && $hit_end} {
      return $name
    }
  }
  return other
}

proc pin_name {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name [sta::pin_port $pin]]
  }
  return [get_full_name $pin]
}

proc start_of {end} {
  return [pin_name [[$end path] pin]]
}

set report [open $report_file w]
puts $report "corner $corner, period from [setting PLAN_SDC]"

# failing setup endpoints by group, one path an endpoint
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
foreach group $groups {
  set count([lindex $group 0]) 0
}
foreach end $ends {
  set path [$end path]
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set name [group_of $start $finish]
  incr count($name)
  set slack [expr {[get_property $end slack]}]
  if {![info exists worst($name)] || $slack < $worst($name)} {
    set worst($name) $slack
    set worst_path($name) "$start -> $finish"
  }
}
puts $report ""
puts $report "failing setup endpoints by group: [llength $ends]"
foreach group $groups {
  set name [lindex $group 0]
  if {$count($name) == 0} {
    puts $report [format "  %-18s %6d" $name 0]
  } else {
    puts $report [format "  %-18s %6d  worst %7.1f ps  %s" $name $count($name) $worst($name) $worst_path($name)]
  }
}

# handshake inputs, with the clock-gate enables among their endpoints
puts $report ""
puts $report "handshake inputs"
foreach port {core_req_valid core_resp_ready} {
  set ends [find_timing_paths -path_delay max -from [get_ports $port] -group_path_count 100000 -endpoint_path_count 1]
  set gates 0
  set worst_gate ""
  set worst_any ""
  foreach end $ends {
    set finish [get_full_name [get_property $end endpoint]]
    set slack [expr {[get_property $end slack]}]
    if {$worst_any eq "" || $slack < [lindex $worst_any 0]} {
      set worst_any [list $slack $finish]
    }
    if {[string match *u_icg* $finish]} {
      incr gates
      if {$worst_gate eq "" || $slack < [lindex $worst_gate 0]} {
        set worst_gate [list $slack $finish]
      }
    }
  }
  puts $report [format "  %-16s %5d endpoints, worst %7.1f ps at %s" $port [llength $ends] {*}$worst_any]
  if {$worst_gate ne ""} {
    puts $report [format "  %-16s %5d clock-gate enables, worst %7.1f ps at %s" "" $gates {*}$worst_gate]
  }
}

# each macro's read path beside the worst write and address paths into it
puts $report ""
puts $report "macros: read, write and address setup slack (ps)"
puts $report [format "  %-44s %8s %8s %8s %8s %8s" macro read write address "r+w" "r+w+a"]
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] ni $macros} {
    continue
  }
  set name [get_full_name $inst]
  set read [find_timing_paths -path_delay max -through [get_pins $name/rd_out*] -group_path_count 1]
  set write [find_timing_paths -path_delay max -to [get_pins "$name/wd_in* $name/we_in*"] -group_path_count 1]
  set address [find_timing_paths -path_delay max -to [get_pins "$name/addr_in* $name/ce_in*"] -group_path_count 1]
  set figures {}
  foreach end [list $read $write $address] {
    lappend figures [expr {[get_property [lindex $end 0] slack]}]
  }
  lassign $figures read_slack write_slack address_slack
  puts $report [format "  %-44s %8.1f %8.1f %8.1f %8.1f %8.1f" $name $read_slack $write_slack $address_slack \
    [expr {$read_slack + $write_slack}] [expr {$read_slack + $write_slack + $address_slack}]]
}
close $report
puts "grade_plan: wrote $report_file"
