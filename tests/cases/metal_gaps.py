# Inputs for the project's metal gap deck (signoff/rules/metal_gaps.drc), written by
# `make metal-gaps-fault` with KLayout, each as cell metal_gaps_case.
# bad: one gap under 18 nm on each of M1, M2 and M3, each at a short edge:
#   M1 (19/0): a line end, 18 nm wide, 10 nm from the side of a long wire (tip to side).
#   M2 (20/0): two long wires 14 nm apart side to side, with an 18 nm jog in one of them
#              at the gap, so that a short edge touches it.
#   M3 (30/0 and 30/251): a pin shape whose corner lies 8 nm across and 9 nm up from a
#              wire's corner.
# good: the same shapes moved to 18 nm apart (M3: 18 nm across), which the deck must pass.
# Usage: klayout -b -r tests/cases/metal_gaps.py -rd out=FILE.gds -rd part=bad|good
import pya

layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell("metal_gaps_case")


def box(layer, datatype, x1, y1, x2, y2):
    cell.shapes(layout.layer(layer, datatype)).insert(pya.Box(x1, y1, x2, y2))


bad = {"bad": True, "good": False}[part]
# M1: a long horizontal wire and a vertical line end 10 nm below it.
box(19, 0, 0, 100, 1000, 118)
box(19, 0, 400, 0, 418, 90 if bad else 82)
# M2: two long wires 14 nm apart, the lower one with an 18 nm jog where it meets the gap.
box(20, 0, 2000, 100, 3000, 118)
low = 132 if bad else 136
box(20, 0, 2000, low, 2500, low + 18)
box(20, 0, 2500, low, 2518, low + 36)
# M3: a drawn wire and a pin shape, corner to corner.
box(30, 0, 4000, 100, 4200, 118)
box(30, 251, 4208 if bad else 4218, 127, 4400, 145)
layout.write(out)
