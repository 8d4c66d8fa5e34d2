source flow/setup.tcl

set output $::env(FLOW_OUTPUT)

# parasitics of the route stage, or estimates where the database is not yet routed
if {$::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
} else {
  estimate_parasitics -placement
}

# clocks through the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]

switch $::env(VIEW) {
  liberty {
    # With several corners loaded the fast model takes the slow clock to output.
    if {[llength $corners] != 1} {
      error "views: a timing model needs a session with one corner, not $corners"
    }
    write_timing_model -corner $corners -library_name $::env(VIEW_LIBRARY) $output.lib
  }
  abstract {
    # The straps of the supply layers become pin shapes of their net, so the top can
    # join the mesh on either layer.
    set block [ord::get_db_block]
    set supply_layers $::env(ABSTRACT_SUPPLY_LAYERS)
    foreach name [list $::env(POWER_NET) $::env(GROUND_NET)] {
      set net [$block findNet $name]
      set bterm [$block findBTerm $name]
      set shapes {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
          set layer [$box getTechLayer]
          if {[$layer getName] ni $supply_layers} continue
          set shape [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {$shape in $shapes} continue
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $layer {*}[lrange $shape 1 end]
          $bpin setPlacementStatus FIRM
          lappend shapes $shape
        }
      }
      puts "views: $name has [llength $shapes] pin shapes on $supply_layers"
    }

    write_abstract_lef -bloat_occupied_layers $output.lef

    # The writer covers every occupied layer with one obstruction over the die, which
    # would hide the supply pins, so those layers are left to the pins alone.
    set file [open $output.lef]
    set lines [split [read -nonewline $file] \n]
    close $file
    set kept {}
    set obstructions 0
    set skip 0
    foreach line $lines {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set obstructions 1
      } elseif {$obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set skip [expr {$layer in $supply_layers}]
      } elseif {$obstructions && [regexp {^\s*END\s*$} $line]} {
        set obstructions 0
        set skip 0
      }
      if {!$skip} {
        lappend kept $line
      }
    }
    set file [open $output.lef w]
    puts $file [join $kept \n]
    close $file
  }
  constraints {
    # The writer names the slow library in every set_driving_cell, which a session
    # with the fast corner alone lacks, so the cell is left to each corner's library.
    write_sdc -digits 3 $output.sdc
    set file [open $output.sdc]
    set text [read $file]
    close $file
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    set file [open $output.sdc w]
    puts -nonewline $file $text
    close $file
  }
  netlist {
    write_verilog -include_pwr_gnd $output.v
  }
  default {
    error "views: no view named $::env(VIEW)"
  }
}
