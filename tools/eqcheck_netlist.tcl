lassign $argv source target top
set dropped {}
set swapped {}
set options [lrange $argv 3 end]
while {[llength $options]} {
  set options [lassign $options option]
  switch -- $option {
    -drop { set options [lassign $options port]; lappend dropped $port }
    -swap { set options [lassign $options first second]; lappend swapped $first $second }
    default {
      puts stderr "eqcheck_netlist: unknown option $option"
      exit 1
    }
  }
}

set channel [open $source]
set text [read $channel]
close $channel

if {![regexp -indices "module\\s+${top}\\s*\\(" $text header]} {
  puts stderr "eqcheck_netlist: no module $top in $source"
  exit 1
}
set open_at [lindex $header 1]
set close_at [string first ")" $text $open_at]
set module_end [string first "endmodule" $text $close_at]
set names [lmap name [split [string range $text [expr {$open_at + 1}] [expr {$close_at - 1}]] ","] { string trim $name }]
set body [string range $text [expr {$close_at + 1}] [expr {$module_end - 1}]]

# a dropped port stays as a plain wire
foreach port $dropped {
  if {$port ni $names} {
    puts stderr "eqcheck_netlist: $top has no port $port"
    exit 1
  }
  set names [lsearch -all -inline -exact -not $names $port]
  if {![regsub "(\\n\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;" $body "\\1wire\\2 $port;" body]} {
    puts stderr "eqcheck_netlist: no output declaration of $port"
    exit 1
  }
}

# a planted fault, two nets trading places
foreach {first second} $swapped {
  if {[string first $first $body] < 0 || [string first $second $body] < 0} {
    puts stderr "eqcheck_netlist: $first or $second is not used in $top"
    exit 1
  }
  set body [string map [list $first "\0swap\0" $second $first] $body]
  set body [string map [list "\0swap\0" $second] $body]
}

set channel [open $target w]
puts -nonewline $channel [string range $text 0 $open_at]
puts -nonewline $channel [join $names ",\n    "]
puts -nonewline $channel ")"
puts -nonewline $channel $body
puts -nonewline $channel [string range $text $module_end end]
close $channel
