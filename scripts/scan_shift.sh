#!/bin/sh
out=$1
design=$2
shift 2
threads=${SIM_THREADS:-2}

fail() {
  echo "scan shift: FAIL, $1"
  exit 1
}

for netlist in "$@"; do
  [ -f "$netlist" ] || fail "$netlist is missing"
done
mkdir -p "$out"
start=$(date +%s)

# EXPECTED LENGTHS
SHIFT_LEFS="$SIM_LEFS" SHIFT_NETLISTS="$*" SHIFT_DESIGN=$design SHIFT_CHAINS=$out/chains.txt \
  openroad -no_init -no_splash -threads "$threads" -exit scripts/scan_shift.tcl > "$out/chains.log" 2>&1 \
  || { tail -20 "$out/chains.log"; fail "scan flip-flops not counted, see $out/chains.log"; }
chain0=$(awk '$1 == "chain" && $2 == 0 { print $4 }' "$out/chains.txt")
chain1=$(awk '$1 == "chain" && $2 == 1 { print $4 }' "$out/chains.txt")
[ -n "$chain0" ] && [ -n "$chain1" ] || fail "no flip-flop count in $out/chains.txt"

# CELL MODELS AND BUILD
tclsh scripts/gate_models.tcl "$SIM_KIT_VERILOG" "$out/cells.v" "$@" > "$out/models.log" 2>&1 \
  || { cat "$out/models.log"; fail "no cell models"; }
rm -rf "$out/obj"
verilator --binary --timing -Wno-lint -Wno-style --top-module gate_scan_shift \
  +define+GATE_DESIGN="$design" -Mdir "$out/obj" -j "$threads" \
  "$out/cells.v" "$@" tb/gate_scan_shift.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "build failed, see $out/build.log"; }
built=$(date +%s)

# SHIFT
"$out/obj/Vgate_scan_shift" +chain0="$chain0" +chain1="$chain1" > "$out/shift.log" 2>&1
finished=$(date +%s)
grep -E '^chain [0-9]' "$out/shift.log"
echo "scan shift: build $((built - start)) s, run $((finished - built)) s"
grep -q '^scan shift: PASS$' "$out/shift.log" || fail "see $out/shift.log"
echo "scan shift: PASS"
