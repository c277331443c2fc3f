source [file join [file dirname [info script]] setup.tcl]
set start [clock seconds]

load_stage $build_dir/2_pdn.odb
source $::env(PLATFORM_DIR)/fastroute.tcl

# bessel channels
# The fit engine reads all five words of a row, whose bits lie at the same x in every Bessel macro, so its read
# multiplexers would settle inside the channels and wire the column north to south, where the macros leave no
# vertical layer. The channels are kept from global placement, and each collar is then moved under its macro's pins.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round(5.0 * $dbu)}]
set collars {}
foreach index {0 1 2 3 4} {
  set macro [$block findInst u_core.u_bessel_ram_$index.u_macro]
  set box [$macro getBBox]
  if {$index < 4} {
    set below [[$block findInst u_core.u_bessel_ram_[expr {$index + 1}].u_macro] getBBox]
    set channel [expr {[$box yMin] - [$below yMax]}]
  }
  set blockage [odb::dbBlockage_create $block [$core xMin] [expr {[$box yMin] - $channel}] \
    [expr {[$box xMax] + $halo}] [$box yMin]]
  $blockage setSoft

  # collar cells: the wrapper's own and those on the macro's pins
  set members {}
  foreach inst [$block getInsts] {
    if {[string match u_core.u_bessel_ram_$index.* [$inst getName]] && $inst != $macro} {
      dict set members $inst [expr {[$box xMax] - 40 * $dbu}]
    }
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > 20} {
      continue
    }
    set pin [$iterm getBBox]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      set master [$inst getMaster]
      if {![$master isBlock] && ![$master isPad] && ![string match u_core.u_fit_engine.* [$inst getName]]} {
        dict set members $inst [expr {([$pin xMin] + [$pin xMax]) / 2}]
      }
    }
  }
  dict set collars $index [list [expr {[$box yMin] - $halo - 4 * $dbu}] $members]
}

# global placement
# With the fitted wire values of wire_rc.tcl, the timing-driven placement stops on an assertion in OpenSTA's
# required times (RequiredCmp::requiredsSave, an index out of range), which the same netlist does not meet with
# the platform's values. It therefore places with the platform's values, and the repairs after it use the fitted.
source $::env(PLATFORM_DIR)/setRC.tcl
global_placement -density 0.60 -pad_left 1 -pad_right 1 -timing_driven
source $flow_dir/wire_rc.tcl

# collars under their macros
dict for {index collar} $collars {
  lassign $collar y members
  dict for {inst x} $members {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight]}]
  }
  puts "bessel channel $index: [dict size $members] collar cells"
}

# accumulator wrappers on their macros' pin side
# The I row faces north and the Q row south, both into the demodulator channel. Global placement pulls part of a
# Q-row wrapper (read data, write data and the BIST collar) north of its macro, towards the fit engine and the
# BIST strip that read it, so the collar's clock net and the read-modify-write path cross the macro: in the tenth
# run 35 cells of u_accum_ram_1 lay north of it, and its collar registers were clocked up to 1.76 ns after the
# mean in shift mode. Wrapper cells on the far side of their macro are moved to the pin side, at their x within
# the macro's width, and detailed placement legalises them.
set accum_keep {}
foreach index {0 1 2 3} {
  set macro [$block findInst u_core.u_accum_ram_$index.u_macro]
  set box [$macro getBBox]
  set facing_north [expr {[$macro getOrient] == "MX"}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match u_core.u_accum_ram_$index.* [$inst getName]] || $inst == $macro} {
      continue
    }
    dict set accum_keep $inst 1
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
    if {$facing_north && $y + [$master getHeight] <= [$box yMin]} {
      $inst setLocation $x [expr {[$box yMax] + $halo}]
      incr moved
    } elseif {!$facing_north && $y >= [$box yMax]} {
      $inst setLocation $x [expr {[$box yMin] - $halo - [$master getHeight]}]
      incr moved
    }
  }
  puts "accumulator $index: $moved wrapper cells moved to the pin side"
}

# logic across the q row
# The q row of accumulators stands between the demodulator channel and the fit engine, and a macro leaves no
# vertical layer, so a net with pins on both sides runs round the row's end (the trial of the rebuilt tree: 49 of
# the 100 worst extracted endpoints, up to 1.08 ns worse than the global-route estimate). A cell within 150 um of
# the row whose partners lie mostly on the other side is moved across, three times over. The wrapper cells just
# placed stay.
set q_boxes {}
foreach index {1 3} {
  lappend q_boxes [[$block findInst u_core.u_accum_ram_$index.u_macro] getBBox]
}
set q_low [[lindex $q_boxes 0] yMin]
set q_high [[lindex $q_boxes 0] yMax]
set reach [expr {round(150.0 * $dbu)}]
for {set round 0} {$round < 3} {incr round} {
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$inst isFixed] || [dict exists $accum_keep $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set under 0
    foreach box $q_boxes {
      if {$x >= [$box xMin] && $x <= [$box xMax]} {
        set under 1
      }
    }
    if {!$under || $y < $q_low - $reach || $y > $q_high + $reach || ($y > $q_low && $y < $q_high)} {
      continue
    }
    set north 0
    set south 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > 20} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] == $inst} {
          continue
        }
        lassign [[$other getInst] getLocation] other_x other_y
        if {$other_y >= $q_high} {
          incr north
        } elseif {$other_y <= $q_low} {
          incr south
        }
      }
    }
    if {$y < $q_low && $north > 2 * $south} {
      $inst setLocation $x [expr {$q_high + round(5.0 * $dbu)}]
      incr moved
    } elseif {$y > $q_high && $south > 2 * $north} {
      $inst setLocation $x [expr {$q_low - round(5.0 * $dbu) - [$master getHeight]}]
      incr moved
    }
  }
  puts "q row: round $round, $moved cells moved to the side of their partners"
}

# scan chains by location
source $flow_dir/scan.tcl
write_db $build_dir/3_gpl.odb
stage_time global_placement $start
if {[info exists ::env(STOP_AFTER_GPL)] && $::env(STOP_AFTER_GPL)} {
  exit
}

# input pads
# The core side of an input pad drives at most 0.51 pF within 1.2 ns. A pad with more than a few loads or a long
# net gets a strong buffer at the core's edge in front of it, and repair_design builds the tree from there.
# Clock nets are left to the tree builder.
set pad_loads 4
set pad_reach 1000.0
set inset [expr {round(10.0 * $dbu)}]
set constant_ports {}
set pad_nets {}
foreach inst [$block getInsts] {
  set output [$inst findITerm p2c]
  if {![[$inst getMaster] isPad] || $output == "NULL" || [$output getNet] == "NULL"} {
    continue
  }
  set pin [get_pins [$inst getName]/p2c]
  if {[get_property $pin clocks] != ""} {
    continue
  }
  set port [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName]
  set value [sta::pin_case_logic_value [sta::find_pin $port]]
  if {$value != "X"} {
    dict set constant_ports $port $value
  }
  set net [$output getNet]
  set box [$net getTermBBox]
  set reach [expr {double([$box dx] + [$box dy]) / $dbu}]
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads <= $pad_loads && $reach <= $pad_reach} {
    continue
  }
  lassign [$output getAvgXY] found x y
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets -of_objects $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name [$inst getName]_drive -net_name [$inst getName]_drive_net
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend pad_nets [get_nets -of_objects [get_pins [[$load getInst] getName]/X]]
    }
  }
  puts "pad $port: $loads loads over [format %.0f $reach] um, buffered"
}

# macro inputs
# The SRAM views hold every clocked input to 0.6 ns of slew at the slow corner, 0.48 ns typical and 0.38 ns fast,
# against 2.5 ns for the cells, and the five Bessel macros share their address and data nets. An input that no
# cell of its own drives from beside it gets a buffer at the macro's edge.
set macro_reach [expr {40.0 * $dbu}]
set macro_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin clocks] != ""} {
      continue
    }

    # tie cells and registers beside the pin stay as they are
    lassign [$iterm getAvgXY] found x y
    set driven 1
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        continue
      }
      set inputs 0
      foreach driver_iterm [[$other getInst] getITerms] {
        incr inputs [$driver_iterm isInputSignal]
      }
      lassign [$other getAvgXY] found driver_x driver_y
      if {$inputs > 0 && ([llength [$net getITerms]] > 2 || abs($driver_x - $x) + abs($driver_y - $y) > $macro_reach)} {
        set driven 0
      }
    }
    if {$driven} {
      continue
    }

    # just outside the macro's halo, on the pin's edge
    set gap [expr {$halo + round(2.0 * $dbu)}]
    set edges [list \
      [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap}] $y] \
      [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y] \
      [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap}]] \
      [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]]]
    set nearest ""
    foreach {distance point} $edges {
      if {$nearest == "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $point]
      }
    }
    lassign [lindex $nearest 1] x y
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name macro_input_$macro_buffers -net_name macro_input_net_$macro_buffers
    incr macro_buffers
  }
}
puts "electrical: [llength $pad_nets] input pads and $macro_buffers macro inputs buffered"

# output ports
# A forwarded clock and its data must change within 2 ns of each other at the pins for any board load from 2 to
# 10 pF, and between those loads the pads alone spread by 1.0 ns at the slow corner. Every port of such an
# interface is launched alike: its register stands at the core's edge in front of its pad and drives the pad
# through one buffer beside it. irq and spi_miso are launched so too, since their pads take 4.7 ns of their
# budgets into 10 pF. The buffers that global placement put between them are taken out. A register that
# resets to one keeps its value inverted, and the low result bits pass the scan-out multiplexer, so such cells stay
# in line between the register and the buffer. The clock tree gives each interface leaves of its own (cts.tcl).
set launches {}
set chain {}
foreach port [all_outputs] {
  set port [get_full_name $port]
  lassign [launch_path $port] pad buffers cells
  foreach buffer $buffers {
    lappend chain [$buffer getName]
  }
  lappend launches $port $pad $cells
}
if {[llength $chain] > 0} {
  remove_buffers {*}$chain
}

# cells in line from the edge, buffer beside the pad
set launch_buffers {}
foreach {port pad cells} $launches {
  set input [$pad findITerm c2p]
  lassign [$input getAvgXY] found x y
  set depth 26.0
  foreach cell $cells {
    set depth [expr {$depth - 6.0}]
    set inward [expr {round($depth * $dbu)}]
    $cell setLocation [expr {min(max($x, [$core xMin] + $inward), [$core xMax] - $inward)}] \
      [expr {min(max($y, [$core yMin] + $inward), [$core yMax] - $inward)}]
  }
  set inward [expr {round(8.0 * $dbu)}]
  set buffer_x [expr {min(max($x, [$core xMin] + $inward), [$core xMax] - $inward)}]
  set buffer_y [expr {min(max($y, [$core yMin] + $inward), [$core yMax] - $inward)}]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$pad getName]/c2p] \
    -location [list [expr {double($buffer_x) / $dbu}] [expr {double($buffer_y) / $dbu}]] \
    -buffer_name [$pad getName]_launch -net_name [$pad getName]_launch_net
  set launch [[[$input getNet] getFirstOutput] getInst]
  lappend launch_buffers $launch

  # Each cell in the line keeps only the next one as its load. Its other loads, such as the hold feedback and the
  # next scan flop, get a buffer of their own beside it, so that every port sees the same loads however far those
  # lie. Inverters and multiplexers in the line are sized up, to add as little as they can to their bits.
  set line [list {*}$cells $launch]
  for {set index 0} {$index < [llength $cells]} {incr index} {
    set cell [lindex $line $index]
    set next [lindex $line [expr {$index + 1}]]
    if {$index > 0 && [regexp {^(.*)_\d+$} [[$cell getMaster] getName] -> family]} {
      foreach size {4 2} {
        set lib_cell [get_lib_cells -quiet */${family}_$size]
        if {$lib_cell != ""} {
          replace_cell [get_cells [$cell getName]] [lindex $lib_cell 0]
          break
        }
      }
    }
    set others {}
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] == "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] != $next} {
          lappend others [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    if {[llength $others] > 0} {
      lassign [$cell getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $others \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name [$pad getName]_local -net_name [$pad getName]_local_net
    }
  }
}
# global_connect passes over cells that are not to be touched, so their supplies are joined first
global_connect
foreach buffer $launch_buffers {
  $buffer setDoNotTouch 1
}
puts "output ports: [expr {[llength $launches] / 3}] registers at their pads, [llength $chain] buffers taken out"

# electrical repair
# repair_design leaves a net alone that case analysis holds constant, such as scan_en and test_mode in the flow's
# SDC, so those cases are lifted for the repair and every load on them is buffered
estimate_parasitics -placement
dict for {port value} $constant_ports {
  unset_case_analysis [get_ports $port]
}
puts "electrical: case analysis lifted on [dict keys $constant_ports] for the repair"
repair_design -slew_margin 20 -cap_margin 20

# insert_buffer leaves the resizer's list of drivers as the timing-driven global placement left it, and
# repair_design then passes over the pad buffers, so their nets are repaired one by one
foreach net $pad_nets {
  rsz::repair_net_cmd $net 0 20 20
}
dict for {port value} $constant_ports {
  set_case_analysis $value [get_ports $port]
}
report_design_area

# setup repair, hold waits for the clock tree
# the forwarded clocks' latency is taken at the slow corner, so the fast corner's port hold is not meaningful here
forwarded_clock_latency slow
repair_timing -setup -setup_margin 0.0
report_design_area

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
stage_time place $start
