# Every spare keeps its master, and every spare but the flops before the restitch is
# dont_touch. The flow stops on a spare that a repair has changed.
proc spare_guard {flops_free} {
  set masters {}
  foreach entry $::env(SPARE_GROUP) {
    lassign [split $entry :] role master
    dict set masters $role $master
  }
  set count 0
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match "$::env(SPARE_PREFIX)*" $name]} {
      continue
    }
    incr count
    set role [lindex [split $name _] end]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $role] || $master ne [dict get $masters $role]} {
      lappend changed "$name is $master"
    } elseif {![$inst isDoNotTouch] && !($flops_free && [$inst findITerm SI] ne "NULL")} {
      lappend changed "$name is not dont_touch"
    }
  }
  if {[llength $changed] > 0} {
    error "spares: [llength $changed] spare cells changed, first [lindex $changed 0]"
  }
  puts "spares: $count spare cells kept"
}
