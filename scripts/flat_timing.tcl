set summary $::env(FLAT_OUT)/summary.txt
source [file join [file dirname [info script]] flat_load.tcl]

# UNCONSTRAINED ENDPOINTS
check_setup -verbose -unconstrained_endpoints > $out/check_setup.txt
set stream [open $out/check_setup.txt]
set unconstrained [read $stream]
close $stream
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $unconstrained -> count]} {
  set first [lindex [regexp -inline -line {^  (\S+)$} $unconstrained] 1]
  stop "$count unconstrained endpoints, first $first"
}

# SLACK
# The timer gives 1e30 s as the worst slack when no path is timed.
set lines {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e20} {
    stop "no $check path is timed"
  }
  set slack($check) [sta::time_sta_ui $worst]
  set tns($check) [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set violations($check) [sta::endpoint_violation_count $side]
  lappend lines [format "%-5s %-2s %-5s WNS %8.1f ps  TNS %9.1f ps  %5d endpoints" \
    $mode $corner $check $slack($check) $tns($check) $violations($check)]
}

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/hold.txt
set paths {}
foreach {check side} {setup max hold min} {
  set ranked {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1] {
    lappend ranked [list [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  set ranked [lsort -real -index 0 $ranked]
  foreach path [lrange $ranked 0 4] {
    lassign $path value from to
    lappend paths [format "%-5s %8.1f ps  %s -> %s" $check $value $from $to]
  }
  lassign [lindex $ranked 0] value from to
  lappend lines "  worst $check path $from -> $to"
}

# VERDICT
set missed {}
foreach check {setup hold} {
  if {$slack($check) < 0} {
    lappend missed [format "%s %.1f ps" $check $slack($check)]
  }
}
if {[llength $missed]} {
  lappend lines "MISS $mode $corner: [join $missed {, }]"
} else {
  lappend lines "PASS $mode $corner: setup and hold met"
}
set file [open $out/worst_paths.txt w]
puts $file [join $paths \n]
close $file
set file [open $summary w]
puts $file [join $lines \n]
close $file
puts [join [concat $lines $paths] \n]
