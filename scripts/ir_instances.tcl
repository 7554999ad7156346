set summary $::env(CHECK_SUMMARY)
set supply $::env(IR_SUPPLY)
set scale $::env(IR_SCALE)
set limit $::env(IR_LIMIT)
set block_ir $::env(IR_BLOCK)
set top_ir $::env(IR_TOP)
file mkdir [file dirname $summary]

proc stop {message} {
  puts "FAIL $message"
  set file [open $::summary w]
  puts $file "FAIL $message"
  close $file
  exit 1
}

# A header line, then one line per field list; a line that does not split into the
# header's fields stops the check.
proc read_table {path separator} {
  if {![file readable $path]} {
    stop "missing file $path"
  }
  set stream [open $path]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream
  set header [split [lindex $lines 0] $separator]
  set rows {}
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line $separator]
    if {[llength $fields] != [llength $header] || [string first \" $line] >= 0} {
      stop "line $number of $path is not a row of [llength $header] fields: $line"
    }
    set row {}
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  if {![llength $rows]} {
    stop "$path holds no row"
  }
  return [list $header $rows]
}

# POWER TABLES
# Columns instance, cell and total_w. Fill, decap and tap cells draw nothing and are left
# out of the drops. Instance names lose the escapes of their brackets.
proc power_table {path} {
  lassign [read_table $path \t] header rows
  foreach column {instance cell total_w} {
    if {$column ni $header} {
      stop "$path has no column '$column'"
    }
  }
  set cells {}
  set drawing {}
  set number 1
  foreach row $rows {
    incr number
    set inst [string map {\\ {}} [dict get $row instance]]
    set watts [dict get $row total_w]
    if {![string is double -strict $watts]} {
      stop "line $number of $path has power '$watts'"
    }
    dict set cells $inst [dict get $row cell]
    if {$watts > 0} {
      dict set drawing $inst 1
    }
  }
  return [list $cells $drawing]
}

# VOLTAGE FILES
# Each row is a supply pin of an instance: Instance, Terminal, Layer, X and Y location in
# um, and Voltage in V. The drop is taken from the supply on the power net and from 0 V
# on the ground net.
proc drops {folder net kind} {
  set path [file join $folder $net.voltage.csv]
  lassign [read_table $path ,] header rows
  foreach column {Instance Voltage {X location} {Y location}} {
    if {$column ni $header} {
      stop "$path has no column '$column'"
    }
  }
  set worst {}
  set least ""
  set number 1
  foreach row $rows {
    incr number
    set volts [dict get $row Voltage]
    if {![string is double -strict $volts] || $volts < -0.001 || $volts > $::supply + 0.001} {
      stop "line $number of $path has voltage '$volts', outside 0 to $::supply V"
    }
    set drop [expr {$kind eq "power" ? $::supply - $volts : $volts}]
    set inst [string map {\\ {}} [dict get $row Instance]]
    if {![dict exists $worst $inst] || $drop > [lindex [dict get $worst $inst] 0]} {
      dict set worst $inst [list $drop [dict get $row {X location}] [dict get $row {Y location}]]
    }
    if {$least eq "" || $drop < $least} {
      set least $drop
    }
  }

  # The net's source nodes sit at the supply. A file whose best node is far from it was
  # solved at another voltage, and its drops would be misread.
  if {$least > 0.01 * $::supply} {
    stop [format "%s: the best node is %.1f mV from the supply of %s V" $path [expr {1e3 * $least}] $::supply]
  }
  return $worst
}

# The worst drop among the instances that draw current: drop, instance, X and Y.
proc worst_of {drops drawing what} {
  set found {}
  dict for {inst entry} $drops {
    lassign $entry drop x y
    if {[dict exists $drawing $inst] && (![llength $found] || $drop > [lindex $found 0])} {
      set found [list $drop $inst $x $y]
    }
  }
  if {![llength $found]} {
    stop "no instance that draws current has a supply pin in $what"
  }
  return $found
}

proc percent {volts} {
  return [expr {100.0 * $volts * $::scale / $::supply}]
}

# BLOCK INSTANCES
# The top's power table names the instances of the block by their cell. They are left out
# of the top's own cells.
lassign [power_table $::env(IR_TILE_POWER)] -> block_drawing
set instances {}
if {$top_ir ne ""} {
  lassign [power_table $::env(IR_TOP_POWER)] top_cells top_drawing
  dict for {inst cell} $top_cells {
    if {$cell eq $block_ir} {
      lappend instances $inst
      dict unset top_drawing $inst
    }
  }
  if {[llength $instances] != $::env(IR_BLOCK_COUNT)} {
    stop "[llength $instances] instances of $block_ir in $::env(IR_TOP_POWER), expected $::env(IR_BLOCK_COUNT)"
  }
}

# DROP BY RAIL
# The drops of both runs are at the virus power. Static drop is linear in the load current
# when the sources are fixed, so each is scaled by IR_SCALE. An instance's own drop is the
# worst of the top at its supply pins plus the worst inside the block's own run.
set lines [list [format "%-4s %-22s %9s %9s %12s %7s" rail instance top block "sum x$scale" share]]
set missed {}
foreach {net kind} [list $::env(IR_POWER_NET) power $::env(IR_GROUND_NET) ground] {
  lassign [worst_of [drops $::env(IR_TILE) $net $kind] $block_drawing $::env(IR_TILE)/$net.voltage.csv] \
    block_drop block_worst x y
  set places [list "$block_ir worst at $block_worst ($x, $y)"]
  set results {}
  if {$top_ir eq ""} {
    lappend results [list $block_ir 0.0 $block_drop]
  } else {
    set top_drops [drops $top_ir $net $kind]
    foreach inst $instances {
      if {![dict exists $top_drops $inst]} {
        stop "$top_ir/$net.voltage.csv has no supply pin of $inst"
      }
      lappend results [list $inst [lindex [dict get $top_drops $inst] 0] $block_drop]
    }
    lassign [worst_of $top_drops $top_drawing $top_ir/$net.voltage.csv] top_drop top_worst x y
    lappend results [list "top cells" $top_drop 0.0]
    lappend places "top cells worst at $top_worst ($x, $y)"
  }
  foreach result $results {
    lassign $result name top block
    set share [percent [expr {$top + $block}]]
    lappend lines [format "%-4s %-22s %6.2f mV %6.2f mV %9.2f mV %6.2f%%" $net $name \
      [expr {1e3 * $top}] [expr {1e3 * $block}] [expr {1e3 * $scale * ($top + $block)}] $share]
    if {$share > $limit} {
      lappend missed [format "%s %s %.2f%%" $net $name $share]
    }
  }
  foreach place $places {
    lappend lines "     $place"
  }
}
lappend lines "Drops are the virus power's times $scale, against $limit% of $supply V."
foreach miss $missed {
  lappend lines "MISS $miss above $limit%"
}
if {![llength $missed]} {
  lappend lines "PASS every rail within $limit% of $supply V"
}
set file [open $summary w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
