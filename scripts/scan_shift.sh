#!/bin/bash
# usage: scripts/scan_shift.sh [ewc_port|ewc_top], with optional DEF, PORT_DEF, NETLIST, BREAK_CHAIN, OUT
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD

# both levels unless one is named
if [ $# -eq 0 ]; then
  status=0
  for level in ewc_port ewc_top; do
    OUT=${OUT:+$OUT/$level} "$0" "$level" || status=1
  done
  exit $status
fi

level=$1
out=${OUT:-build/scan_shift/$level}
netlist_make=${SCAN_NETLIST:-"make -s -f tools/poppy_scan.mk scan-netlist"}
simulate=${SCAN_SIM:-"make -s -f tools/poppy_scan.mk scan-sim"}
cells=${FLOW_HOME:?FLOW_HOME must name the flow with the asap7 platform}/platforms/asap7/verilog/stdcell

fail() {
  echo "scan_shift: $*" >&2
  exit 1
}

case $level in
  ewc_port)
    chains=8
    clocks=scan_clk,core_clk
    ;;
  ewc_top)
    chains=80
    clocks=scan_clk
    ;;
  *)
    fail "unknown level $level"
    ;;
esac

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# the latest layout stage of a level, as a netlist
latest_def() {
  ls build/"$1"/[0-9]*_*.def 2> /dev/null | sort -V | tail -1
}

write_netlist() {
  local def=$1 netlist=$2 block_lef=${3:-}
  [ -f "$def" ] || fail "missing layout $def"
  $netlist_make DEF="$def" NETLIST="$netlist" BLOCK_LEF="$block_lef" || fail "cannot write a netlist from $def"
  [ -s "$netlist" ] || fail "no netlist from $def"
}

if [ -n "${NETLIST:-}" ]; then
  netlists=$NETLIST
else
  def=${DEF:-$(latest_def "$level")}
  [ -n "$def" ] || fail "no layout of $level under build/$level"
  if [ "$level" = ewc_top ]; then
    port_def=${PORT_DEF:-$(latest_def ewc_port)}
    [ -n "$port_def" ] || fail "no layout of ewc_port under build/ewc_port"
    write_netlist "$def" "$out/ewc_top.v" build/ewc_port/final/ewc_port.lef
    write_netlist "$port_def" "$out/ewc_port.v"
    netlists="$out/ewc_top.v $out/ewc_port.v"
    echo "layouts: $def, $port_def"
  else
    write_netlist "$def" "$out/ewc_port.v"
    netlists="$out/ewc_port.v"
    echo "layout: $def"
  fi
fi
for netlist in $netlists; do
  [ -f "$netlist" ] || fail "missing netlist $netlist"
done

# chain lengths and polarity by tracing, and optionally a copy with one
# register that cannot shift
trace=(python3 tests/scan_shift/scan_chains.py --top "$level" --chains "$chains" --clocks "$clocks"
       --lengths "$out/chains.mem" --wrapper "$out/scan_shift_dut.sv")
if [ -n "${BREAK_CHAIN:-}" ]; then
  trace+=(--hold-register "$BREAK_CHAIN" --broken "$out/broken.v")
fi
"${trace[@]}" $netlists > "$out/chains.txt" || { cat "$out/chains.txt"; fail "chains cannot be traced"; }
grep -E "^[0-9]+ chains|tied low" "$out/chains.txt"
if [ -n "${BREAK_CHAIN:-}" ]; then
  [ -s "$out/broken.v" ] || fail "no broken copy"
  read -r -a files <<< "$netlists"
  files[0]=$out/broken.v
  netlists="${files[*]}"
fi
longest=$(sed -n 's/^chain [0-9]*: \([0-9]*\) registers.*/\1/p' "$out/chains.txt" | sort -n | tail -1)

# the platform models only the regular threshold voltage, and the others
# have the same function
: > "$out/sources.lst"
for netlist in $netlists; do
  copy=$out/models_$(basename "$netlist")
  sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$netlist" > "$copy"
  echo "$copy" >> "$out/sources.lst"
done
ls "$root"/models/*.sv >> "$out/sources.lst"
echo "$out/scan_shift_dut.sv" >> "$out/sources.lst"
echo "$root/tests/scan_shift/scan_shift_tb.sv" >> "$out/sources.lst"

: > "$out/libraries.lst"
for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
  [ -f "$cells/asap7sc7p5t_$group.v" ] || fail "missing cell model asap7sc7p5t_$group.v"
  echo "$cells/asap7sc7p5t_$group.v" >> "$out/libraries.lst"
done
echo "$cells/empty.v" >> "$out/libraries.lst"

status=0
timeout 1800 $simulate SOURCES="$out/sources.lst" LIBRARIES="$out/libraries.lst" LOG="$out/sim.log" \
  CHAINS="$chains" LONGEST="$longest" CHAIN_FILE="$out/chains.mem" || status=$?
grep -E "^chain|^scan_shift|rror" "$out/sim.log" | head -20 || true
if [ "$status" -ne 0 ] || ! grep -q "^scan_shift: $chains chains shifted" "$out/sim.log"; then
  fail "$level failed (exit $status), see $out/sim.log"
fi
