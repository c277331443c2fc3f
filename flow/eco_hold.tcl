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

proc repair_hold_at_endpoints { hold_margin setup_margin {rounds 3} } {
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
      if {[dict exists $refused $name]} {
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
