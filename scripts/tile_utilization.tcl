set summary $::env(CHECK_SUMMARY)
set limit $::env(UTIL_LIMIT)
file mkdir [file dirname $summary]

proc stop {message} {
  puts "FAIL $message"
  set file [open $::summary w]
  puts $file "FAIL $message"
  close $file
  exit 1
}

if {![file readable $::env(UTIL_DB)]} {
  stop "missing file $::env(UTIL_DB)"
}
read_db $::env(UTIL_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ROUTING
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {!$routed} {
  stop "[$block getName] in $::env(UTIL_DB) has no routed signal net"
}

# AREA BY KIND
# Fill and decap cells (CORE SPACER) are left out, taps (CORE WELLTAP) are shown apart.
set area [dict create cells 0.0 taps 0.0 fill 0.0]
set count [dict create cells 0 taps 0 fill 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || ![string match CORE* $type]} {
    stop "[$inst getName] of [$master getName] ($type) is no standard cell"
  }
  if {![$inst isPlaced]} {
    stop "[$inst getName] is not placed"
  }
  switch $type {
    CORE_SPACER {set kind fill}
    CORE_WELLTAP {set kind taps}
    default {set kind cells}
  }
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
if {$core_area <= 0} {
  stop "[$block getName] has no core area"
}

# UTILIZATION
set with_taps [expr {100.0 * ([dict get $area cells] + [dict get $area taps]) / $core_area}]
set cells_only [expr {100.0 * [dict get $area cells] / $core_area}]
set lines {}
lappend lines [format "core %.2f x %.2f um, %.1f um2, %d routed signal nets" \
  [expr {double([$core dx]) / $micron}] [expr {double([$core dy]) / $micron}] $core_area $routed]
lappend lines [format "cells %d, %.1f um2 (%.1f%% of the core)" [dict get $count cells] [dict get $area cells] $cells_only]
lappend lines [format "taps %d, %.1f um2" [dict get $count taps] [dict get $area taps]]
lappend lines [format "fill and decap %d, %.1f um2, left out" [dict get $count fill] [dict get $area fill]]
lappend lines [format "utilization with taps %.1f%%" $with_taps]
if {$with_taps > $limit} {
  lappend lines [format "MISS utilization %.1f%% above %s%%" $with_taps $limit]
} else {
  lappend lines [format "PASS utilization %.1f%% within %s%%" $with_taps $limit]
}
set file [open $summary w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
