# Metal gaps at every edge on M1, M2 and M3: a KLayout DRC script of this project, run by
# the sign-off's drc check (decks.own in signoff/sanya_tile.toml and signoff/sanya_rs.toml)
# on the whole GDS, and by `make metal-gaps-fault` on tests/cases/metal_gaps.py's layout.
#
# Why: the ASAP7 design rule manual (section 3.12, table 3.12.1, M1-M3 design rules) sets
# every spacing of these layers at 18 nm or more: side to side 18 nm (M1.S.1), tip to side
# 25 nm (M1.S.2), tip to tip 27 or 31 nm (M1.S.3 to M1.S.5), corner to corner 20 nm
# (M1.S.6), the same for M2 and M3. The flow's KLayout deck, which the sign-off runs for
# ASAP7, keeps an M1.S.1 marker only where no edge of 36 nm or less touches it, and keeps
# tip-to-side markers only where no edge over 36 nm touches them; a line end that comes
# closer than 18 nm to the side of another shape is therefore reported by no rule. The
# sign-off also runs that deck on some 10 um windows of a large die only.
#
# What: two shapes of one layer closer than 18 nm, measured euclidean, at edges of any
# length, on the whole layout. Each marker breaks at least one of the manual's spacing rules
# of that layer; the markers are named after the 18 nm rule of the layer. Gaps of 18 nm and
# more that break the longer tip rules are not measured here.
#
# Drawn metal (datatype 0) and pin shapes (datatype 251, where the stream writer puts the
# ports of a block) are both metal.

source($input, $top_cell)
report("Sanya-RS metal gaps at every edge, M1 to M3", $report)
deep
threads(($threads || "1").to_i)

m1 = input(19, 0) + input(19, 251)
m2 = input(20, 0) + input(20, 251)
m3 = input(30, 0) + input(30, 251)

m1.space(18.nm, euclidian).output("M1.S.1", "M1.S.1 : two M1 shapes closer than 18 nm, at edges of any length")
m2.space(18.nm, euclidian).output("M2.S.1", "M2.S.1 : two M2 shapes closer than 18 nm, at edges of any length")
m3.space(18.nm, euclidian).output("M3.S.1", "M3.S.1 : two M3 shapes closer than 18 nm, at edges of any length")

puts "METAL GAPS FINISHED"
