set platform $env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

set_thread_count $env(THREADS)

# slow corner, every flavour in the list
foreach vt $env(SYNTH_VT) {
  set tag [string map {VT ""} $vt]
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] kind release
    read_liberty $lib_dir/asap7sc7p5t_${kind}_${vt}_SS_nldm_$release
  }
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef

# macros last, their liberty is in ns
foreach macro $env(MACROS) {
  read_liberty $lib_dir/$macro.lib
  read_lef $platform/lef/$macro.lef
}

# flops must have a scan twin, and clock gates come only from the rtl wrapper
set_dont_use $env(SYNTH_DONT_USE)
set_tie_cells -per_port

# state, replay and queue arrays stay in flops
set_memory_limit $env(SYNTH_MEMORY_BITS)

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]

set options {}
foreach dir $env(RTL_INCLUDES) {
  lappend options -include $dir
}
read_rtl -top $env(TOP) {*}$options {*}$env(RTL_FILES)
# a grade's constraints source those of 1.0 from the folder above
set read_dirs {}
foreach dir [list $env(SDC_HELPER_DIR) {*}$env(SDC_READ_DIRS)] {
  lappend read_dirs -read_dir $dir
}
read_sdc {*}$read_dirs $env(SDC_FUNC)

# inner stages guide the equivalence check
synthesize -effort $env(SYNTH_EFFORT) -stages $env(SYNTH_STAGES)

set reports $env(REPORT_DIR)
report_results > $reports/synth_results.rpt
report_cell_usage -flat > $reports/synth_cells.rpt
report_checks -path_count 20 -format end > $reports/synth_paths.rpt
write_netlist $env(SYNTH_NETLIST)
