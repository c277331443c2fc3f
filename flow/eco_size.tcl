# Second repair of the routed database: cells on the paths that still fail (setup and recovery, slow corner) and
# the drivers of nets over their slew or capacitance limits are sized up under the extracted parasitics of
# 6_eco, read as sign-off reads them. The first repair (eco.tcl) times the nets that it changes with wire-load
# models (EST-0027), so it cannot see these misses. Sizing changes no net, so timing equals the extracted one
# until a cell is resized; a driver with no larger size gets a buffer beside it instead.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] eco_hold.tcl]
set start [clock seconds]
# the pass reads ECO_FROM (6_eco by default) with its extraction and writes ECO_TO (6_eco2); the flow runs it
# a second time from 6_eco2 to 6_eco3, since its buffers and resized drivers are timed only at the next extraction
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "6_eco"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "6_eco2"}]
set ::clock_tree_built 1
load_stage $build_dir/$eco_from.odb
skip_port_paths
read_spef -corner slow $build_dir/${eco_from}_slow.spef
read_spef -corner fast $build_dir/${eco_from}_fast.spef

# fill comes out so that resized cells can be legalized, and only the nets on them are routed again
remove_fillers
set before [cell_snapshot]
global_route -start_incremental

# drive strengths of each cell function, weakest first: sg13g2_a21oi_1 and sg13g2_a21oi_2 are one family
proc drive_families { } {
  set families [dict create]
  foreach lib_cell [get_lib_cells -quiet *] {
    set name [get_name $lib_cell]
    if {![regexp {^(sg13g2_.+)_(\d+)$} $name -> family drive] || [dict exists $families $family $name]} {
      continue
    }
    set banned 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set banned 1
      }
    }
    if {!$banned} {
      dict set families $family $name $drive
    }
  }
  set sorted [dict create]
  dict for {family members} $families {
    dict set sorted $family [dict keys [lsort -integer -stride 2 -index 1 $members]]
  }
  return $sorted
}

# Each cell on a failing max path is tried at every stronger drive of its family, and kept at the size that most
# lowers the total negative slack without making the worst setup slack worse, or hold at the fast corner worse
# than it was or than zero; else it is put back. Clock tree cells, pads, macros and the ports' launch buffers,
# which are not to be touched, are left alone.
proc upsize_failing_cells { } {
  set families [drive_families]
  set lib_cells [dict create]
  set kept 0
  set tried 0
  for {set round 1} {$round <= 4} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]
    set names {}
    set seen [dict create]
    foreach end $ends {
      foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port] || [sta::pin_direction $pin] != "output"} {
          continue
        }
        set inst [$pin instance]
        set ref [get_property $inst ref_name]
        set name [get_full_name $inst]
        if {[dict exists $seen $name] || [[sta::sta_to_db_inst $inst] isDoNotTouch]
            || ![regexp {^(sg13g2_.+)_(\d+)$} $ref -> family]
            || ![dict exists $families $family] || [lindex [dict get $families $family] end] == $ref
            || [[sta::sta_to_db_net [get_nets -of_objects $pin]] getSigType] == "CLOCK"} {
          continue
        }
        dict set seen $name 1
        lappend names $name $family
      }
    }
    # path objects are not used once a cell changes
    unset ends
    set changed 0
    foreach {name family} $names {
      set inst [get_cells $name]
      set ref [get_property $inst ref_name]
      set base_tns [sta::total_negative_slack_cmd max]
      set base_wns [sta::worst_slack_cmd max]
      set hold_floor [expr {min([sta::worst_slack_cmd min], 0.0)}]
      set best $ref
      set best_tns $base_tns
      set members [dict get $families $family]
      foreach size [lrange $members [expr {[lsearch $members $ref] + 1}] end] {
        if {![dict exists $lib_cells $size]} {
          dict set lib_cells $size [lindex [get_lib_cells */$size] 0]
        }
        incr tried
        replace_cell $inst [dict get $lib_cells $size]
        set tns [sta::total_negative_slack_cmd max]
        if {$tns > $best_tns + 1e-12 && [sta::worst_slack_cmd max] >= $base_wns - 1e-12
            && [sta::worst_slack_cmd min] >= $hold_floor - 1e-12} {
          set best $size
          set best_tns $tns
        }
      }
      if {![dict exists $lib_cells $best]} {
        dict set lib_cells $best [lindex [get_lib_cells */$best] 0]
      }
      replace_cell $inst [dict get $lib_cells $best]
      if {$best != $ref} {
        incr kept
        incr changed
      }
    }
    puts [format "upsize round %d: %d cells on failing paths, %d upsized, wns %.3f tns %.3f" $round \
      [expr {[llength $names] / 2}] $changed [sta::time_sta_ui [sta::worst_slack_cmd max]] \
      [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    if {$changed == 0} {
      break
    }
  }
  puts "eco: $kept of $tried cell sizes kept"
}

# Each driver of a net over its slew or capacitance limit is tried at the larger sizes of its own cell, and the
# smallest size that clears the net without worse setup or hold is kept. Such nets come from the first repair,
# whose new buffers, hold buffers and routes are first timed here under extraction. Pad pins face the board and
# are held to their tables instead.
proc upsize_overloaded_drivers { report } {
  # the flow's SDC holds scan_en at 0, which leaves its tree unchecked, so the case is lifted while sizing
  unset_case_analysis [get_ports scan_en]
  report_check_types -max_slew -max_capacitance -violators > $report
  set drivers {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> pin_name] || [string match pad_*/pad $pin_name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if {$net == "" || [[sta::sta_to_db_net $net] getSigType] != "SIGNAL"} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1} {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] $net
    }
  }
  close $file

  set kept 0
  set buffered 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {name net} $drivers {
    set inst [get_cells $name]
    set ref [get_property $inst ref_name]
    if {[[sta::sta_to_db_inst $inst] isDoNotTouch] || ![regexp {^(.*)_(\d+)$} $ref -> family strength]} {
      continue
    }
    # the first library read is the slow corner's, whose cells the database's masters follow
    set sizes {}
    foreach cell [get_lib_cells */${family}_*] {
      if {[regexp "^${family}_(\\d+)\$" [get_name $cell] -> size] && $size > $strength && ![get_property $cell dont_use]} {
        lappend sizes $size
      }
    }
    set base_wns [sta::worst_slack_cmd max]
    set base_hold [sta::worst_slack_cmd min]
    set kept_size ""
    foreach size [lsort -integer -unique $sizes] {
      set cell [lindex [get_lib_cells */${family}_$size] 0]
      replace_cell $inst $cell
      if {[sta::worst_slack_cmd max] < $base_wns - 1e-12 || [sta::worst_slack_cmd min] < min($base_hold, 0.0)} {
        continue
      }
      report_check_types -max_slew -max_capacitance -violators -net $net > $report.net
      set file [open $report.net]
      set check [read $file]
      close $file
      if {[string first VIOLATED $check] < 0} {
        set kept_size [get_name $cell]
        break
      }
    }
    if {$kept_size != ""} {
      incr kept
      puts "electrical: $name from $ref to $kept_size"
      continue
    }
    replace_cell $inst [lindex [get_lib_cells */$ref] 0]

    # A cell without a larger size, or whose larger sizes do not clear the net, gets a buffer beside it, which
    # takes over the routed net. Timing sees the change only after the next extraction, because the net's
    # extracted load stays on the cell's own pin. The sixth run left u_bessel_ram_0.lane_q[1] (sg13g2_sdfrbpq_1,
    # 614 fF on a 570 um route to a buf_16) as it was, and with it a slew of 3.99 ns at its loads.
    lassign [[sta::sta_to_db_inst $inst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_size_drive_$buffered -net_name eco_size_drive_net_$buffered
    incr buffered
    puts "electrical: $name ($ref) buffered"
  }
  set_case_analysis 0 [get_ports scan_en]
  puts "eco: $kept of [dict size $drivers] overloaded drivers upsized, $buffered buffered"
}

# clock sinks
# A leaf net that spans a macro row or the Bessel column is routed round the macros. In a trial build of the rebuilt
# tree, 28 sinks of such nets read up to 372 ps at typical at sign-off against 150 ps: entries of the fit engine
# split across the upper accumulator row behind one clock-pin buffer of the global route, and Bessel clock gates of
# two channels on one leaf. Each sink over 0.15 ns at the slow corner under extraction gets a sg13g2_buf_8 at the
# centre of its group, the slow sinks of one net within 60 um of each other, so that the long wire drives one buffer
# input in their stead. Registers that launch an output keep their clock, as the port timing is built on their
# leaves. The new nets are timed only at the next extraction, which the second pass reads.
proc buffer_slow_clock_sinks { limit reach } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_registers {}
  foreach port [all_outputs] {
    set register [lindex [lindex [launch_path [get_full_name $port]] 2] 0]
    if {$register != ""} {
      dict set port_registers [$register getName] 1
    }
  }
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == "sg13g2_slgcp_1"} {
      set pin [sta::find_pin [$inst getName]/CLK]
      dict set sinks [get_full_name $pin] $pin
    }
  }
  set slow {}
  set worst 0.0
  foreach pin [dict values $sinks] {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[dict exists $port_registers [$inst getName]] || [$iterm getNet] == "NULL"} {
      continue
    }
    dict lappend slow [[$iterm getNet] getName] $iterm
  }
  puts [format "clock sinks: %d nets with sinks over %.2f ns at the slow corner, worst %.3f ns" \
    [dict size $slow] $limit $worst]

  set count 0
  dict for {net_name iterms} $slow {
    set groups {}
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [$box yMin]
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] seed_x seed_y members
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach * $dbu} {
          lset groups $index [list $seed_x $seed_y [concat $members [list [list $iterm $x $y]]]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $x $y [list [list $iterm $x $y]]]
      }
    }
    foreach group $groups {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach member [lindex $group 2] {
        lassign $member iterm x y
        lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        incr sum_x $x
        incr sum_y $y
      }
      set size [llength $pins]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
        -location [list [expr {double($sum_x) / $size / $dbu}] [expr {double($sum_y) / $size / $dbu}]] \
        -buffer_name eco_clock_sink_$count -net_name eco_clock_sink_net_$count
      incr count
    }
    puts "clock sinks: [llength $iterms] slow sinks of $net_name in [llength $groups] groups"
  }
  puts "clock sinks: $count buffers"
}

# capture clocks delayed at the last failing endpoints
# Sizing cannot mend a path whose launch register sits far behind its own clock. In the build of 8415037,
# u_accum_ram_1.rd_data[0] stood north of the upper accumulator row behind two clock-pin buffers of the global
# route and one clock-sink buffer (0.64 ns of clock over its neighbours), and its adds into sum_q[26] to [31] of
# demodulator lane 0 missed setup by up to 0.47 ns after sizing, while the paths out of those sum registers had
# over 7 ns to spare. A trial of this step on that build's 6_eco left -0.083 ns with a hold margin of 0.15 ns,
# which refused the largest delay cell, hence 0.08 ns. Each register that still fails setup after sizing, whose own paths out keep at least out_margin and whose
# paths in keep at least hold_margin of hold at the fast corner, gets its clock through a delay cell and a
# sg13g2_buf_8 of its own (one branch per clock net), the smallest delay cell that meets setup being kept.
proc delay_failing_captures { out_margin hold_margin } {
  global hold_cells
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  # the path ends are read out before any other timing query, which invalidates them
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 \
      -slack_max 0.0] {
    lappend endpoints [list [get_property $path endpoint] [get_property [get_property $path endpoint_clock] name]]
  }
  set groups {}
  foreach endpoint $endpoints {
    lassign $endpoint pin clock
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst == "" || $clock != "clk_core" || [get_property $pin lib_pin_name] != "D"} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    set q_pin [get_pins -quiet [get_full_name $inst]/Q]
    if {$clock_pin == "" || $q_pin == ""} {
      continue
    }
    set out_paths [find_timing_paths -from $q_pin -path_delay max -corner slow]
    set out_slack [expr {[llength $out_paths] ? [get_property [lindex $out_paths 0] slack] : 1e9}]
    set hold_slack [min_slack_at $pin]
    if {$out_slack < $out_margin || ($hold_slack != "" && $hold_slack < $hold_margin)} {
      puts [format "capture delay: %s left, %.3f ns out, hold %s" [get_full_name $inst] $out_slack $hold_slack]
      continue
    }
    set net [get_full_name [get_nets -of_objects $clock_pin]]
    dict lappend groups $net [list $clock_pin $pin]
  }

  set count 0
  dict for {net members} $groups {
    set clock_pins [lmap member $members {lindex $member 0}]
    set data_pins [lmap member $members {lindex $member 1}]
    lassign [[sta::sta_to_db_pin [lindex $clock_pins 0]] getAvgXY] found x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set driver [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $clock_pins -location $location \
      -buffer_name eco_capture_drive_$count -net_name eco_capture_net_$count]
    set delay [insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [get_pins [get_full_name $driver]/A] \
      -location $location -buffer_name eco_capture_delay_$count -net_name eco_capture_delay_net_$count]
    set kept ""
    foreach master $hold_cells {
      replace_cell $delay $master
      set setup [tcl::mathfunc::min {*}[lmap pin $data_pins {max_slack_at $pin}]]
      set hold [tcl::mathfunc::min {*}[lmap pin $data_pins {set slack [min_slack_at $pin]; expr {$slack == "" ? 1e9 : $slack}}]]
      if {$hold < $hold_margin && $kept != ""} {
        replace_cell $delay $kept
        break
      }
      set kept $master
      if {$setup >= 0.0} {
        break
      }
    }
    set setup [tcl::mathfunc::min {*}[lmap pin $data_pins {max_slack_at $pin}]]
    set hold [tcl::mathfunc::min {*}[lmap pin $data_pins {set slack [min_slack_at $pin]; expr {$slack == "" ? 1e9 : $slack}}]]
    puts [format "capture delay: %d registers on %s behind %s, setup %.3f ns, hold %.3f ns" \
      [llength $clock_pins] $net [get_property $delay ref_name] $setup $hold]
    incr count
  }
  puts "capture delay: $count branches"
}

report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
buffer_slow_clock_sinks 0.15 60
upsize_failing_cells
delay_failing_captures 1.0 0.08
upsize_overloaded_drivers $build_dir/reports/${eco_to}_electrical_before.rpt

# hold under the first repair's extraction
# The first repair's drive buffers take over routed nets whose delay had kept some scan and register inputs
# clear of hold, which only its extraction shows.
repair_hold_at_endpoints 0.03 0.1
repair_test_hold_at_endpoints 0.03 0.1
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/${eco_to}_electrical_after.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# only the resized cells move in legalization
legalize_changed $before
stage_time repair $start

route_touched $before $eco_to
stage_time route $start
