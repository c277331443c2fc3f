# puts a delay cell named as hold repair names it in front of the D pin of flops, until they reach SHARE percent
# NAMING eco gives the routed repair's names (eco_hold_<n>) instead of repair_timing's (hold<n>)
read_db $::env(CASE_IN)
set eco_names [expr {[info exists ::env(NAMING)] && $::env(NAMING) == "eco"}]
set block [ord::get_db_block]
set share $::env(SHARE)
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]

set cell_area 0.0
set hold_area 0.0
set index 0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell getType] != "CORE"} {
    continue
  }
  set area [expr {double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold([0-9]+)$|^eco_hold_([0-9]+)$} [$inst getName] -> number eco_number]} {
    set number [expr {$number ne "" ? $number : $eco_number}]
    set hold_area [expr {$hold_area + $area}]
    set index [expr {max($index, $number)}]
  }
}

set added 0
foreach inst [$block getInsts] {
  if {100.0 * $hold_area / $cell_area > $share} {
    break
  }
  set data [$inst findITerm D]
  if {[$inst findITerm CLK] == "NULL" || $data == "NULL" || [$data getNet] == "NULL"} {
    continue
  }
  set net [$data getNet]
  incr index
  set buffer [odb::dbInst_create $block $master [expr {$eco_names ? "eco_hold_$index" : "hold$index"}]]
  set output [odb::dbNet_create $block net_hold$index]
  $data disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $data connect $output
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set hold_area [expr {$hold_area + $buffer_area}]
  set cell_area [expr {$cell_area + $buffer_area}]
  incr added
}
if {100.0 * $hold_area / $cell_area <= $share} {
  utl::error FLW 60 "only [format %.1f [expr {100.0 * $hold_area / $cell_area}]]% after $added delay cells"
}
puts [format "hold case: %d delay cells added, hold area %.0f um2 of %.0f um2" $added $hold_area $cell_area]
write_db $::env(CASE_OUT)
