source flow/load.tcl

read_db $out/2_floorplan.odb
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLIP-FLOPS
# Each flip-flop is rebuilt as its scan twin under the same name, on the same nets, with
# its scan enable on scan_en. The scan inputs are stitched below.
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [$inst getMaster]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flip-flops replaced by scan flip-flops"

# TRIAL PLACEMENT
# The chains are stitched by location, so the cells get a first placement here. The
# placement stage places them again with the chains in.
global_placement -density $::env(DENSITY)

# CLOCK DOMAINS
# The port that clocks a flip-flop, through any clock gates.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] findMTerm CLK] eq "NULL"} {
      error "no clock port found for [$inst getName]"
    }
    set net [[$driver findITerm CLK] getNet]
  }
}

set chain_clocks {clk ring_clk}
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set chain [lsearch $chain_clocks [clock_port $inst]]
    if {$chain < 0} {
      error "[$inst getName] is on no chain clock"
    }
    dict lappend flops $chain $inst
  }
}

# SYNCHRONIZERS
# A synchronizer's first stage feeds only its second stage, and no chain may end on it,
# so each second stage follows its first stage directly in the chain. The second stage
# is the flip-flop that the first one reaches through the reset gating.
proc next_flops {inst} {
  set found {}
  set frontier [list [$inst findITerm QN]]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach output $frontier {
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[string match SDFH* [[$load getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found $load
          }
        } else {
          foreach load_output [$load getITerms] {
            if {[$load_output isOutputSignal]} {
              lappend next $load_output
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $found]
}

set follower {}
foreach inst [$block getInsts] {
  if {[string match *_sync.stage1* [$inst getName]]} {
    set second [next_flops $inst]
    if {[llength $second] != 1} {
      error "synchronizer [$inst getName] reaches [llength $second] flip-flops"
    }
    dict set follower [$inst getName] [lindex $second 0]
  }
}

# CHAIN ORDER
# A chain starts and ends at its pins on the west part of the south edge. It runs east
# through the southern half of the tile and back west through the northern half, each
# half in columns 2 um wide that it walks alternately up and down.
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set column_width 2000

proc chain_order {insts} {
  global middle column_width
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set half [expr {$y < $middle ? 0 : 1}]
    set column [expr {$x / $column_width}]
    if {$half} {
      set column [expr {-$column}]
    }
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $half $column $height $inst]
  }
  set sorted [lsort -integer -index 2 $keyed]
  set sorted [lsort -integer -index 1 $sorted]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap entry $sorted {lindex $entry 3}]
}

# STITCHING
set report [open $out/reports/scan_chains.txt w]
foreach chain [lsort [dict keys $flops]] {
  set order {}
  set followers [dict values $follower]
  foreach inst [chain_order [dict get $flops $chain]] {
    if {$inst in $followers} {
      continue
    }
    lappend order $inst
    if {[dict exists $follower [$inst getName]]} {
      lappend order [dict get $follower [$inst getName]]
    }
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # The RTL ties the scan output low, and the chain's last flip-flop drives it instead.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  $scan_out connect $net

  puts $report "chain $chain [lindex $chain_clocks $chain] [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts "scan: chain $chain on [lindex $chain_clocks $chain], [llength $order] flip-flops"
}
close $report

write_db $out/2_scan.odb
