# Moves every logic cell that has an SLVT twin to it, so that the SLVT share must miss.
read_db $::env(CHECK_DB)
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.+)_ASAP7_75t_(L|R)$} [$master getName] -> cell]} {
    continue
  }
  set twin [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "$swapped cells moved to SLVT"
write_db $::env(CHECK_BAD_DB)
