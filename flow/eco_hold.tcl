# hold repair of the routed database at the capturing pins
# repair_timing -hold buffers a driver's net where that suits it, and on the routed database it times the nets that
# it builds without parasitics: on the Bessel read data, whose nets also feed setup-critical paths, its buffers
# broke setup by 1.2 ns once extracted. Here each register input that misses hold at the fast corner gets a
# delay cell of its own right in front of it, so that no other load of the net sees the added delay, and the
# cell is kept only while that input's setup slack at the slow corner stays above the setup margin.

set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc min_slack_at { pin } {
  set paths [find_timing_paths -to $pin -path_delay min -corner fast]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc max_slack_at { pin } {
  set paths [find_timing_paths -to $pin -path_delay max -corner slow]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# register data inputs, clock-gate enables and macro inputs that miss hold plus margin at the fast corner
proc hold_endpoints { hold_margin } {
  set pins {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    dict set pins [get_full_name $pin] [get_property $path slack]
  }
  return $pins
}

proc repair_hold_at_endpoints { hold_margin setup_margin {rounds 3} {only ""} } {
  global hold_cells
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  set refused {}
  for {set round 0} {$round < $rounds} {incr round} {
    set endpoints [hold_endpoints $hold_margin]
    puts "eco hold: round $round, [dict size $endpoints] pins below a hold slack of $hold_margin ns"
    if {[dict size $endpoints] == 0} {
      break
    }
    set inserted 0
    dict for {name slack} $endpoints {
      if {[dict exists $refused $name] || ($only != "" && ![dict exists $only $name])} {
        continue
      }
      set pin [get_pins $name]
      set setup_before [max_slack_at $pin]
      if {$setup_before != "" && $setup_before < $setup_margin} {
        dict set refused $name "setup slack $setup_before ns before a cell"
        continue
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      if {!$found} {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      }
      # insert_buffer appends a number to the names that it is given
      set cell [insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_hold_$added -net_name eco_hold_net_$added]
      set cell_name [get_full_name $cell]
      # the largest cell that keeps the setup margin and does not overshoot the hold target by much
      set kept [lindex $hold_cells 0]
      foreach master [lrange $hold_cells 1 end] {
        if {[min_slack_at $pin] >= $hold_margin} {
          break
        }
        replace_cell $cell $master
        set setup_after [max_slack_at $pin]
        if {$setup_after != "" && $setup_after < $setup_margin} {
          replace_cell $cell $kept
          break
        }
        set kept $master
      }
      set setup_after [max_slack_at $pin]
      if {$setup_after != "" && $setup_after < $setup_margin} {
        # even the smallest cell costs too much setup: take it out again
        remove_buffers $cell_name
        dict set refused $name "setup slack $setup_after ns with the smallest cell"
        continue
      }
      incr added
      incr inserted
    }
    if {$inserted == 0} {
      break
    }
  }
  puts "eco hold: $added delay cells at register inputs"
  dict for {name reason} $refused {
    puts "eco hold: left $name at hold slack [min_slack_at [get_pins $name]] ns ($reason)"
  }
  return $added
}

# hold of the test-mode paths
# The flow's SDC is the func mode's, with test_mode and scan_en held at 0. In test mode the SPI and ADC registers
# are clocked from clk_core, and their crossings into the core become paths of one clock: the sixth run met hold
# in func and missed it in shift by 0.124 ns at u_spi_slave's request synchronizer. Here test_mode is held at 1
# and scan_en is left free, which times those crossings and the scan shift paths as the shift mode does, and each
# register-to-register input that misses hold gets a delay cell as above. Setup in test mode is not judged here
# (the func SDC's clocks and port delays do not fit it), so a pin takes a cell only if its func setup slack at
# the slow corner is at least 2 ns above the setup margin, more than the largest delay cell adds, or if func
# does not time it at all.
proc repair_test_hold_at_endpoints { hold_margin setup_margin } {
  set_case_analysis 1 [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    set start [get_property $path startpoint]
    if {[get_property $pin is_port] || [get_property $start is_port]} {
      continue
    }
    lappend endpoints [get_full_name $pin]
  }
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set allowed {}
  foreach name $endpoints {
    set setup [max_slack_at [get_pins $name]]
    if {$setup == "" || $setup >= $setup_margin + 2.0} {
      dict set allowed $name 1
    } else {
      puts "eco test hold: $name left, func setup slack $setup ns"
    }
  }
  puts "eco test hold: [llength $endpoints] pins below a hold slack of $hold_margin ns in test mode, [dict size $allowed] with func setup to spare"
  if {[dict size $allowed] == 0} {
    return 0
  }
  set_case_analysis 1 [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
  set added [repair_hold_at_endpoints $hold_margin -1e30 3 $allowed]
  puts [format "eco test hold: %d delay cells, test-mode hold %.3f ns at fast" $added [worst_slack -min -corner fast]]
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  puts [format "eco test hold: func setup %.3f ns at slow, hold %.3f ns at fast" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
  return $added
}
