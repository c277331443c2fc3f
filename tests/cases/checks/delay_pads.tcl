# delays the pads named in PADS by a chain of delay cells between each pad and the register that drives it
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set stages $::env(STAGES)
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

foreach name $::env(PADS) {
  set pad [$block findInst $name]
  if {$pad == "NULL"} {
    utl::error FLW 61 "no pad $name"
  }
  set input [$pad findITerm c2p]
  set net [$input getNet]
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} {
    utl::error FLW 62 "[$net getName] has no driver"
  }
  lassign [[$driver getInst] getLocation] x y
  $input disconnect
  for {set index 0} {$index < $stages} {incr index} {
    set cell [odb::dbInst_create $block $master delay_case_${name}_$index]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block delay_case_${name}_net_$index]
    [$cell findITerm X] connect $net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  $input connect $net
  puts "delay case: $stages sg13g2_dlygate4sd3_1 between [[$driver getInst] getName] and $name"
}
write_db $::env(CASE_OUT)
