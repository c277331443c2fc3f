source [file join [file dirname [info script]] .. flow setup.tcl]

set corner $::env(CORNER)
set database $::env(PORT_DB)
set spef [expr {[info exists ::env(PORT_SPEF)] ? $::env(PORT_SPEF) : ""}]
set stage [file rootname [file tail $database]]

# every data edge within 2 ns of the rising edge of its forwarded clock at the pins
set window 2.0
set interfaces {
  dac_clk {dac_data[*]}
  res_clk {res_data[*] res_valid}
}
set expected_ports 21

# board loads in pF, on the forwarded clock and on its data
set load_cases {
  2 2
  10 10
  2 10
  10 2
}

proc cannot_run { text } {
  puts "FAIL port_windows $::corner: $text"
  exit 1
}

if {[lsearch {slow fast} $corner] < 0} {
  cannot_run "corner '$corner' is neither slow nor fast"
}
if {![file exists $database]} {
  cannot_run "no database $database"
}
if {$spef != "" && ![file exists $spef]} {
  cannot_run "no parasitics file $spef"
}

# one corner a session, so that the forwarded clocks take that corner's latency
read_db $database
if {[llength [get_cells clkbuf_*]] == 0} {
  cannot_run "$stage has no clock tree (no clkbuf_* instances), so the forwarded clocks carry no insertion delay"
}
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
suppress_message STA 1010

# The skew is taken as the slack of a check with no output delay and no uncertainty, so that OpenSTA keeps its own
# clock reconvergence credit for the tree that data and clock share. The multicycle paths of the SDC stay in force.
set data_ports {}
foreach {clock ports} $interfaces {
  set_clock_uncertainty 0 [get_clocks $clock]
  set ports [get_ports $ports]
  set_output_delay 0 -clock $clock $ports
  foreach port $ports {
    lappend data_ports [get_full_name $port] $clock
  }
}
if {[llength $data_ports] / 2 != $expected_ports} {
  cannot_run "[expr {[llength $data_ports] / 2}] data ports found, $expected_ports expected"
}

if {$spef != ""} {
  set parasitics "SPEF [file tail $spef]"
} elseif {[grt::have_routes]} {
  set parasitics "global route estimate"
} else {
  set parasitics "placement estimate"
}

# the parasitics are read again after each change of load, because a load set after read_spef is not always timed afresh
proc update_parasitics { } {
  global spef parasitics
  if {$spef != ""} {
    read_spef $spef
  } elseif {$parasitics == "global route estimate"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

proc skew { port side } {
  set ends [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] != 1 || ![[lindex $ends 0] is_output_delay]} {
    return ""
  }
  set end [lindex $ends 0]
  set slack [sta::time_sta_ui [$end slack]]
  if {$side == "max"} {
    set slack [expr {-$slack}]
  }
  return [list [get_full_name [$end target_clk]] $slack]
}

puts "port windows $stage $corner ($parasitics): data edge minus forwarded clock edge at the pins, against +-$window ns"
puts [format "%-10s %-10s %-13s %8s %8s" clock_pF data_pF port early late]
set failures 0
set worst_early ""
set worst_late ""
foreach {clock_load data_load} $load_cases {
  foreach {clock ports} $interfaces {
    set_load $clock_load [get_ports $clock]
    set_load $data_load [get_ports $ports]
  }
  update_parasitics

  foreach {port clock} $data_ports {
    set early [skew $port min]
    set late [skew $port max]
    if {$early == "" || $late == ""} {
      cannot_run "$port has no output check against $clock"
    }
    if {[lindex $early 0] != $clock || [lindex $late 0] != $clock} {
      cannot_run "$port is timed against [lindex $late 0], not $clock"
    }
    set early [lindex $early 1]
    set late [lindex $late 1]

    # without the multicycle paths of the SDC the setup check moves to the next forwarded edge, far before the hold
    if {$late < $early} {
      cannot_run "$port is timed against two edges of $clock (latest [format %+.3f $late] ns before earliest [format %+.3f $early] ns)"
    }
    set verdict ok
    if {$early < -$window || $late > $window} {
      set verdict MISS
      incr failures
    }
    puts [format "%-10s %-10s %-13s %+8.3f %+8.3f %s" $clock_load $data_load $port $early $late $verdict]
    set case "$port, clock $clock_load pF, data $data_load pF"
    if {$worst_early == "" || $early < [lindex $worst_early 0]} {
      set worst_early [list $early $case]
    }
    if {$worst_late == "" || $late > [lindex $worst_late 0]} {
      set worst_late [list $late $case]
    }
  }
}

set summary [format "earliest %+.3f ns (%s), latest %+.3f ns (%s)" {*}$worst_early {*}$worst_late]
if {$failures > 0} {
  puts "FAIL port_windows $corner: $failures port and load cases outside +-$window ns, $summary"
  exit 1
}
puts "PASS port_windows $corner: [expr {[llength $data_ports] / 2}] ports in [expr {[llength $load_cases] / 2}] load cases, $summary"
