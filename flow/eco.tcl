source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] eco_hold.tcl]
set start [clock seconds]

# extracted parasitics of the routed database, from flow/extract.tcl
set ::clock_tree_built 1
load_stage $build_dir/6_final.odb
skip_port_paths
read_spef -corner slow $build_dir/6_final_slow.spef
read_spef -corner fast $build_dir/6_final_fast.spef

# repair on the routed database
# Fill comes out so that new and resized cells can be legalized, and only the nets whose pins were touched are
# routed again.
remove_fillers
set before [cell_snapshot]
global_route -start_incremental

# electrical misses under extracted parasitics
# repair_design times a routed net with wire-load models (EST-0027) and so misses the nets whose extracted load is
# mostly coupling to a neighbour running beside them, up to 1 fF/um against the 0.17 of the estimates. Each such
# driver gets a buffer beside it, which takes over the routed net and its parasitics. Pad pins face the board
# and are held to their tables instead.
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/6_eco_electrical_before.rpt
set overloaded {}
set report [open $build_dir/reports/6_eco_electrical_before.rpt]
foreach line [split [read $report] "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> pin_name] || [string match pad_*/pad $pin_name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
  if {$net == "" || [[sta::sta_to_db_net $net] getSigType] != "SIGNAL"} {
    continue
  }
  dict set overloaded [get_full_name $net] $net
}
close $report
# A net with more than 8 loads gets one buffer for each group of at most 8, taken in order of x and placed at
# the group's centre, so that no buffer breaks the fanout limit.
set buffered 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
dict for {name net} $overloaded {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    lappend loads [list $x $y $pin]
  }
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] <= 8} {
    lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_drive_$buffered -net_name eco_drive_net_$buffered
    incr buffered
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach member $members {
      lassign $member x y pin
      incr sum_x $x
      incr sum_y $y
      lappend pins $pin
    }
    set count [llength $members]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]] \
      -buffer_name eco_drive_$buffered -net_name eco_drive_net_$buffered
    incr buffered
  }
}
puts "eco: $buffered drivers buffered for slew or capacitance"
repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin 0.0 -skip_pin_swap -skip_buffer_removal -skip_gate_cloning
repair_hold_at_endpoints 0.05 0.1
repair_test_hold_at_endpoints 0.05 0.1
detailed_placement
check_placement -verbose
stage_time repair $start

route_touched $before 6_eco
stage_time route $start
