suppress_message ORD 2011

foreach lef $::env(SHIFT_LEFS) {
  read_lef $lef
}
foreach netlist $::env(SHIFT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(SHIFT_DESIGN)
set block [ord::get_db_block]

# CLOCK DOMAINS
# The port that clocks a cell, back through clock buffers and clock gates.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    if {$net eq "NULL"} {
      error "clock of [$inst getName] is not connected"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock of [$inst getName] has no driver"
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set inputs [lmap iterm [$driver getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
      }]
      if {[llength $inputs] != 1} {
        error "clock of [$inst getName] passes through [[$driver getMaster] getName]"
      }
      set input [lindex $inputs 0]
    }
    set net [$input getNet]
  }
}

# SCAN FLIP-FLOPS BY CHAIN
set chain_clocks {clk ring_clk}
set counts {0 0}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set chain [lsearch $chain_clocks [clock_port $inst]]
  if {$chain < 0} {
    error "[$inst getName] is on no chain clock"
  }
  lset counts $chain [expr {[lindex $counts $chain] + 1}]
}

set report [open $::env(SHIFT_CHAINS) w]
foreach chain {0 1} {
  puts $report "chain $chain [lindex $chain_clocks $chain] [lindex $counts $chain]"
  puts "scan flip-flops: chain $chain on [lindex $chain_clocks $chain], [lindex $counts $chain]"
}
close $report
