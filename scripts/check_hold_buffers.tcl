set database $::env(HOLD_DB)
set limit 8.0

proc cannot_run { text } {
  puts "FAIL hold_buffers: $text"
  exit 1
}

proc tally { name type area } {
  upvar $name table
  lassign [expr {[dict exists $table $type] ? [dict get $table $type] : {0 0.0}}] number sum
  dict set table $type [list [incr number] [expr {$sum + $area}]]
}

if {![file exists $database]} {
  cannot_run "no database $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "checking [file tail $database]"

# repair_timing -hold names each buffer it inserts hold<n>, and the routed repair's delay cells are eco_hold_<n>
set hold_area 0.0
set hold_count 0
set hold_kinds {hold 0 eco_hold 0}
set hold_masters {}
set counted {}
set left_out {}
set clock_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match clkbuf_* [$inst getName]]} {
    incr clock_buffers
  }

  # fill, decap, antenna diodes, macros, pads and covers left out
  if {[lsearch {CORE CORE_TIEHIGH CORE_TIELOW} $type] < 0} {
    tally left_out $type $area
    continue
  }
  tally counted $type $area
  if {[regexp {^(hold)[0-9]+$|^(eco_hold)_[0-9_]+$} [$inst getName] -> repair eco]} {
    dict incr hold_kinds "$repair$eco"
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [$master getName]
  }
}

set cell_count 0
set cell_area 0.0
dict for {type entry} $counted {
  incr cell_count [lindex $entry 0]
  set cell_area [expr {$cell_area + [lindex $entry 1]}]
  puts [format "counted %-16s %7d cells %12.0f um2" $type {*}$entry]
}
dict for {type entry} $left_out {
  puts [format "not counted %-12s %7d cells %12.0f um2" $type {*}$entry]
}

if {$cell_count == 0} {
  cannot_run "no standard cells in [file tail $database]"
}
if {$clock_buffers == 0} {
  cannot_run "no clock tree (no clkbuf_* instances), so hold repair has not run on [file tail $database]"
}

# A database after the tree without any hold<n> instance is taken as a change of naming rather than as 0%, so that
# renamed hold buffers cannot pass unseen.
if {$hold_count == 0} {
  cannot_run "no hold<n> instances after the clock tree ($clock_buffers clock buffers), so the hold buffers were not found"
}

set share [expr {100.0 * $hold_area / $cell_area}]
set text [format "%d hold buffers (%d hold<n>, %d eco_hold_<n>; %s), %.0f um2, %.2f%% of %.0f um2 in %d standard cells, limit %.1f%%" \
  $hold_count [dict get $hold_kinds hold] [dict get $hold_kinds eco_hold] \
  [join [lmap {name number} $hold_masters {format "%d %s" $number $name}] ", "] \
  $hold_area $share $cell_area $cell_count $limit]
if {$share >= $limit} {
  puts "FAIL hold_buffers: $text"
  exit 1
}
puts "PASS hold_buffers: $text"
