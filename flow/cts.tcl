source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set start [clock seconds]

# tree buffer left without a load
proc remove_unloaded_tree_net { net } {
  global tree_nets
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  set driver [$net getFirstOutput]
  if {$loads == 0 && $driver != "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set tree_nets [lsearch -all -inline -not -exact $tree_nets $net]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# worst setup slack at the slow corner into a branch's registers and from them to registers outside it
proc branch_slacks { clock_pins } {
  set names {}
  set instances {}
  set data_pins {}
  foreach pin $clock_pins {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    dict set names [string map {\\ ""} $name] 1
    lappend instances [sta::find_instance $name]
    set data_pin [sta::find_pin $name/D]
    if {$data_pin != "" && $data_pin != "NULL"} {
      lappend data_pins $data_pin
    }
  }
  set in ""
  set paths [find_timing_paths -to $data_pins -path_delay max -corner slow]
  if {[llength $paths] > 0} {
    set in [get_property [lindex $paths 0] slack]
  }
  set out ""
  foreach path [find_timing_paths -from $instances -path_delay max -corner slow -group_path_count 200 \
                  -endpoint_path_count 1] {
    set end [string map {\\ ""} [get_full_name [get_property $path endpoint]]]
    if {![dict exists $names [string range $end 0 [expr {[string last / $end] - 1}]]]} {
      set out [get_property $path slack]
      break
    }
  }
  return [list $in $out]
}

# the repair can restart from the built tree
if {[info exists ::env(CTS_FROM)] && $::env(CTS_FROM) == "4_cts_tree"} {
  load_stage $build_dir/4_cts_tree.odb
  set block [ord::get_db_block]
  set bessel_macros {}
  foreach index {0 1 2 3 4} {
    lappend bessel_macros [$block findInst u_core.u_bessel_ram_$index.u_macro]
  }
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -placement
} else {
  load_stage $build_dir/3_place.odb
  set block [ord::get_db_block]

  # bessel clock pins off the tree
  # The Bessel macros are clocked about 0.5 ns ahead of their read registers, which gives their read path that much
  # more time. They are left out of the balanced tree and get a branch of their own once the tree is built.
  set bessel_macros {}
  foreach index {0 1 2 3 4} {
    lappend bessel_macros [$block findInst u_core.u_bessel_ram_$index.u_macro]
  }
  set clock_root [[[lindex $bessel_macros 0] findITerm A_CLK] getNet]
  foreach macro $bessel_macros {
    [$macro findITerm A_CLK] disconnect
    [$macro findITerm A_BIST_CLK] disconnect
  }

  # clock tree
  # ihp's liberty sets a fanout limit of 8, which binds the tree too
  # the tree builder finds no layout for its dummy load cell here (CTS-0118), so it places none
  repair_clock_inverters
  clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 200 \
    -balance_levels \
    -apply_ndr none \
    -dont_use_dummy_load \
    -repair_clock_nets
  report_cts -out_file $build_dir/reports/4_cts_tree.rpt

  # macro BIST clocks on the nets of their functional clocks
  # The tree builder clusters each BIST clock pin as a sink of its own and can put it on another leaf than the
  # functional clock pin beside it (R8). Each is moved to its functional pin's net.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach port {A B} {
      set clock [$inst findITerm ${port}_CLK]
      set bist [$inst findITerm ${port}_BIST_CLK]
      if {$clock == "NULL" || $bist == "NULL" || [$clock getNet] == "NULL" || [$bist getNet] == [$clock getNet]} {
        continue
      }
      $bist disconnect
      $bist connect [$clock getNet]
    }
  }

  # tree buffers over the fanout limit
  # The tree builder gave the root buffer of spi_clk 16 loads. Such loads are split by x under copies of the
  # driving buffer, at most 8 each. The pins of one cell stay together, because a macro's BIST clock must stay
  # on the net of its functional clock (R8).
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] != "CLOCK" || $driver == "NULL"
        || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set cells {}
    set load_count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict lappend cells [[$iterm getInst] getName] $iterm
        incr load_count
      }
    }
    if {$load_count <= 8} {
      continue
    }
    set order {}
    dict for {cell iterms} $cells {
      lappend order [list [lindex [[[lindex $iterms 0] getInst] getLocation] 0] $iterms]
    }
    set order [lsort -integer -index 0 $order]
    set groups [expr {($load_count + 7) / 8}]
    set size [expr {($load_count + $groups - 1) / $groups}]
    set members_of {}
    set group 0
    set members {}
    foreach entry $order {
      set iterms [lindex $entry 1]
      if {[llength $members] + [llength $iterms] > $size && [llength $members] > 0} {
        lappend members_of $members
        set members {}
      }
      lappend members {*}$iterms
    }
    lappend members_of $members
    set groups [llength $members_of]
    for {set group 0} {$group < $groups} {incr group} {
      set name [$net getName]_split_$group
      set branch [odb::dbNet_create $block $name]
      $branch setSigType CLOCK
      set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] ${name}_buffer]
      set sum_x 0
      set sum_y 0
      set members [lindex $members_of $group]
      foreach iterm $members {
        lassign [[$iterm getInst] getLocation] x y
        $iterm disconnect
        $iterm connect $branch
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
    }
    puts "clock net [$net getName] split into $groups branches of at most $size loads"
  }
  global_connect
  detailed_placement
  stage_time clock_tree_synthesis $start

  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -placement
  report_tree 4_cts_tree slow

  # ungated tree nets
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set tree_nets [list $clock_root]
  for {set index 0} {$index < [llength $tree_nets]} {incr index} {
    foreach iterm [[lindex $tree_nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output != "NULL"} {
          lappend tree_nets $output
        }
      }
    }
  }

  # gated branches
  # The tree builder balances a gate's own subtree only coarsely against the free registers, and the fit engine's
  # gated branch of about 2,600 registers came out 1 ns late. Each gate's clock pin is moved to the free tree net
  # whose arrival brings the mean of the gate's registers nearest the mean of all registers.
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == "sg13g2_slgcp_1"} {
      lappend gates $inst
    }
  }
  for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    set all_mean [mean [dict values [register_arrivals slow]]]
    set moved 0
    foreach gate $gates {
      set registers [branch_registers $gate]
      if {[llength $registers] == 0} {
        continue
      }
      set arrivals {}
      foreach pin $registers {
        lappend arrivals [clock_arrival $pin slow]
      }
      set late [expr {[mean $arrivals] - $all_mean}]
      if {abs($late) < 0.15} {
        continue
      }
      set clock_pin [$gate findITerm CLK]
      set current [$clock_pin getNet]
      set target [expr {[clock_arrival [$gate getName]/CLK slow] - $late}]
      lassign [$gate getLocation] gate_x gate_y
      set best ""
      foreach candidate $tree_nets {
        if {$candidate == $current || [llength [$candidate getITerms]] > 8} {
          continue
        }
        set driver [$candidate getFirstOutput]
        if {$driver == "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
          continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        if {abs($driver_x - $gate_x) + abs($driver_y - $gate_y) > 500 * $dbu} {
          continue
        }
        set arrival [clock_arrival [[$driver getInst] getName]/X slow]
        if {$arrival == ""} {
          continue
        }
        set error [expr {abs($arrival - $target)}]
        if {$best == "" || $error < $best_error} {
          set best $candidate
          set best_error $error
        }
      }
      if {$best == "" || $best_error > abs($late) - 0.1} {
        puts [format "gate %s: %d registers %.3f ns from the mean, no better tap" [$gate getName] [llength $registers] $late]
        continue
      }
      $clock_pin disconnect
      $clock_pin connect $best
      incr moved
      puts [format "gate %s: %d registers %.3f ns from the mean, moved to %s" \
        [$gate getName] [llength $registers] $late [$best getName]]
    }
    if {$moved == 0} {
      break
    }
  }

  # early and starved gates
  # A gate whose registers stay early with every tap in reach gets sg13g2_buf_2 stages in front of its clock pin.
  # So does a gate whose registers' inputs fail setup while their outputs have a nanosecond more to spare, up to
  # 0.5 ns past the mean: the fit engine's seven sum gates came out 0.43 ns early, and their accumulators' adders,
  # which start at the lanes' registers, were the worst paths after the solver's select moved.
  estimate_parasitics -placement
  set all_mean [mean [dict values [register_arrivals slow]]]
  set delay_master [[ord::get_db] findMaster sg13g2_buf_2]
  foreach gate $gates {
    set registers [branch_registers $gate]
    if {[llength $registers] == 0} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    lassign [$gate getLocation] gate_x gate_y
    set added 0
    for {set round 0} {$round <= 8} {incr round} {
      set arrivals {}
      foreach pin $registers {
        lappend arrivals [clock_arrival $pin slow]
      }
      set late [expr {[mean $arrivals] - $all_mean}]
      if {$round == 8} {
        break
      }
      if {$late > -0.15} {
        lassign [branch_slacks $registers] in out
        if {$late >= 0.5 || $in == "" || $out == "" || $in >= 0.0 || $out < $in + 1.0} {
          break
        }
      }
      set net [odb::dbNet_create $block [$gate getName]_delay_$added]
      $net setSigType CLOCK
      set buffer [odb::dbInst_create $block $delay_master [$gate getName]_delay_${added}_buffer]
      [$buffer findITerm A] connect [$clock_pin getNet]
      [$buffer findITerm X] connect $net
      $clock_pin disconnect
      $clock_pin connect $net
      $buffer setLocation $gate_x $gate_y
      $buffer setPlacementStatus PLACED
      incr added
      estimate_parasitics -placement
      worst_slack -max
    }
    if {$added > 0} {
      lassign [branch_slacks $registers] in out
      puts [format "gate %s: %d buffers in front, registers %.3f ns from the mean, setup %s ns in and %s ns out" \
        [$gate getName] $added $late $in $out]
    }
  }
  estimate_parasitics -placement
  report_tree 4_cts_gates slow

  # forwarded interfaces
  # The registers of a forwarded clock and of its data hang on leaf buffers of their own, at most 8 registers
  # each, all fed from one free tree net. Clock and data then share their clock path down to the leaves, where
  # the tree builder had put them on branches that part near the root. The tap is the net whose arrival brings
  # them nearest the mean of all registers, as port timing is held to that mean.
  set interfaces {}
  dict for {port clock} [forwarded_ports] {
    dict lappend interfaces $clock [lindex [lindex [launch_path $port] 2] 0]
  }
  set all_mean [mean [dict values [register_arrivals slow]]]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
  dict for {clock registers} $interfaces {
    if {[llength $registers] < 2} {
      continue
    }
    set order {}
    foreach register $registers {
      lassign [$register getLocation] x y
      lappend order [list [expr {$x + $y}] $register]
    }
    set order [lsort -integer -index 0 $order]
    set leaf_count [expr {([llength $order] + 7) / 8}]
    set size [expr {([llength $order] + $leaf_count - 1) / $leaf_count}]
    set leaves {}
    set old_nets {}
    for {set leaf 0} {$leaf < $leaf_count} {incr leaf} {
      set net [odb::dbNet_create $block ${clock}_leaf_$leaf]
      $net setSigType CLOCK
      set buffer [odb::dbInst_create $block $buffer_master ${clock}_leaf_${leaf}_buffer]
      [$buffer findITerm X] connect $net
      set sum_x 0
      set sum_y 0
      set members [lrange $order [expr {$leaf * $size}] [expr {($leaf + 1) * $size - 1}]]
      foreach member $members {
        set register [lindex $member 1]
        set clock_pin [$register findITerm CLK]
        lappend old_nets [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $net
        lassign [$register getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      lappend leaves $buffer
    }

    foreach net [lsort -unique $old_nets] {
      remove_unloaded_tree_net $net
    }

    # tap, with the leaf delay first guessed and then measured
    estimate_parasitics -placement
    worst_slack -max
    lassign [[lindex $leaves 0] getLocation] leaf_x leaf_y
    set leaf_delay 0.25
    set tap ""
    set kept ""
    set early_tap ""
    for {set round 0} {$round < 3} {incr round} {
      set best ""
      foreach candidate $tree_nets {
        set driver [$candidate getFirstOutput]
        if {$candidate == $tap || $driver == "NULL"
            || [llength [$candidate getITerms]] - 1 + $leaf_count > 8
            || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
          continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        if {abs($driver_x - $leaf_x) + abs($driver_y - $leaf_y) > 800 * $dbu} {
          continue
        }
        set arrival [clock_arrival [[$driver getInst] getName]/X slow]
        if {$arrival == ""} {
          continue
        }
        set error [expr {abs($arrival + $leaf_delay - $all_mean)}]
        if {$best == "" || $error < $best_error} {
          set best $candidate
          set best_error $error
          set best_arrival $arrival
        }
      }
      if {$best == ""} {
        utl::error FLW 32 "$clock: no free tree net within 800 um of its registers"
      }
      foreach leaf $leaves {
        if {$tap != ""} {
          [$leaf findITerm A] disconnect
        }
        [$leaf findITerm A] connect $best
      }
      set tap $best
      estimate_parasitics -placement
      worst_slack -max
      set arrivals {}
      foreach member $order {
        lappend arrivals [clock_arrival [[lindex $member 1] getName]/CLK slow]
      }
      set arrival [mean $arrivals]
      if {$kept == "" || abs($arrival - $all_mean) < [lindex $kept 1]} {
        set kept [list $tap [expr {abs($arrival - $all_mean)}]]
      }
      if {$arrival < $all_mean && ($early_tap == "" || $arrival > [lindex $early_tap 1])} {
        set early_tap [list $tap $arrival]
      }
      puts [format "forwarded %s: %d registers on %d leaves, tap %s at %.3f ns, registers %.3f to %.3f ns, mean of all %.3f ns" \
        $clock [llength $order] $leaf_count [$tap getName] $best_arrival \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $all_mean]
      if {abs($arrival - $all_mean) < 0.1} {
        break
      }
      set leaf_delay [expr {$arrival - $best_arrival}]
    }
    # a group left late goes back to the latest tap that put it early, and gets delay stages below
    if {[lindex $kept 1] >= 0.08 && $early_tap != "" && [lindex $early_tap 0] != [lindex $kept 0]} {
      set kept [list [lindex $early_tap 0] [expr {$all_mean - [lindex $early_tap 1]}]]
    }
    if {[lindex $kept 0] != $tap} {
      foreach leaf $leaves {
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect [lindex $kept 0]
      }
      puts "forwarded $clock: back on [[lindex $kept 0] getName]"
    }

    # delay stages in front of early leaves
    # The taps in reach step by 0.3 ns or more, so the registers can stay that far from the mean (res_clk's
    # 0.31 to 0.39 ns early and dac_clk's 0.25 ns late in the tree of 2a09403), and the sixth run read the result
    # port's registers 0.55 ns early at sign-off. An early group gets sg13g2_buf_4 stages between its tap and its
    # leaves, which delay clock and data leaves alike. (A buf_2 stage gave its two leaves a slew of 0.32 ns.)
    estimate_parasitics -placement
    worst_slack -max
    set stages 0
    while {1} {
      set arrivals {}
      foreach member $order {
        lappend arrivals [clock_arrival [[lindex $member 1] getName]/CLK slow]
      }
      set early [expr {$all_mean - [mean $arrivals]}]
      if {$early < 0.08 || $stages == 8} {
        break
      }
      set from [[[lindex $leaves 0] findITerm A] getNet]
      set net [odb::dbNet_create $block ${clock}_leaf_delay_$stages]
      $net setSigType CLOCK
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${clock}_leaf_delay_${stages}_buffer]
      [$buffer findITerm A] connect $from
      [$buffer findITerm X] connect $net
      set sum_x 0
      set sum_y 0
      foreach leaf $leaves {
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect $net
        lassign [$leaf getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $leaves]}] [expr {$sum_y / [llength $leaves]}]
      $buffer setPlacementStatus PLACED
      incr stages
      estimate_parasitics -placement
      worst_slack -max
    }
    if {$stages > 0} {
      puts [format "forwarded %s: %d delay stages in front of the leaves, registers %.3f ns from the mean" \
        $clock $stages [expr {-$early}]]
    }
  }

  # outputs against the clock pin
  # irq must settle within the period of the clk_core pin, and its pad takes 4.7 ns into 10 pF at the slow corner,
  # so its register is clocked from the earliest free net of the tree through a chain of its own, a buffer every
  # 400 um at most. A leaf wire of 800 um to a tap near the register read 0.5 ns later extracted than estimated.
  # The register's inputs, a few status and mask bits, then get that much less time.
  set forwarded [forwarded_ports]
  set chain_master [[ord::get_db] findMaster sg13g2_buf_8]
  foreach port [all_outputs] {
    set port_name [get_full_name $port]
    if {[dict exists $forwarded $port_name]} {
      continue
    }
    set register [lindex [lindex [launch_path $port_name] 2] 0]
    set clock_pin [$register findITerm CLK]
    if {$clock_pin == "NULL"} {
      continue
    }
    set old_net [$clock_pin getNet]
    if {[lsearch -exact $tree_nets $old_net] < 0} {
      continue
    }
    set best ""
    foreach candidate $tree_nets {
      set driver [$candidate getFirstOutput]
      if {$candidate == $old_net || $driver == "NULL" || [llength [$candidate getITerms]] - 1 >= 8
          || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set arrival [clock_arrival [[$driver getInst] getName]/X slow]
      if {$arrival != "" && ($best == "" || $arrival < $best_arrival)} {
        set best $candidate
        set best_arrival $arrival
        lassign [[$driver getInst] getLocation] tap_x tap_y
      }
    }
    if {$best == ""} {
      puts "early output $port_name: no free tree net, left on [$old_net getName]"
      continue
    }
    set before [clock_arrival [$register getName]/CLK slow]
    lassign [$register getLocation] x y
    set stages [expr {max(1, int(ceil((abs($x - $tap_x) + abs($y - $tap_y)) / (400.0 * $dbu))))}]
    set from $best
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set net [odb::dbNet_create $block ${port_name}_clock_chain_$stage]
      $net setSigType CLOCK
      set buffer [odb::dbInst_create $block $chain_master ${port_name}_clock_chain_${stage}_buffer]
      [$buffer findITerm A] connect $from
      [$buffer findITerm X] connect $net
      $buffer setLocation [expr {round($tap_x + ($x - $tap_x) * $stage / double($stages))}] \
        [expr {round($tap_y + ($y - $tap_y) * $stage / double($stages))}]
      $buffer setPlacementStatus PLACED
      set from $net
    }
    $clock_pin disconnect
    $clock_pin connect $from
    remove_unloaded_tree_net $old_net
    estimate_parasitics -placement
    worst_slack -max
    puts [format "early output %s: register %s from %.3f to %.3f ns, tap %s at %.3f ns, %d buffers" $port_name \
      [$register getName] $before [clock_arrival [$register getName]/CLK slow] [$best getName] $best_arrival $stages]
  }

  # bessel branch
  # Each macro gets a buffer at its clock pin, fed from the ungated tree net whose arrival plus the branch's own delay
  # comes closest to 0.5 ns before the macro's read registers. The branch delay is first guessed, then measured.
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  worst_slack -max
  foreach macro $bessel_macros {
    set name [$macro getName]
    set index [string index $name [string first _ram_ $name]+5]
    set net [odb::dbNet_create $block bessel_clock_$index]
    $net setSigType CLOCK
    [$macro findITerm A_CLK] connect $net
    [$macro findITerm A_BIST_CLK] connect $net
    set buffer [odb::dbInst_create $block $buffer_master bessel_clkbuf_$index]
    [$buffer findITerm X] connect $net
    set pin_box [[$macro findITerm A_CLK] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {[[$macro getBBox] yMin] - 10 * $dbu}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set registers {}
    foreach pin [read_register_clock_pins $macro] {
      lappend registers [get_property [get_pins $pin] arrival_max_rise]
    }
    set target [expr {[mean $registers] - 0.5}]

    set branch_delay 0.25
    set tap ""
    for {set round 0} {$round < 3} {incr round} {
      set best ""
      foreach candidate $tree_nets {
        set loads [expr {[llength [$candidate getITerms]] - 1}]
        if {$loads >= 7 || $candidate == $tap} {
          continue
        }
        set driver [$candidate getFirstOutput]
        if {$driver == "NULL"} {
          continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        if {$distance > 400} {
          continue
        }
        set driver_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]
        set error [expr {abs([get_property [get_pins $driver_pin] arrival_max_rise] + $branch_delay - $target)}]
        if {$best == "" || $error < $best_error} {
          set best $candidate
          set best_error $error
          set best_arrival [get_property [get_pins $driver_pin] arrival_max_rise]
        }
      }
      if {$best == ""} {
        utl::error FLW 31 "$name: no ungated tree net within 400 um of its clock pin"
      }
      if {$tap != ""} {
        [$buffer findITerm A] disconnect
      }
      set tap $best
      [$buffer findITerm A] connect $tap
      estimate_parasitics -placement
      set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
      puts [format "bessel %s: tap %s at %.3f ns, clock %.3f ns, target %.3f ns" \
        $name [$tap getName] $best_arrival $arrival $target]
      if {abs($arrival - $target) < 0.1} {
        break
      }
      set branch_delay [expr {$arrival - $best_arrival}]
    }
  }

  # clock slew
  # The tap searches above hang gates, leaves and macro branches on tree nets up to 800 um away, and those wires
  # slow the edge at every sink of the net (0.64 ns at typical on a Bessel read register at global route). A clock
  # net with a sink over 0.18 ns at the slow corner gets a buffer that takes its sinks farther than 100 um from the
  # driver, placed at their centre.
  estimate_parasitics -placement
  worst_slack -max
  set split 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] != "CLOCK" || $driver == "NULL" || [[[$driver getInst] getMaster] isPad]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set worst 0.0
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin == "" || $pin == "NULL"} {
        continue
      }
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > 100 * $dbu} {
        lappend far $pin
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {$worst <= 0.18 || [llength $far] == 0} {
      continue
    }
    set count [llength $far]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $far \
      -location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]] \
      -buffer_name clock_split_$split -net_name clock_split_net_$split
    puts [format "clock slew: %s split, %d of its sinks moved, worst %.3f ns" [$net getName] $count $worst]
    incr split
  }
  estimate_parasitics -placement
  worst_slack -max

  detailed_placement
  global_connect
  estimate_parasitics -placement
  report_bessel_lead $bessel_macros slow
  stage_time bessel_branch $start
  write_db $build_dir/4_cts_tree.odb
}
if {[info exists ::env(STOP_AFTER_TREE)] && $::env(STOP_AFTER_TREE)} {
  exit
}

# setup repair
skip_port_paths
repair_timing -setup -setup_margin 0.0

# rebuffer chains
# Setup repair strings dozens of buf_1 rebuffer cells along a side path and then fails on it (-1.5 ns on the fit
# engine's sums), so every rebuffer that drives another is taken out, and setup is repaired again without buffering.
set chain {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver != "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
    lappend chain [[$driver getInst] getName] [$inst getName]
  }
}
set chain [lsort -unique $chain]
puts "rebuffer chains: [llength $chain] cells removed"
if {[llength $chain] > 0} {
  remove_buffers {*}$chain
}
repair_timing -setup -setup_margin 0.0 -skip_buffering
report_design_area
stage_time repair_setup $start

# hold repair
repair_hold -hold_margin 0.03 -max_buffer_percent 20
set cell_area [standard_cell_area]
set hold_area [standard_cell_area hold*]
puts [format "hold buffers: %.0f um2, %.1f%% of %.0f um2 of standard cells" \
  $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
report_design_area
stage_time repair_hold $start

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# reports
foreach corner {slow fast} {
  report_tree 4_cts $corner
  report_bessel_lead $bessel_macros $corner
  puts [format "timing 4_cts func %s: setup %.3f ns, tns %.1f ns, hold %.3f ns" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build_dir/reports/4_cts_func.rpt
report_checks -path_delay min -group_path_count 10 -corner fast >> $build_dir/reports/4_cts_func.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/reports/4_cts_func.rpt

write_db $build_dir/4_cts_func.odb
stage_time cts $start
