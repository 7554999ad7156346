# Replaces the first of the design's own flip-flops on chain 0, behind any block's part of
# the chain, by an inverter, so that the chain is one flip-flop short while the netlist
# still holds as many scan flip-flops.
suppress_message ORD 2011
foreach lef $::env(FAULT_LEFS) {
  read_lef $lef
}
foreach netlist $::env(FAULT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FAULT_DESIGN)
set block [ord::get_db_block]

# FIRST FLIP-FLOP
set net [[$block findBTerm "scan_in\[0\]"] getNet]
set first ""
for {set depth 0} {$first eq ""} {incr depth} {
  if {$depth > 64} {
    error "scan_in\[0\] reaches no flip-flop through 64 buffers and blocks"
  }
  set next ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
      set first $inst
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
      # A block's chain is passed through, from its scan input to its scan output.
      set next [[$inst findITerm "scan_out\[$bit\]"] getNet]
    }
  }
  if {$first eq "" && $next eq ""} {
    error "scan_in\[0\] reaches no flip-flop"
  }
  set net $next
}

# BYPASS
set scan_input [[$first findITerm SI] getNet]
set output [$first findITerm QN]
set scan_output [$output getNet]
$output disconnect
$output connect [odb::dbNet_create $block bypassed_output]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] bypass_inverter]
[$inverter findITerm A] connect $scan_input
[$inverter findITerm Y] connect $scan_output
puts "fault: [$first getName] bypassed"

write_verilog $::env(FAULT_OUT)
