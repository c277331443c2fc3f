# Second repair of the routed database: weak buffers on the paths that still fail (setup and recovery, slow corner)
# are sized up under the extracted parasitics of 6_eco, read as sign-off reads them. The first repair (eco.tcl)
# times the nets that it changes with wire-load models (EST-0027), so it cannot see these paths; this stage changes
# no net, and its timing equals the extracted one until a cell is resized.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set start [clock seconds]
set ::clock_tree_built 1
load_stage $build_dir/6_eco.odb
skip_port_paths
read_spef -corner slow $build_dir/6_eco_slow.spef
read_spef -corner fast $build_dir/6_eco_fast.spef

# fill comes out so that resized cells can be legalized, and only the nets on them are routed again
remove_fillers
set before [cell_snapshot]
global_route -start_incremental

# Each buf_1 or buf_2 on a failing max path (setup and recovery) is tried at buf_4 and then buf_8, and kept at the
# size that most lowers the total negative slack without making the worst slack worse; else it is put back.
proc upsize_weak_buffers {} {
  set kept 0
  set tried 0
  set lib_cells [dict create]
  foreach name {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
    dict set lib_cells $name [lindex [get_lib_cells */$name] 0]
  }
  for {set round 1} {$round <= 4} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]
    set changed 0
    set names {}
    set seen [dict create]
    foreach end $ends {
      foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port] || [sta::pin_direction $pin] != "output"} {
          continue
        }
        set inst [$pin instance]
        set ref [get_property $inst ref_name]
        if {$ref != "sg13g2_buf_1" && $ref != "sg13g2_buf_2"} {
          continue
        }
        set name [get_full_name $inst]
        if {![dict exists $seen $name]} {
          dict set seen $name 1
          lappend names $name
        }
      }
    }
    # path objects are not used once a cell changes
    unset ends
    foreach name $names {
      set inst [get_cells $name]
      set ref [get_property $inst ref_name]
      set base_tns [sta::total_negative_slack_cmd max]
      set base_wns [sta::worst_slack_cmd max]
      set best $ref
      set best_tns $base_tns
      foreach size {sg13g2_buf_4 sg13g2_buf_8} {
        incr tried
        replace_cell $inst [dict get $lib_cells $size]
        set tns [sta::total_negative_slack_cmd max]
        set wns [sta::worst_slack_cmd max]
        if {$tns > $best_tns + 1e-12 && $wns >= $base_wns - 1e-12} {
          set best $size
          set best_tns $tns
        }
      }
      replace_cell $inst [dict get $lib_cells $best]
      if {$best != $ref} {
        incr kept
        incr changed
      }
    }
    puts [format "upsize round %d: %d weak buffers on failing paths, %d upsized, wns %.3f tns %.3f" $round [llength $names] $changed \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    if {$changed == 0} {
      break
    }
  }
  puts "eco: $kept of $tried buffer sizes kept"
}
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
upsize_weak_buffers
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
# only the resized cells move in legalization: the others are locked around it
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] == "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 2] == [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: [release_touched_nets $before] nets to route again"
global_route -end_incremental
stage_time repair $start

# routing of the touched nets
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $build_dir/reports/6_eco2_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  detailed_route -output_drc $build_dir/reports/6_eco2_drc.rpt -verbose 1
}
# the fill of the first route is still in place when no antenna round ran
remove_fillers
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas -report_file $build_dir/reports/6_eco2_antennas.rpt
write_db $build_dir/6_eco2.odb
stage_time route $start

