set design $::env(FLAT_DESIGN)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out

proc stop {message} {
  puts "FAIL $::mode $::corner: $message"
  set file [open $::summary w]
  puts $file "FAIL $::mode $::corner: $message"
  close $file
  exit 1
}

# INPUT FILES
# FLAT_BLOCKS holds one triple per hardened block: its module, its number of
# instances and the SPEF of its own run.
set blocks $::env(FLAT_BLOCKS)
if {[llength $blocks] % 3} {
  stop "FLAT_BLOCKS must hold module, count and SPEF for each block"
}
set files [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC) $::env(FLAT_SPEF)]
foreach {module count spef} $blocks {
  lappend files $spef
}
foreach file $files {
  if {![file readable $file]} {
    stop "missing file $file"
  }
}

# LIBRARIES AND NETLISTS
# Message 1212 is the kit's timing groups on output pins, repeated for every flavour.
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  if {[catch {read_liberty $lib} message]} {
    stop "$lib does not read: $message"
  }
}
foreach netlist $::env(FLAT_NETLISTS) {
  if {[catch {read_verilog $netlist} message]} {
    stop "$netlist does not read: $message"
  }
}
if {[catch {link_design $design} linked] || !$linked} {
  stop "$design does not link: $linked"
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  stop "the libraries' time unit is not 1 ps"
}

# LINKED INSTANCES
# A module or cell that is not found becomes an empty box. Boxes without connections are
# physical cells such as taps and are left out, and any other fails the check.
set unlinked {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL" && [llength [get_pins -quiet -of_objects $inst]]} {
    lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
if {[llength $unlinked]} {
  stop "[llength $unlinked] instances have no library cell or module, first [lindex $unlinked 0]"
}
set spef_reads [list $::env(FLAT_SPEF) ""]
set block_instances {}
foreach {module count spef} $blocks {
  set found [get_cells -quiet -hierarchical -filter "ref_name == $module" *]
  if {[llength $found] != $count} {
    stop "[llength $found] instances of $module, expected $count"
  }
  foreach inst $found {
    lappend spef_reads $spef [get_full_name $inst]
    lappend block_instances [get_full_name $inst]
  }
}

# Each file is read with its own divider, since the sign-off extraction writes | when
# names in a flat layout hold a slash. A name that the netlist lacks is only a warning
# to the reader, so the warnings are kept and counted.
proc read_parasitics {} {
  close [open $::out/spef.log w]
  foreach {spef path} $::spef_reads {
    if {[catch {open $spef} stream]} {
      stop "$spef does not open: $stream"
    }
    set divider /
    while {[gets $stream line] >= 0 && ![string match {\*D_NET*} $line]} {
      if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
        break
      }
    }
    close $stream
    sta::set_path_divider $divider
    if {$path eq ""} {
      set failed [catch {read_spef $spef >> $::out/spef.log} message]
    } else {
      set failed [catch {read_spef -path $path $spef >> $::out/spef.log} message]
    }
    sta::set_path_divider /
    if {$failed} {
      stop "$spef does not read: $message"
    }
  }
  set stream [open $::out/spef.log]
  set missing [regexp -all -inline -line {^Warning.* not found\.$} [read $stream]]
  close $stream
  if {[llength $missing]} {
    stop "[llength $missing] names in the parasitics are not in the netlist, first: [lindex $missing 0]"
  }
}

# PARASITICS AND CONSTRAINTS
# The constraints ask for clock arrivals, so the parasitics come first. The timer then
# keeps each net's reduced model, which the constraints' loads do not reach, so the
# parasitics are read once more.
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics

# ANNOTATION
# The timer also lists drivers whose nets have no load, such as the clock tree's dummy
# loads and unread inputs. Extraction writes no parasitics for those, so they are left out.
proc has_load {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 1
  }
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  set loads 0
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      incr loads
    }
  }
  $edges finish
  return $loads
}

report_parasitic_annotation -report_unannotated > $out/annotation.txt
set stream [open $out/annotation.txt]
set annotation [read $stream]
close $stream
set pattern {Found (\d+) unannotated drivers\.\n((?: \S+\n)*)}
append pattern {Found (\d+) partially unannotated drivers\.\n((?: \S+\n)*)}
if {![regexp $pattern $annotation -> count drivers partial partial_drivers]} {
  stop "no annotation counts in $out/annotation.txt"
}
set unannotated {}
foreach line [split [string trimright $drivers] \n] {
  set name [string trim $line]
  if {[has_load $name]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] || $partial} {
  set first [lindex $unannotated 0]
  if {$first eq ""} {
    set first [string trim [lindex [split $partial_drivers \n] 0]]
  }
  stop "[llength $unannotated] loaded nets unannotated and $partial partially, first $first"
}
