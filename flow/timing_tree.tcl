source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set stage [file rootname [file tail $::env(TIMING_DB)]]
set report $build_dir/reports/${stage}_${mode}_$corner.rpt

# one corner a session, so that the forwarded clocks take that corner's latency
read_db $::env(TIMING_DB)
define_corners $corner
set libraries SLOW_LIB_FILES
if {$corner == "fast"} {
  set libraries FAST_LIB_FILES
}
foreach lib $::env($libraries) {
  read_liberty -corner $corner $lib
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

if {[file exists [file rootname $::env(TIMING_DB)]_$corner.spef]} {
  set parasitics extracted
  read_spef [file rootname $::env(TIMING_DB)]_$corner.spef
} elseif {[grt::have_routes]} {
  set parasitics global_routing
  estimate_parasitics -global_routing
} else {
  set parasitics placement
  estimate_parasitics -placement
}

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set wns [expr {min(0.0, [worst_slack -max])}]
puts [format "timing %s %s %s (%s): setup %.3f ns, wns %.3f ns, tns %.1f ns, hold %.3f ns, hold tns %.1f ns" \
  $stage $mode $corner $parasitics [worst_slack -max] $wns [total_negative_slack -max] \
  [worst_slack -min] [total_negative_slack -min]]

# tree and bessel lead
if {$mode == "func"} {
  report_tree $stage $corner
  report_port_registers $stage $corner
  set macros {}
  foreach index {0 1 2 3 4} {
    lappend macros [[ord::get_db_block] findInst u_core.u_bessel_ram_$index.u_macro]
  }
  report_bessel_lead $macros $corner
}
