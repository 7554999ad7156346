#!/bin/sh
# Bad input for the block placement guard of flow/gds.py: a copy of the top's DEF in which
# tile 3 is moved onto tile 1's column, so that two mirrored tiles share one x and the
# stream writer cannot tell them apart. The writer must refuse it.
# Usage: sh tests/cases/gds_block_misplaced.sh STAGE_DIR WORK_DIR (with the GDS stage's
# environment: DESIGN, TECH_LEF, KLAYOUT_TECH, GDS_BLOCKS, CELL_LEFS, CELL_GDS).
set -eu
stage=$1
work=$2
mkdir -p "$work"
x1=$(sed -n 's/^ *- gen_tile\\\[1\\\]\.u_tile sanya_tile + [A-Z]* ( \([0-9]*\) .*/\1/p' "$stage/6_final.def")
test -n "$x1" || { echo "no placement of tile 1 in $stage/6_final.def"; exit 1; }
sed "s/^\( *- gen_tile\\\\\[3\\\\\]\.u_tile sanya_tile + [A-Z]* ( \)[0-9]*/\1$x1/" "$stage/6_final.def" > "$work/6_final.def"
cmp -s "$stage/6_final.def" "$work/6_final.def" && { echo "tile 3 was not moved"; exit 1; }
if STAGE_DIR=$work klayout -zz -r flow/gds.py > "$work/gds.log" 2>&1; then
  echo "FAIL the stream writer accepted two mirrored tiles on one column"
  exit 1
fi
grep -q "matches 2 DEF placements" "$work/gds.log" || { cat "$work/gds.log"; exit 1; }
echo "PASS the stream writer refuses two mirrored tiles on one column"
