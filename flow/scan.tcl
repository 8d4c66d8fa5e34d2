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

# registers that reach a pin through at most depth combinational cells
proc source_registers {iterm depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return $found
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return $found
  }
  set inst [$driver getInst]
  if {[$inst findITerm CLK] ne "NULL"} {
    return [list $inst]
  }
  if {$depth == 0} {
    return $found
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      lappend found {*}[source_registers $input [expr {$depth - 1}]]
    }
  }
  return $found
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

    # Synthesis may put a synchronizer's reset gating in front of its first stage,
    # which the buffer trace above stops at.
    if {!$first($inst) && $kind eq "logic"} {
      foreach register [source_registers [$inst findITerm D] 2] {
        if {[info exists domains($register)] && $domains($register) ne $domains($inst)} {
          set first($inst) 1
        }
      }
    }
  }

  # slices west to east
  set flops [lsort -real -index 1 $flops]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set begin [expr {$chain * $total / $chains}]
    set end [expr {($chain + 1) * $total / $chains - 1}]
    set items($chain) [lrange $flops $begin $end]
  }

  # A slice whose flops of one clock are all synchronizer first stages hands them to
  # a neighbour that has other flops of that clock to end its segment on.
  for {set chain 0} {$chain < $chains} {incr chain} {
    foreach domain $domain_order {
      set stages {}
      set others 0
      foreach item $items($chain) {
        set inst [lindex $item 0]
        if {$domains($inst) ne $domain} continue
        if {$first($inst)} {
          lappend stages $item
        } else {
          incr others
        }
      }
      if {[llength $stages] == 0 || $others > 0} continue
      set taker ""
      foreach neighbour [list [expr {$chain - 1}] [expr {$chain + 1}]] {
        if {$taker ne "" || $neighbour < 0 || $neighbour >= $chains} continue
        foreach item $items($neighbour) {
          set inst [lindex $item 0]
          if {$domains($inst) eq $domain && !$first($inst)} {
            set taker $neighbour
            break
          }
        }
      }
      if {$taker eq ""} {
        error "scan: chain $chain has only synchronizer first stages in $domain, and no neighbour takes them"
      }
      set items($chain) [lmap item $items($chain) { expr {$item in $stages ? [continue] : $item} }]
      lappend items($taker) {*}$stages
      puts "scan: [llength $stages] first stages in $domain move from chain $chain to chain $taker"
    }
  }

  # each slice a serpentine of horizontal bands
  set band $::env(SCAN_BAND)
  for {set chain 0} {$chain < $chains} {incr chain} {
    set slice {}
    foreach item $items($chain) {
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

# net behind a port's input buffers
proc past_buffers {net} {
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

# whether a net reaches a port through repeaters
proc reaches_port {net port {depth 0}} {
  if {[$port getNet] eq $net} {
    return 1
  }
  if {$depth >= 8} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [repeater $inst]} {
      if {[reaches_port [[$inst findITerm Y] getNet] $port [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Repair may have put buffers or pairs of inverters into a scan connection.
proc repeater {inst} {
  expr {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]}
}

# next flop or lockup latch on a scan net, behind any repeaters
proc chain_successor {net {depth 0}} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI"} {
      return [list flop $inst]
    } elseif {$pin eq "D" && $master eq $::env(LOCKUP_CELL)} {
      return [list latch $inst]
    } elseif {[repeater $inst]} {
      lappend buffers $inst
    }
  }
  if {$depth >= 8} {
    return ""
  }
  foreach inst $buffers {
    set next [chain_successor [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    if {$next ne ""} {
      return $next
    }
  }
  return ""
}

# repeaters left driving nothing, apart from dont_touch ones such as spare cells
proc remove_idle_repeaters {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![repeater $inst] || [$inst isDoNotTouch]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# Once the clock tree is built, each domain's run of a chain is reordered so that
# flops on one clock leaf follow each other. A shift path inside a leaf then has no
# skew to cover, and hold repair is needed only where the chain moves to another leaf.
# Leaves keep the order in which the chain first reaches them, and the last flop of
# a run stays last, so lockup latches, scan outputs and lengths are unchanged.
proc scan_restitch {} {
  set block [ord::get_db_block]
  set moves 0
  set transitions_before 0
  set transitions_after 0
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net [past_buffers [port_net "$::env(SCAN_IN)\[$chain\]"]]
    set runs {}
    set run {}
    set heads {}
    set head $net
    while {1} {
      set next [chain_successor $net]
      if {$next eq ""} {
        break
      }
      lassign $next kind inst
      if {$kind eq "latch"} {
        lappend runs $run
        lappend heads $head
        set run {}
        set net [[$inst findITerm Q] getNet]
        set head $net
      } else {
        lappend run $inst
        set net [[$inst findITerm QN] getNet]
      }
    }
    lappend runs $run
    lappend heads $head
    if {![reaches_port $net [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"]]} {
      error "scan: chain $chain does not end on its scan output"
    }

    foreach run $runs head $heads {
      set leaves {}
      set previous ""
      foreach inst [lrange $run 0 end-1] {
        set leaf [[$inst findITerm CLK] getNet]
        if {$leaf ne $previous} {
          incr transitions_before
        }
        set previous $leaf
        dict lappend leaves [$leaf getName] $inst
      }
      set order [concat {*}[dict values $leaves] [list [lindex $run end]]]
      set source $head
      set previous ""
      foreach inst $order old $run {
        if {$inst ne $old} {
          incr moves
        }
        set si [$inst findITerm SI]
        if {[$si getNet] ne $source} {
          $si disconnect
          $si connect $source
        }
        set leaf [[$inst findITerm CLK] getNet]
        if {$leaf ne $previous} {
          incr transitions_after
        }
        set previous $leaf
        set source [[$inst findITerm QN] getNet]
      }
    }
  }
  set removed [remove_idle_repeaters]
  puts "scan: $moves flops moved in their chains, leaf changes along the chains $transitions_before before and $transitions_after after, $removed idle repeaters removed"
}
