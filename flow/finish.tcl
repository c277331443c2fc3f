source [file join [file dirname [info script]] setup.tcl]
set start [clock seconds]

read_db $::env(FINISH_DB)
set block [ord::get_db_block]

# every cell placed
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  utl::error FLW 60 "$unplaced instances are not placed"
}

# the stream takes the die size from the DEF, so the die must start at the origin
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  utl::error FLW 61 "die does not start at the origin"
}

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] == "SIGNAL" && [$net getWire] != "NULL"} {
    incr routed
  }
}
puts "finish: [llength [$block getInsts]] instances, $routed routed signal nets"

write_db $build_dir/final.odb
write_def $build_dir/final.def
stage_time finish $start
