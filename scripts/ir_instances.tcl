set summary $::env(CHECK_SUMMARY)
set supply $::env(IR_SUPPLY)
set scale $::env(IR_SCALE)
set limit $::env(IR_LIMIT)
set block_ir $::env(IR_BLOCK)
set top_ir $::env(IR_TOP)
set table [expr {[info exists ::env(IR_TABLE)] ? $::env(IR_TABLE) : ""}]
set pictures [expr {[info exists ::env(IR_PICTURES)] ? $::env(IR_PICTURES) : ""}]
file mkdir [file dirname $summary]
source [file join [file dirname [info script]] ir_maps.tcl]

proc stop {message} {
  puts "FAIL $message"
  set file [open $::summary w]
  puts $file "FAIL $message"
  close $file
  exit 1
}

# A line that does not split into the header's fields stops the check.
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

# Worst drop among the instances that draw current, as drop, instance, X and Y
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

# LAYOUTS
# The die area of a DEF in um, and the placement of every instance of $cell. Reading ends
# with the components, or where they begin when no cell is asked for.
proc def_layout {path cell} {
  if {![file readable $path]} {
    stop "missing file $path"
  }
  set stream [open $path]
  set units ""
  set area ""
  set placed {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)} $line -> units]} {
      continue
    }
    if {[regexp {^\s*DIEAREA\s+(.*);} $line -> corners]} {
      set xs {}
      set ys {}
      foreach {x y} [regexp -all -inline -- {-?[0-9]+} $corners] {
        lappend xs $x
        lappend ys $y
      }
      set area [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
      continue
    }
    if {($cell eq "" && [regexp {^\s*COMPONENTS\s} $line]) || [regexp {^\s*END\s+COMPONENTS} $line]} {
      break
    }
    if {$cell ne "" && [string first " $cell " $line] >= 0 && [regexp \
        {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s*([A-Z]+)} \
        $line -> inst master x y orient] && $master eq $cell} {
      dict set placed [string map {\\ {}} $inst] [list $x $y $orient]
    }
  }
  close $stream
  if {$units eq "" || $area eq ""} {
    stop "$path has no [expr {$units eq "" ? "UNITS DISTANCE MICRONS" : "DIEAREA"}] line"
  }
  set placed [dict map {inst entry} $placed {
    lassign $entry x y orient
    list [expr {double($x) / $units}] [expr {double($y) / $units}] $orient
  }]
  return [list [lmap value $area {expr {double($value) / $units}}] $placed]
}

# Between the tile's frame and the die. Each orientation that a tile can take is its own
# inverse, so one proc turns offsets both ways.
proc tile_turn {orient u v} {
  lassign $::tile_area x0 y0 x1 y1
  switch $orient {
    N {return [list $u $v]}
    FS {return [list $u [expr {$y1 - $y0 - $v}]]}
    FN {return [list [expr {$x1 - $x0 - $u}] $v]}
    S {return [list [expr {$x1 - $x0 - $u}] [expr {$y1 - $y0 - $v}]]}
  }
  stop "orientation $orient of a tile instance is not one of N, FS, FN and S"
}

proc die_point {placement x y} {
  lassign $placement left bottom orient
  lassign [tile_turn $orient [expr {$x - [lindex $::tile_area 0]}] [expr {$y - [lindex $::tile_area 1]}]] u v
  return [list [expr {$left + $u}] [expr {$bottom + $v}]]
}

proc tile_point {placement x y} {
  lassign $placement left bottom orient
  lassign [tile_turn $orient [expr {$x - $left}] [expr {$y - $bottom}]] u v
  return [list [expr {[lindex $::tile_area 0] + $u}] [expr {[lindex $::tile_area 1] + $v}]]
}

proc instance_box {placement} {
  lassign $::tile_area x0 y0 x1 y1
  lassign $placement left bottom
  return [list $left $bottom [expr {$left + $x1 - $x0}] [expr {$bottom + $y1 - $y0}]]
}

# BUMPS
# The top's supply sources, written by scripts/bumps.tcl: the bump size on its second line
# and a comment with each bump's centre ahead of its points.
proc read_bumps {path} {
  if {![file readable $path]} {
    stop "missing file $path"
  }
  set stream [open $path]
  set size ""
  set net ""
  set bumps {}
  while {[gets $stream line] >= 0} {
    regexp {^# [0-9]+ bumps of ([0-9.]+) um} $line -> size
    regexp {^sources\.(\S+) = \[} $line -> net
    if {[regexp {# bump at \((-?[0-9.]+), (-?[0-9.]+)\)} $line -> x y]} {
      lappend bumps [list $net $x $y]
    }
  }
  close $stream
  if {$size eq ""} {
    stop "$path gives no bump size"
  }
  foreach rail [list $::env(IR_POWER_NET) $::env(IR_GROUND_NET)] {
    if {[lsearch -exact -index 0 $bumps $rail] < 0} {
      stop "$path has no $rail bump"
    }
  }
  return [list $size $bumps]
}

# The bump centres of one rail over an instance, in the tile's frame.
proc bumps_over {placement bumps net} {
  lassign [instance_box $placement] left bottom right top
  set over {}
  foreach bump $bumps {
    lassign $bump rail x y
    if {$rail eq $net && $x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      lappend over [tile_point $placement $x $y]
    }
  }
  return [lsort -real -index 0 $over]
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

# PLACEMENTS
# The tile alone keeps its own frame. At the top each instance is placed from the top's
# DEF, and its bumps are those whose centre lies on it.
lassign [def_layout $::env(IR_TILE_DEF) ""] tile_area
set placements [dict create $block_ir [list [lindex $tile_area 0] [lindex $tile_area 1] N]]
set bump_size 0
set bumps {}
if {$top_ir ne ""} {
  lassign [def_layout $::env(IR_TOP_DEF) $block_ir] die_area placed
  set placements {}
  foreach inst [lsort -dictionary $instances] {
    if {![dict exists $placed $inst]} {
      stop "$inst has no placement in $::env(IR_TOP_DEF)"
    }
    dict set placements $inst [dict get $placed $inst]
  }
  set instances [dict keys $placements]
  lassign [read_bumps $::env(IR_BUMPS)] bump_size bumps
}

# DROP BY RAIL
# The drops of both runs are at the virus power. Static drop is linear in the load current
# when the sources are fixed, so each is scaled by IR_SCALE. An instance's own drop is the
# worst of the top at its supply pins plus the worst inside the block's own run, placed at
# the block's worst cell.
set lines [list [format "%-4s %-22s %9s %9s %12s %7s" rail instance top block "sum x$scale" share]]
set missed {}
set rows {}
set maps {}
foreach {net kind} [list $::env(IR_POWER_NET) power $::env(IR_GROUND_NET) ground] {
  set tile_drops [drops $::env(IR_TILE) $net $kind]
  lassign [worst_of $tile_drops $block_drawing $::env(IR_TILE)/$net.voltage.csv] block_drop block_worst x y
  set block_place [list $x $y]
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
    set top_place [list $x $y]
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
    if {$name eq "top cells"} {
      lappend rows [list $net $name $top $block $top_place [llength [lsearch -all -exact -index 0 $bumps $net]]]
    } else {
      set placement [dict get $placements $name]
      lappend rows [list $net $name $top $block [die_point $placement {*}$block_place] \
        [bumps_over $placement $bumps $net]]
    }
  }
  foreach place $places {
    lappend lines "     $place"
  }

  # DROP MAPS
  # The instance whose pins see the top's worst drop, as it is placed, and the top with
  # each tile's area at the top's worst drop at its pins.
  if {$pictures eq ""} {
    continue
  }
  file mkdir $pictures
  set worst [lindex [lsort -real -decreasing -index 1 [lsearch -all -inline -not -exact -index 0 $results "top cells"]] 0]
  lassign $worst worst_name worst_top
  set placement [dict get $placements $worst_name]
  set points {}
  dict for {inst entry} $tile_drops {
    lassign $entry drop x y
    lappend points {*}[die_point $placement $x $y] [expr {$scale * ($worst_top + $drop)}]
  }
  set values [lmap {x y value} $points {set value}]
  set picture [dict create region [instance_box $placement] step 0.27 points $points fills {} outlines {} \
    bumps [lmap bump $bumps {list {*}$bump $bump_size}] mark [die_point $placement {*}$block_place] \
    low [tcl::mathfunc::min {*}$values] high [tcl::mathfunc::max {*}$values]]
  set path [file join $pictures ir_tile_$net.png]
  draw_map $path $picture
  lappend maps [list $path $net $worst_name $worst_top [dict get $picture low] [dict get $picture high]]
  if {$top_ir eq ""} {
    continue
  }
  set points {}
  dict for {inst entry} $top_drops {
    if {![dict exists $placements $inst]} {
      lassign $entry drop x y
      lappend points $x $y [expr {$scale * $drop}]
    }
  }
  set fills [lmap inst $instances {
    list {*}[instance_box [dict get $placements $inst]] [expr {$scale * [lindex [dict get $top_drops $inst] 0]}]
  }]
  set values [concat [lmap {x y value} $points {set value}] [lmap fill $fills {lindex $fill 4}]]
  set picture [dict create region $die_area step 1.0 points $points fills $fills \
    outlines [lmap fill $fills {lrange $fill 0 3}] bumps [lmap bump $bumps {list {*}$bump $bump_size}] \
    mark $top_place low [tcl::mathfunc::min {*}$values] high [tcl::mathfunc::max {*}$values]]
  set path [file join $pictures ir_top_$net.png]
  draw_map $path $picture
  lappend maps [list $path $net "top cells" 0.0 [dict get $picture low] [dict get $picture high]]
}

# SUMMARY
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

# HAND-OFF TABLE
# reStructuredText for the documents, with the run folders that it was made from.
if {$table eq ""} {
  exit 0
}

proc run_label {folder what} {
  set run [file dirname $folder]
  set label "``$run`` ($what"
  set report [file join $run report.json]
  if {[file readable $report]} {
    set stream [open $report]
    if {[regexp {"verdict":\s*"([A-Z]+)"} [read $stream] -> verdict]} {
      append label ", SIGNOFF $verdict"
    }
    close $stream
  }
  return "$label)"
}

proc relative_path {folder path} {
  set from [file split [file normalize $folder]]
  set to [file split [file normalize $path]]
  while {[llength $from] && [lindex $from 0] eq [lindex $to 0]} {
    set from [lrange $from 1 end]
    set to [lrange $to 1 end]
  }
  return [join [concat [lrepeat [llength $from] ..] $to] /]
}

proc millivolts {volts} {
  return [format "%.2f mV (%.2f%%)" [expr {1e3 * $volts}] [expr {100.0 * $volts / $::supply}]]
}

set runs [run_label $::env(IR_TILE) tile]
set run_names "Run ``[file tail [file dirname $::env(IR_TILE)]]``"
if {$top_ir ne ""} {
  append runs " and [run_label $top_ir top]"
  set run_names "Runs [string range $run_names 4 end] and ``[file tail [file dirname $top_ir]]``"
}
set limit_mv [format %.1f [expr {10.0 * $limit * $supply}]]
set text [list "Static IR drop by instance" "==========================" ""]
if {$top_ir ne ""} {
  lappend text "Each row gives the worst static drop of one rail at $scale times the virus power, against $limit% of $supply V ($limit_mv mV). For a tile instance the drop is the worst drop of the top grid at the supply pins of the instance plus the worst drop inside the tile, which the tile run computes with the tile fed at its supply pins. The sum bounds the drop of every cell in that instance, and its place is the worst tile cell as placed in that instance. Both parts are given at the virus power. Bump centres are in tile coordinates (x from the west edge, y from the pin edge), and places are in die coordinates (um)."
} else {
  lappend text "Each row gives the worst static drop of one rail in the tile alone at $scale times the virus power, against $limit% of $supply V ($limit_mv mV). The tile run feeds the tile at its supply pins. Since no top run was given, the table has no top part and no bumps, and places are in tile coordinates (x from the west edge, y from the pin edge). The tile part is given at the virus power."
}
lappend text "" ".. list-table:: Static IR drop at $scale times the virus power" "   :header-rows: 1" ""
set header [list rail instance "bumps of the rail over it (um)" "top part at the pins" "tile part" \
  "worst drop" "worst drop (% of VDD)" "place of the worst (um)" "within $limit%"]
set cells [list $header]
foreach row $rows {
  lassign $row net name top block place over
  set sum [expr {$top + $block}]
  if {$name eq "top cells"} {
    set bumps_text "all $over"
    set block_text none
  } else {
    set bumps_text [expr {[llength $over] ? [join [lmap bump $over {format "(%.2f, %.2f)" {*}$bump}] ", "] : "none"}]
    set block_text [millivolts $block]
  }
  set top_text [expr {$top_ir eq "" ? "none" : [millivolts $top]}]
  lappend cells [list $net [expr {$name eq "top cells" ? "top cells" : "``$name``"}] $bumps_text $top_text $block_text \
    [format "%.2f mV" [expr {1e3 * $scale * $sum}]] [format "%.2f%%" [percent $sum]] \
    [format "(%.2f, %.2f)" {*}$place] [expr {[percent $sum] > $limit ? "no" : "yes"}]]
}
foreach cells_row $cells {
  set first 1
  foreach cell $cells_row {
    lappend text [expr {$first ? "   * - $cell" : "     - $cell"}]
    set first 0
  }
}

if {[llength $maps]} {
  lappend text "" "Drop maps" "---------" ""
  set pixels [expr {$top_ir eq "" ? "0.27 um a pixel" : "0.27 um a pixel for the tile and 1 um for the top"}]
  set legend "Each map shows one rail at $scale times the virus power, at $pixels. The colour runs linearly from pale yellow at the lowest figure of the caption to dark red at the highest, as in the bar under the map, and grey holds no cell. A black ring marks the worst cell that draws current."
  if {$top_ir ne ""} {
    append legend " VDD bumps are outlined in blue and VSS bumps in green, and tile outlines are dark grey. In the top map each tile area shows the worst top drop at the supply pins of that instance."
  }
  lappend text $legend
  foreach map $maps {
    lassign $map path net name top low high
    set scale_text [format "Lowest %.2f mV, highest %.2f mV. %s." [expr {1e3 * $low}] [expr {1e3 * $high}] $run_names]
    if {$name eq "top cells"} {
      set caption "$net of the top. $scale_text"
    } elseif {$top_ir eq ""} {
      set caption "$net of the tile alone, in tile coordinates. $scale_text"
    } else {
      lassign [dict get $placements $name] left bottom orient
      set caption [format "%s of ``%s`` (%s at (%.3f, %.3f) um), the instance with the worst top drop on %s at its pins. The map adds the %.2f mV of the top at the pins to the tile drop. %s" \
        $net $name [dict get {N R0 FS MX FN MY S R180} $orient] $left $bottom $net [expr {1e3 * $scale * $top}] $scale_text]
    }
    lappend text "" ".. figure:: [relative_path [file dirname $table] $path]" "" "   $caption"
  }
}
lappend text "" "This page is generated by ``make ir-instances`` from the sign-off [expr {$top_ir eq "" ? "run" : "runs"}] $runs."
file mkdir [file dirname $table]
set file [open $table w]
puts $file [join $text \n]
close $file
puts "hand-off table in $table"
