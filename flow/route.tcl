source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set start [clock seconds]
set congestion_report $build_dir/reports/5_grt_congestion.rpt

# clock pins
# A clock wire that the tree or a tap search laid across a macro, or far from a leaf, is routed around the macro:
# in the seventh run clknet_3_6_1 took 1,965 um of wire for two sinks 300 um away, and five register clock pins
# read 168 to 353 ps at typical at sign-off, against 150. The placement estimate reads such pins at half that or
# less; the global-route estimate of that run's 5_grt, read back, gives the same five first, at 0.17 to 0.31 ns
# at the slow corner, and the next pin at 0.11 ns. Each register clock pin over 0.10 ns gets a sg13g2_buf_4 at the
# centre of its net's slow pins, which the long wire then drives in their stead; a cell's pins on the net stay
# together (a macro's BIST clock stays with its clock, R8). Registers that launch an output keep their clock, as
# the port timing is built on their leaves. The new nets are routed incrementally, and the figure printed after
# it is the incremental route's, which can read a buffered pin slower than a route from the start does (0.189 ns
# against 0.066 ns on one group in a trial).
proc buffer_slow_clock_pins { round } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_registers {}
  foreach port [all_outputs] {
    set register [lindex [lindex [launch_path [get_full_name $port]] 2] 0]
    if {$register != ""} {
      dict set port_registers [$register getName] 1
    }
  }
  set slow_cells {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= 0.10} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[dict exists $port_registers [$inst getName]] || [$iterm getNet] == "NULL"} {
      continue
    }
    dict set slow_cells [[$iterm getNet] getName] [$inst getName] 1
  }
  if {[dict size $slow_cells] == 0} {
    puts "clock pins round $round: none over 0.10 ns"
    return 0
  }
  global_route -start_incremental
  set count 0
  dict for {net_name cells} $slow_cells {
    set net [$block findNet $net_name]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach name [dict keys $cells] {
      set inst [$block findInst $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] == $net && [$iterm isInputSignal]} {
          lappend pins [sta::find_pin $name/[[$iterm getMTerm] getName]]
        }
      }
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [$box yMin]
    }
    set cell_count [dict size $cells]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
      -location [list [expr {double($sum_x) / $cell_count / $dbu}] [expr {double($sum_y) / $cell_count / $dbu}]] \
      -buffer_name clock_pin_buffer_${round}_$count -net_name clock_pin_net_${round}_$count
    puts "clock pins round $round: [llength $pins] pins of $cell_count cells on $net_name moved behind a buffer"
    incr count
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  puts [format "clock pins round %d: %d buffers, worst register clock pin slew at the slow corner %.3f ns" \
    $round $count $worst]
  return $count
}


# detailed route can restart from the global route, and the antenna repair from the detailed route
set route_from [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : ""}]
if {$route_from == "5_route"} {
  load_stage $build_dir/5_route.odb
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  skip_port_paths
} elseif {$route_from == "5_grt"} {
  load_stage $build_dir/5_grt.odb
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  skip_port_paths
} else {
  load_stage $build_dir/4_cts.odb
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  skip_port_paths
  set block [ord::get_db_block]

  # tracks
  # floorplan.tcl already puts Metal1 to Metal5 on the cells' grid (0.48 um in x, 0.42 um in y)
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] == "NULL"} {
      utl::error FLW 40 "no tracks on $layer"
    }
  }

  # global route
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  pin_access
  file delete $congestion_report
  global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $congestion_report
  stage_time global_route $start

  estimate_parasitics -global_routing
  foreach corner {slow fast} {
    puts [format "timing 5_grt func %s before repair: setup %.3f ns, tns %.1f ns, hold %.3f ns" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }

  # repair with global-route parasitics
  # The demodulator's product sums run up to 400 um from their sample registers, and global-route parasitics read
  # such paths up to 1.7 ns worse than the placement estimate after the tree. They are repaired here, each step
  # legalized and its moved nets routed again, before the detailed route fixes the wires.
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing

  buffer_slow_clock_pins 0

  global_route -start_incremental
  repair_timing -setup -setup_margin 0.05 -repair_tns 50 -skip_gate_cloning
  repair_hold -hold_margin 0.03 -max_buffer_percent 5
  detailed_placement
  global_route -end_incremental -allow_congestion
  stage_time global_route_repair $start

  # The incremental routes leave overflow around the new buffers (GRT-0115) and write no congestion report, so
  # the design is routed globally once more from the start.
  file delete $congestion_report
  global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $congestion_report
  estimate_parasitics -global_routing
  # The route from the start takes other ways than the incremental ones and can lay new long clock wires, so the
  # clock pins are checked once more on it, and after any buffer the design is routed from the start again.
  if {[buffer_slow_clock_pins 1] > 0} {
    file delete $congestion_report
    global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $congestion_report
    estimate_parasitics -global_routing
    set worst 0.0
    foreach pin [all_registers -clock_pins] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    puts [format "clock pins: worst register clock pin slew at the slow corner %.3f ns after the last route" $worst]
  }
  stage_time global_route_final $start
  foreach corner {slow fast} {
    puts [format "timing 5_grt func %s: setup %.3f ns, tns %.1f ns, hold %.3f ns" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build_dir/reports/5_grt_func.rpt
  report_checks -path_delay min -group_path_count 10 -corner fast >> $build_dir/reports/5_grt_func.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/reports/5_grt_func.rpt
  report_tree 5_grt slow
  report_tree 5_grt fast

  # antennas
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  check_placement -verbose
  global_connect
  check_antennas -report_file $build_dir/reports/5_grt_antennas.rpt
  write_db $build_dir/5_grt.odb
  stage_time antennas $start
}

if {$route_from != "5_route"} {
  # go on only without overflow and with setup nearly met
  # global_route writes the congestion report only where overflow is left
  set overflow 0
  if {[file exists $congestion_report]} {
    set report [open $congestion_report]
    set overflow [regexp -all {violation type} [read $report]]
    close $report
  }
  # global-route parasitics read setup about 0.6 ns worse than the tree's estimate and than extraction after
  # detailed routing, so the gate allows for that and leaves the rest to the routed repair
  # A database read back has no global route in memory to estimate from, so the figure of the global-route
  # session is taken from its file.
  set route_wns_limit -1.2
  if {$route_from == "5_grt"} {
    set wns_file [open $build_dir/5_grt.wns]
    set wns [string trim [read $wns_file]]
    close $wns_file
  } else {
    set wns [worst_slack -max -corner slow]
    set wns_file [open $build_dir/5_grt.wns w]
    puts $wns_file $wns
    close $wns_file
  }
  puts [format "route gate: %d congestion markers, setup %.3f ns against %.3f ns" $overflow $wns $route_wns_limit]
  if {$overflow > 0 || $wns < $route_wns_limit} {
    utl::warn FLW 41 "detailed route not started"
    exit
  }
  if {[info exists ::env(STOP_AFTER_GRT)] && $::env(STOP_AFTER_GRT)} {
    exit
  }

  # fill, no decaps
  # decap cells break Metal1 spacing (M1.b) in this kit, and fill placed now routes clean
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose

  # detailed route
  detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1
  write_db $build_dir/5_route.odb
  stage_time detailed_route $start
}

# antennas after routing
# the diodes need free sites, so fill comes out for the repair and goes back after the last route
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -verbose 1
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_antennas -report_file $build_dir/reports/6_final_antennas.rpt
global_connect

# final
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "timing 6_final func %s: setup %.3f ns, tns %.1f ns, hold %.3f ns" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_design_area
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
stage_time route $start
