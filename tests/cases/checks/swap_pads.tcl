# swaps the places of the two pads named in PADS
read_db $::env(CASE_IN)
set block [ord::get_db_block]
lassign $::env(PADS) first second
set a [$block findInst $first]
set b [$block findInst $second]
if {$a == "NULL" || $b == "NULL" || [[$a getMaster] getName] != [[$b getMaster] getName]} {
  utl::error FLW 63 "$first and $second are not two pads of one kind"
}
# fixed instances cannot move
set status [$a getPlacementStatus]
$a setPlacementStatus PLACED
$b setPlacementStatus PLACED
set place_a [$a getLocation]
set orient_a [$a getOrient]
$a setOrient [$b getOrient]
$a setLocation {*}[$b getLocation]
$b setOrient $orient_a
$b setLocation {*}$place_a
$a setPlacementStatus $status
$b setPlacementStatus $status
puts "pad case: $first and $second swapped"
write_db $::env(CASE_OUT)
