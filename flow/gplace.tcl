source flow/setup.tcl
source flow/scan.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

source flow/fence.tcl

# partial blockages: x1 y1 x2 y2 (um) and the share of the area that cells may take
foreach {x1 y1 x2 y2 density} $::env(PLACE_BLOCKAGES) {
  create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $density
}

# spare cells, placed and fixed before the logic
if {$::env(SPARE_GROUP) ne ""} {
  source flow/spares.tcl
}

# pins follow a first placement of the cells
global_placement -skip_io -density $::env(PLACE_DENSITY)
source flow/pins.tcl
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# the partial blockages serve global placement alone
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

scan_stitch

# every supply pin on its net
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      incr open
    }
  }
}
if {$open > 0} {
  error "gplace: $open supply pins are unconnected"
}

# every endpoint timed
set report $::env(REPORT_DIR)/gplace_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $report
if {[file size $report] > 0} {
  error "gplace: unconstrained endpoints, see $report"
}

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v
