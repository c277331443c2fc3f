# adds unconnected sg13g2_buf_16 cells to a floorplan database until its standard cells grow by GROWTH percent
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_16]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    set cell_area [expr {$cell_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  }
}
set buffer_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
set count [expr {int(ceil($cell_area * $::env(GROWTH) / 100.0 / $buffer_area))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master growth_case_$index
}
puts [format "growth case: %d sg13g2_buf_16 added to %.0f um2 of standard cells" $count $cell_area]
write_db $::env(CASE_OUT)
