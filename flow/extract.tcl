source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set start [clock seconds]

# extraction in a session of its own, because it drops the router's patches from the database in memory
set database $::env(EXTRACT_DB)
set stage [file rootname [file tail $database]]
set ::clock_tree_built 1
load_stage $database
skip_port_paths
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file rootname $database].spef
read_spef -corner slow [file rootname $database].spef
read_spef -corner fast [file rootname $database].spef

foreach corner {slow fast} {
  puts [format "timing %s func %s (extracted): setup %.3f ns, tns %.1f ns, hold %.3f ns, hold tns %.1f ns" \
    $stage $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 10 > $build_dir/reports/${stage}_extracted.rpt
report_checks -path_delay min -group_path_count 10 -corner fast >> $build_dir/reports/${stage}_extracted.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/reports/${stage}_extracted.rpt
stage_time extraction $start
