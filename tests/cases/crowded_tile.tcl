# Places a second copy of every flip-flop on top of the first, so that the routed
# tile's utilization must rise above its target.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|SDF)} [$master getName]]} {
    continue
  }
  set copy [odb::dbInst_create $block $master "[$inst getName]_copy"]
  $copy setLocation {*}[$inst getLocation]
  $copy setOrient [$inst getOrient]
  $copy setPlacementStatus PLACED
  incr added
}
puts "$added flip-flops added"
write_db $::env(CHECK_BAD_DB)
