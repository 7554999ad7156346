set summary $::env(FLAT_OUT)/summary.txt
source [file join [file dirname [info script]] flat_load.tcl]
set block_target $::env(SKEW_BLOCK_TARGET)
set level_target $::env(SKEW_TARGET)

# Launching edge of a clock pin, from the cell's clock-to-output arc
proc active_edge {vertex} {
  set edges [$vertex out_edge_iterator]
  set active ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

# Block instance that holds a register, or the level itself
proc group_of {name} {
  foreach inst $::block_instances {
    if {[string first "$inst/" $name] == 0} {
      return $inst
    }
  }
  return $::design
}

# CLOCK ARRIVALS
# Each register's latency is taken at its active edge, midway between the early and the
# late arrival, so that the derates do not count as skew.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if {[llength $clocks] != 1 || $edge eq ""} {
    lappend unclocked $name
    continue
  }
  set clock [get_name $clocks]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    if {$path eq "NULL"} {
      break
    }
    lappend times [expr {[$path arrival] - [[$path start_path] arrival]}]
  }
  if {[llength $times] != 2} {
    lappend unclocked $name
    continue
  }
  set latency [sta::time_sta_ui [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]
  dict lappend arrivals $clock [list $latency $name [group_of $name] [get_full_name $inst]]
}
if {[llength $unclocked]} {
  stop "[llength $unclocked] register clock pins have no single clock or active edge, first [lindex $unclocked 0]"
}
if {![info exists arrivals]} {
  stop "no register clock pin has a propagated clock"
}

# SPREAD BY GROUP
set lines {}
set missed {}
proc spread {clock scope entries target} {
  set sorted [lsort -real -index 0 $entries]
  lassign [lindex $sorted 0] early early_pin
  lassign [lindex $sorted end] late late_pin
  set skew [expr {$late - $early}]
  lappend ::lines [format "%-8s %-2s %-22s %6d registers  latency %6.1f to %6.1f ps  skew %5.1f ps  target %s ps" \
    $clock $::corner $scope [llength $entries] $early $late $skew $target]
  if {$skew > $target} {
    lappend ::missed [format "%s %s %.1f ps from %s to %s" $clock $scope $skew $early_pin $late_pin]
  }
}
dict for {clock entries} $arrivals {
  set groups {}
  foreach entry $entries {
    dict lappend groups [lindex $entry 2] $entry
  }
  dict for {group members} $groups {
    if {$group in $block_instances || ![llength $block_instances]} {
      spread $clock $group $members $block_target
    } else {
      spread $clock "$group own" $members $level_target
    }
  }
  if {[llength $block_instances]} {
    spread $clock "all levels" $entries $level_target
  }
}

# SKEW ON TIMING PATHS
# Capture latency less launch latency on the worst setup and hold path to each register,
# within a block and between levels
dict for {clock entries} $arrivals {
  foreach entry $entries {
    lassign $entry latency name group inst
    set register($inst) [list $latency $group $clock]
  }
}
set worst {}
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set launch [get_full_name [[get_property $end startpoint] instance]]
    set capture [get_full_name [[get_property $end endpoint] instance]]
    if {![info exists register($launch)] || ![info exists register($capture)]} {
      continue
    }
    lassign $register($launch) launch_latency launch_group launch_clock
    lassign $register($capture) capture_latency capture_group clock
    if {$launch_clock ne $clock} {
      continue
    }
    if {$launch_group ne $capture_group} {
      set scope "across levels"
    } elseif {$launch_group eq $design} {
      set scope "within $design"
    } else {
      set scope "within a block"
    }
    set skew [expr {$capture_latency - $launch_latency}]
    set key [list $clock $scope]
    if {![dict exists $worst $key] || abs($skew) > abs([lindex [dict get $worst $key] 0])} {
      dict set worst $key [list $skew $launch $capture]
    }
  }
}
foreach key [lsort [dict keys $worst]] {
  lassign $key clock scope
  lassign [dict get $worst $key] skew launch capture
  lappend lines [format "%-8s %-2s %-22s pair skew %6.1f ps  %s -> %s" $clock $corner $scope $skew $launch $capture]
}

# VERDICT
foreach miss $missed {
  lappend lines "MISS $corner: $miss"
}
if {![llength $missed]} {
  lappend lines "PASS $corner: every spread within its target"
}
set file [open $summary w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
