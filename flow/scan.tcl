proc scan_twin {master} {
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    return [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# the flop masters have no scan pins, so each flop is rebuilt on its twin
proc scan_swap {} {
  set block [ord::get_db_block]
  set enable [port_net $::env(SCAN_ENABLE)]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    incr count
  }
  puts "scan: $count flops swapped to scan twins"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock port that reaches a clock pin, through buffers, inverters and gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$inst findITerm A]
    }
    if {$clock_pin eq "NULL"} {
      break
    }
    set net [$clock_pin getNet]
  }
  error "scan: no clock port reaches [[$iterm getInst] getName]"
}

# data source of a pin through buffers: a port name or a register
proc data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [list port [$port getName]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return [list register $inst]
    }
    if {![string match {BUF*} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return {logic {}}
}

proc scan_stitch {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set chains $::env(SCAN_CHAINS)

  # scan flops with place and clock domain
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    set domain [clock_root [$inst findITerm CLK]]
    set domains($inst) $domain
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set total [llength $flops]
  if {$total < $chains} {
    error "scan: $total scan flops for $chains chains"
  }
  set domain_order $::env(SCAN_DOMAIN_ORDER)
  foreach inst [array names domains] {
    if {[lsearch -exact $domain_order $domains($inst)] < 0} {
      error "scan: clock $domains($inst) is not in the chain order $domain_order"
    }
  }

  # first stages of synchronizers may not end a chain
  foreach item $flops {
    set inst [lindex $item 0]
    lassign [data_source [$inst findITerm D]] kind source
    set first($inst) [expr {
      ($kind eq "port" && [lsearch -exact $::env(ASYNC_INPUTS) $source] >= 0) ||
      ($kind eq "register" && [info exists domains($source)] && $domains($source) ne $domains($inst))
    }]
  }

  # slices west to east, each a serpentine of horizontal bands
  set flops [lsort -real -index 1 $flops]
  set band $::env(SCAN_BAND)
  for {set chain 0} {$chain < $chains} {incr chain} {
    set begin [expr {$chain * $total / $chains}]
    set end [expr {($chain + 1) * $total / $chains - 1}]
    set slice {}
    foreach item [lrange $flops $begin $end] {
      lassign $item inst x y
      set row [expr {int($y / $band)}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend slice [list $inst $row $key]
    }
    set slice [lsort -real -index 2 $slice]
    set slice [lsort -integer -decreasing -index 1 $slice]

    set members {}
    foreach domain $domain_order {
      set segment {}
      foreach item $slice {
        set inst [lindex $item 0]
        if {$domains($inst) eq $domain} {
          lappend segment $inst
        }
      }
      if {[llength $segment] == 0} continue
      if {$first([lindex $segment end])} {
        set index [lsearch -exact -not [lmap inst $segment {set first($inst)}] 1]
        if {$index < 0} {
          error "scan: chain $chain has only synchronizer first stages in $domain"
        }
        set segment [concat [lreplace $segment $index $index] [list [lindex $segment $index]]]
      }
      lappend members $segment
    }
    set segments($chain) $members
  }

  # connect, with a lockup latch at each change of clock
  set lockup [$db findMaster $::env(LOCKUP_CELL)]
  set power [$block findNet $::env(POWER_NET)]
  set ground [$block findNet $::env(GROUND_NET)]
  set report [open $::env(REPORT_DIR)/scan_chains.rpt w]
  puts $report [format "%-6s %8s %8s  %s" chain flops latches domains]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [port_net "$::env(SCAN_IN)\[$chain\]"]
    set length 0
    set latches 0
    set names {}
    foreach segment $segments($chain) {
      if {$length > 0} {
        set last [lindex $previous end]
        set latch [odb::dbInst_create $block $lockup "scan_lockup_${chain}_$latches"]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
        [$latch findITerm VDD] connect $power
        [$latch findITerm VSS] connect $ground
        $latch setLocation {*}[$last getLocation]
        $latch setPlacementStatus PLACED
        set net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
        [$latch findITerm Q] connect $net
        incr latches
      }
      foreach inst $segment {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_chain_[$inst getId]"]
          $output connect $net
        }
        incr length
      }
      lappend names $domains([lindex $segment 0])
      set previous $segment
    }

    # the scan output is tied low until now
    set port [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      foreach iterm [$tie_net getITerms] {
        set tie [$iterm getInst]
        if {[$iterm isOutputSignal] && [llength [$tie_net getITerms]] == 1} {
          odb::dbInst_destroy $tie
        }
      }
      if {[llength [$tie_net getITerms]] == 0} {
        odb::dbNet_destroy $tie_net
      }
    }
    $port connect $net
    set lengths($chain) $length
    puts $report [format "%-6d %8d %8d  %s" $chain $length $latches $names]
  }

  set counts [lmap {chain length} [array get lengths] {set length}]
  set longest [tcl::mathfunc::max {*}$counts]
  set shortest [tcl::mathfunc::min {*}$counts]
  puts $report "flops $total, shortest $shortest, longest $longest"
  close $report
  puts "scan: $total flops in $chains chains of $shortest to $longest"
}
