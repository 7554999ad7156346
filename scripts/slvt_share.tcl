set summary $::env(CHECK_SUMMARY)
set limit $::env(SLVT_LIMIT)
file mkdir [file dirname $summary]

proc stop {message} {
  puts "FAIL $message"
  set file [open $::summary w]
  puts $file "FAIL $message"
  close $file
  exit 1
}

# DATABASES
# SLVT_DB is the level itself, SLVT_BLOCKS the databases of its hardened blocks, which
# are matched to the level's block masters by name.
foreach file [concat $::env(SLVT_DB) $::env(SLVT_BLOCKS)] {
  if {![file readable $file]} {
    stop "missing file $file"
  }
}
read_db $::env(SLVT_DB)
set level [ord::get_db_block]
set blocks {}
foreach file $::env(SLVT_BLOCKS) {
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set block [[$database getChip] getBlock]
  dict set blocks [$block getName] $block
}

# CELLS BY KIND
# Fill and decap cells (CORE SPACER) and taps (CORE WELLTAP) are counted apart and left
# out of the share. A block instance counts with every cell of its own database.
proc count {block} {
  set counts [dict create cells 0 slvt 0 fill 0 taps 0 unplaced 0]
  set instances {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {![$inst isPlaced]} {
      dict incr counts unplaced
    }
    if {[$master isBlock]} {
      dict incr instances $name
    } elseif {$type eq "CORE_SPACER"} {
      dict incr counts fill
    } elseif {$type eq "CORE_WELLTAP"} {
      dict incr counts taps
    } elseif {[string match CORE* $type] && [regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      dict incr counts cells
      if {$flavour eq "SL"} {
        dict incr counts slvt
      }
    } else {
      stop "[$inst getName] of $name ($type) is no kit cell of a known flavour"
    }
  }
  return [list $counts $instances]
}

set rows {}
set total [dict create cells 0 slvt 0 fill 0 taps 0]
lassign [count $level] counts instances
lappend rows [list [$level getName] 1 $counts]
dict for {name copies} $instances {
  if {![dict exists $blocks $name]} {
    stop "no database given for the $copies instances of block $name"
  }
  lassign [count [dict get $blocks $name]] block_counts inner
  if {[dict size $inner]} {
    stop "block $name holds blocks of its own, which this count does not follow"
  }
  lappend rows [list $name $copies $block_counts]
}

# SHARE
set lines [list [format "%-12s %6s %9s %9s %7s %9s %7s" level copies cells SLVT share fill taps]]
foreach row $rows {
  lassign $row name copies counts
  if {[dict get $counts unplaced]} {
    stop "[dict get $counts unplaced] instances of $name are not placed"
  }
  foreach key {cells slvt fill taps} {
    dict incr total $key [expr {$copies * [dict get $counts $key]}]
  }
  lappend lines [format "%-12s %6d %9d %9d %6.1f%% %9d %7d" $name $copies \
    [dict get $counts cells] [dict get $counts slvt] \
    [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}] \
    [dict get $counts fill] [dict get $counts taps]]
}
if {![dict get $total cells]} {
  stop "no logic cell found"
}
set share [expr {100.0 * [dict get $total slvt] / [dict get $total cells]}]
lappend lines [format "%-12s %6s %9d %9d %6.1f%% %9d %7d" "all placed" "" \
  [dict get $total cells] [dict get $total slvt] $share [dict get $total fill] [dict get $total taps]]
lappend lines "Fill, decap and tap cells are left out of the share."
if {$share > $limit} {
  lappend lines [format "MISS SLVT share %.1f%% above %s%%" $share $limit]
} else {
  lappend lines [format "PASS SLVT share %.1f%% within %s%%" $share $limit]
}
set file [open $summary w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
