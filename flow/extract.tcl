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
set nominal [file rootname $database].spef
write_spef $nominal

# RC corners
# The extraction rules are nominal. The slow corner is timed with 12% more capacitance and the fast one with 12%
# less, as sign-off times them, through the SPEF's capacitance unit.
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $nominal > [file rootname $database]_$corner.spef
  if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" [file rootname $database]_$corner.spef}]} {
    error "extract: no capacitance unit to scale in $nominal"
  }
  read_spef -corner $corner [file rootname $database]_$corner.spef
}

foreach corner {slow fast} {
  puts [format "timing %s func %s (extracted): setup %.3f ns, tns %.1f ns, hold %.3f ns, hold tns %.1f ns" \
    $stage $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 10 > $build_dir/reports/${stage}_extracted.rpt
report_checks -path_delay min -group_path_count 10 -corner fast >> $build_dir/reports/${stage}_extracted.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/reports/${stage}_extracted.rpt
stage_time extraction $start
