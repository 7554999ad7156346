#!/bin/sh
out=$1
bench=$2
shift 2

fail() {
  echo "reset check: FAIL, $1"
  exit 1
}

for netlist in "$@"; do
  [ -f "$netlist" ] || fail "$netlist is missing"
done
mkdir -p "$out"
start=$(date +%s)

# CELL MODELS AND BUILD
tclsh scripts/gate_models.tcl "$SIM_KIT_VERILOG" "$out/cells.v" "$@" > "$out/models.log" 2>&1 \
  || { cat "$out/models.log"; fail "no cell models"; }
iverilog -g2012 -s "$bench" -o "$out/reset.vvp" "$out/cells.v" "$@" "tb/$bench.sv" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "build failed, see $out/build.log"; }
built=$(date +%s)

# RESET
vvp -n "$out/reset.vvp" > "$out/reset.log" 2>&1
finished=$(date +%s)
grep -E '^(unknown|wrong|reset check: [0-9])' "$out/reset.log"
echo "reset check: build $((built - start)) s, run $((finished - built)) s"
grep -q '^reset check: PASS$' "$out/reset.log" || fail "see $out/reset.log"
echo "reset check: PASS"
