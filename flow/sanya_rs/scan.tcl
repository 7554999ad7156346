source flow/load.tcl

read_db $out/2_floorplan.odb
read_constraints none
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLIP-FLOPS
# Each flip-flop of the top is rebuilt as its scan twin under the same name, on the same
# nets, in the same region and, if the floorplan fixed it, in the same place, with its scan
# enable on scan_en. The reset synchronizers keep their asynchronous flip-flops and stay off
# the chains.
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [$inst getMaster]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set placement [list [$inst getPlacementStatus] [$inst getOrient] {*}[$inst getLocation]]
  set group [$inst getGroup]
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
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  lassign $placement status orientation x y
  if {$status ne "NONE"} {
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
  incr swapped
}
puts "scan: $swapped flip-flops replaced by scan flip-flops"

# TRIAL PLACEMENT
# The chains are stitched by location, so the cells get a first placement here.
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
# A synchronizer's first stage feeds its second stage through the reset gating only, and
# no chain may end on it, so the second stage follows the first directly in the chain.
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
        } elseif {![[$load getMaster] isBlock]} {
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
  if {[string match *_sync.stage1* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set second [next_flops $inst]
    if {[llength $second] != 1} {
      error "synchronizer [$inst getName] reaches [llength $second] flip-flops"
    }
    dict set follower [$inst getName] [lindex $second 0]
  }
}

# CHAIN ORDER
# The top's part of each chain runs east through the southern half of the die and back
# west through its northern half, each half in columns 4 um wide that it walks alternately
# up and down, and ends next to the scan_out pins on the west edge.
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set column_width 4000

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
# The RTL joins scan_in to tile 0, each tile to the next, and tile 7 to scan_out. The top's
# flip-flops go between tile 7 and scan_out, so that every tile input stays as the RTL has
# it and only the scan_out ports are rewired. Equivalence compares the tiles' inputs, and
# run P6, which put the top's flip-flops ahead of tile 0, failed there.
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

  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![[[$driver getInst] getMaster] isBlock]} {
    error "scan_out\[$chain\] is not driven by a tile"
  }
  $port disconnect
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $port connect $net

  puts $report "chain $chain [lindex $chain_clocks $chain] [llength $order] after [[$driver getInst] getName]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts "scan: chain $chain on [lindex $chain_clocks $chain], [llength $order] top flip-flops after the tiles"
}
close $report

write_db $out/2_scan.odb
