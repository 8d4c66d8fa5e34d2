source flow/setup.tcl

set power $::env(POWER_NET)
set ground $::env(GROUND_NET)
add_global_connection -net $power -pin_pattern "^${power}$" -power
add_global_connection -net $ground -pin_pattern "^${ground}$" -ground
global_connect
set_voltage_domain -name Core -power $power -ground $ground

define_pdn_grid -name core -voltage_domains Core -pins M9

# rails along the rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch $::env(GRID_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
set m7_straps {}
if {$::env(GRID_M7_STRAPS) ne ""} {
  set m7_straps [list -number_of_straps $::env(GRID_M7_STRAPS)]
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $::env(GRID_M7_PITCH) -offset 2.0 {*}$m7_straps

# M8 and M9 mesh
# M8 and M9 have 0.4 ohm a square and straps at most 2 um wide, so one strap a rail
# at the bump pitch dropped 15% (VDD) and 31% (VSS). Each rail gets a strap every
# MESH_PITCH instead, with the 1 um spacing that straps this wide need.
set pitch $::env(MESH_PITCH)
set width $::env(MESH_WIDTH)
foreach layer {M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$pitch / 2.0 - $width}] \
    -pitch $pitch -offset $::env(MESH_OFFSET)
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# default via arrays here break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro rails on M4
# A macro takes its current through the M5 straps over it, which at 0.12 um every
# 5.4 um left the tag macros 36 mV down, so they are as wide as M5 allows and twice
# as dense.
set halo $::env(MACRO_HALO)
define_pdn_grid -name macros -macro -cells $::env(MACROS) -voltage_domains Core \
  -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid macros -layer M5 -width 0.408 -spacing 0.936 -pitch 2.688 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
