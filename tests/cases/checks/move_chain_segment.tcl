# moves LENGTH flops from the middle of scan chain FROM into chain TO, which leaves both chains whole but unequal
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set length $::env(LENGTH)

proc repeater { inst } {
  regexp {_(buf|dly)} [[$inst getMaster] getName]
}

# the scan input pin of each stage of a chain, in shift order, through buffers between stages
proc chain_inputs { chain } {
  set block [ord::get_db_block]
  set net [[[$block findInst pad_adc_data_$chain] findITerm p2c] getNet]
  set inputs {}
  while {1} {
    set next ""
    set nets [list $net]
    while {[llength $nets] > 0 && $next == ""} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin == "SCD" || ($pin == "D" && [[$inst getMaster] findMTerm GATE_N] != "NULL")} {
          set next $iterm
          break
        }
        if {[repeater $inst]} {
          lappend nets [[$inst findITerm X] getNet]
        }
      }
    }
    if {$next == ""} {
      return $inputs
    }
    lappend inputs $next
    set net [[[$next getInst] findITerm Q] getNet]
  }
}

set source [chain_inputs $::env(FROM)]
set target [chain_inputs $::env(TO)]
if {[llength $source] < 2 * $length || [llength $target] < 2} {
  utl::error FLW 64 "chains of [llength $source] and [llength $target] stages are too short"
}

# a run of flops without a lockup latch, from the middle of the chain
set start [expr {[llength $source] / 4}]
while {1} {
  set latches 0
  foreach iterm [lrange $source $start [expr {$start + $length}]] {
    if {[[$iterm getMTerm] getName] != "SCD"} {
      incr latches
    }
  }
  if {$latches == 0} {
    break
  }
  incr start
  if {$start + $length >= [llength $source]} {
    utl::error FLW 65 "no run of $length flops in chain $::env(FROM)"
  }
}
set first [lindex $source $start]
set after [lindex $source [expr {$start + $length}]]
set landing [lindex $target [expr {[llength $target] / 2}]]

set before_net [$first getNet]
set end_net [$after getNet]
set landing_net [$landing getNet]
$after disconnect
$after connect $before_net
$first disconnect
$first connect $landing_net
$landing disconnect
$landing connect $end_net
puts "chain case: $length flops from [[$first getInst] getName] moved from chain $::env(FROM) to chain $::env(TO) before [[$landing getInst] getName]"
write_db $::env(CASE_OUT)
