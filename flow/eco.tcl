source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set start [clock seconds]

# extracted parasitics of the routed database, from flow/extract.tcl
set ::clock_tree_built 1
load_stage $build_dir/6_final.odb
skip_port_paths
read_spef -corner slow $build_dir/6_final.spef
read_spef -corner fast $build_dir/6_final.spef

# repair on the routed database
# Fill comes out so that new and resized cells can be legalized, and only the nets whose pins were touched are
# routed again.
remove_fillers
set before [cell_snapshot]
global_route -start_incremental
repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin 0.0 -skip_pin_swap -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 5 -skip_buffer_removal
detailed_placement
check_placement -verbose

puts "eco: [release_touched_nets $before] nets to route again"
global_route -end_incremental
stage_time repair $start

# routing of the touched nets
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $build_dir/reports/6_eco_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route -output_drc $build_dir/reports/6_eco_drc.rpt -verbose 1
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas -report_file $build_dir/reports/6_eco_antennas.rpt
write_db $build_dir/6_eco.odb
stage_time route $start

