# Feeds the flip-flop behind one control output from its own output through an inverter,
# so that it holds its power-up value and no reset reaches it.
suppress_message ORD 2011
foreach lef $::env(FAULT_LEFS) {
  read_lef $lef
}
foreach netlist $::env(FAULT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FAULT_DESIGN)
set block [ord::get_db_block]

# FLIP-FLOP BEHIND THE PORT
set port $::env(FAULT_PORT)
set bterm [$block findBTerm $port]
if {$bterm eq "NULL"} {
  error "no port $port"
}
set net [$bterm getNet]
set flop ""
while {$flop eq ""} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "$port has no driving flip-flop"
  }
  set master [[$driver getMaster] getName]
  if {[string match SDFH* $master]} {
    set flop $driver
  } elseif {[regexp {^(BUF|HB|INV)} $master]} {
    set net [[$driver findITerm A] getNet]
  } else {
    error "$port is driven through $master"
  }
}

# HOLD LOOP
set state [odb::dbNet_create $block removed_reset_state]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] removed_reset_inverter]
[$inverter findITerm A] connect [[$flop findITerm QN] getNet]
[$inverter findITerm Y] connect $state
[$flop findITerm D] disconnect
[$flop findITerm D] connect $state
puts "fault: [$flop getName] behind $port holds its own value"

write_verilog $::env(FAULT_OUT)
