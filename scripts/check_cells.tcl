set failures 0

proc fail {message} {
  puts "check_cells: $message"
  puts "check_cells: FAIL"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "setting $name is missing"
  }
  return $::env($name)
}

proc result {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc microns {value} {
  expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

# next element of a chain from a net, through buffers and inverters
proc chain_next {net lockup scan_out} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach port [$net getBTerms] {
      if {[string match "$scan_out\\\[*" [$port getName]]} {
        lappend found [list port $port]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {$master eq $lockup && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

set def [setting CHECK_DEF]
if {![file readable $def] || [file size $def] == 0} {
  fail "CHECK_DEF $def is missing or empty"
}
set platform [setting PLATFORM_DIR]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt [setting CELL_VT] {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro [setting MACROS] {
  read_lef $platform/lef/$macro.lef
}
read_def $def

set block [ord::get_db_block]
set core [$block getCoreArea]
if {[$core area] <= 0} {
  fail "the layout has no rows"
}

# instances by kind and threshold voltage
set fill [setting FILL_CELLS]
set tap [setting TAP_CELL]
set flavours {}
foreach vt [setting CELL_VT] {
  dict set flavours [string map {VT ""} $vt] $vt
  set count($vt) 0
}
set cells 0
set fills 0
set taps 0
set macros 0
set cell_area 0.0
set macro_area 0.0
set scan_cells 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {$name in $fill || [$master getType] eq "CORE_SPACER"} {
    incr fills
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {$name eq $tap || [$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> suffix] || ![dict exists $flavours $suffix]} {
    lappend unknown $name
    continue
  }
  incr count([dict get $flavours $suffix])
  incr cells
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_cells
  }
}
if {[llength $unknown] > 0} {
  fail "no threshold voltage for [llength $unknown] instances: [lsort -unique $unknown]"
}
if {$cells == 0} {
  fail "$def holds no standard cells"
}
puts "check_cells: $def, $cells standard cells without $fills fill and $taps tap cells, $macros macros"

set limit [setting TARGET_SLVT_SHARE]
foreach vt [setting CELL_VT] {
  puts [format "  %-5s %7d  %5.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / $cells}]]
}
if {![info exists count(SLVT)]} {
  fail "CELL_VT has no SLVT"
}
set share [expr {100.0 * $count(SLVT) / $cells}]
result slvt_share [expr {$share <= $limit}] [format "%.1f%% of %d standard cells, limit %s%%" $share $cells $limit]

# scan chains from each scan input to its scan output, as the floorplan check traces them
set lockup [setting LOCKUP_CELL]
set scan_in [setting SCAN_IN]
set scan_out [setting SCAN_OUT]
set chains [setting TARGET_CHAINS]
set bad {}
set lengths {}
set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "$scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend bad "chain $chain has no input"
    continue
  }
  set net [$port getNet]
  set length 0
  while 1 {
    set next [chain_next $net $lockup $scan_out]
    if {[llength $next] != 1} {
      lappend bad "chain $chain branches or stops after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "$scan_out\[$chain\]"} {
        lappend bad "chain $chain ends at [$object getName]"
      }
      break
    }
    if {$kind eq "latch"} {
      incr latches
      set net [[$object findITerm Q] getNet]
    } else {
      incr length
      set net [[$object findITerm QN] getNet]
    }
    if {$net eq "NULL" || $length > $scan_cells} {
      lappend bad "chain $chain is cut or loops after $length flops"
      break
    }
  }
  lappend lengths $length
}
if {[llength $bad] == 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [setting TARGET_CHAIN_SPREAD]
  if {$longest - $shortest > $spread * $longest} {
    lappend bad [format "lengths %d to %d differ by %.1f%%, over %s%%" $shortest $longest \
      [expr {100.0 * ($longest - $shortest) / $longest}] [expr {100 * $spread}]]
  }
  set total [expr [join $lengths +]]
  if {$total != $scan_cells} {
    lappend bad "$total of $scan_cells scan flops are on the chains"
  }
}
result scan_chains [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 4] ", "] : "$chains chains of $lengths flops, $latches lockup latches"}]

# utilization, for information
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "utilization: %.2f%% of a %.1f x %.1f um core (cells and taps %.0f um2, macros %.0f um2, fill left out)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [microns [$core dx]] [microns [$core dy]] \
  $cell_area $macro_area]

if {$failures > 0} {
  puts "check_cells: FAIL"
  exit 1
}
puts "check_cells: PASS"
