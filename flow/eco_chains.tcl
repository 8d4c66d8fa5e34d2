source flow/setup.tcl
source flow/scan.tcl

# chains of the ECO's layout, traced from each scan input, in the format of the stitch
set report [open $::env(REPORT_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %8s %8s  %s" chain flops latches domains]
set total 0
set counts {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [past_buffers [port_net $::env(SCAN_IN)\[$chain\]]]
  set length 0
  set latches 0
  set domains {}
  while {1} {
    set next [chain_successor $net]
    if {$next eq ""} {
      break
    }
    lassign $next kind inst
    if {$kind eq "latch"} {
      incr latches
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set domain [clock_root [$inst findITerm CLK]]
    if {[lindex $domains end] ne $domain} {
      lappend domains $domain
    }
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {![reaches_port $net [[ord::get_db_block] findBTerm "$::env(SCAN_OUT)\[$chain\]"]]} {
    error "eco: chain $chain does not end on its scan output"
  }
  puts $report [format "%-6d %8d %8d  %s" $chain $length $latches $domains]
  lappend counts $length
  incr total $length
}
puts $report "flops $total, shortest [tcl::mathfunc::min {*}$counts], longest [tcl::mathfunc::max {*}$counts]"
close $report
puts "eco: $total flops in $::env(SCAN_CHAINS) chains of [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts]"
