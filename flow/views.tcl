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
    write_timing_model -corner $corners -library_name $::env(TOP)_$corners $output.lib
  }
  abstract {
    write_abstract_lef -bloat_occupied_layers $output.lef

    # The whole-die obstruction on the supply pin layer would cover the pins that
    # the top's straps land on, so that layer is taken out of the obstructions.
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
        set skip [expr {$layer in $::env(ABSTRACT_OPEN_LAYERS)}]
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
  default {
    error "views: no view named $::env(VIEW)"
  }
}
