#!/bin/bash
# usage: [NETLIST="TOP.v PORT.v"] [RTL_PATCH=FILE] [OUT=DIR] [SEED=N] [SCENARIOS=...] scripts/reset_xcheck.sh
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD

out=${OUT:-build/reset_xcheck}
seed=${SEED:-1}
scenarios=${SCENARIOS:-"all core_cfg core_then_cfg tx0 tx1 tx2 tx3 tx4 tx5 tx6 tx7"}
simulate=${RESET_SIM:-"make -s -f tools/poppy_reset.mk reset-sim"}
cells=${FLOW_HOME:?FLOW_HOME must name the flow with the asap7 platform}/platforms/asap7/verilog/stdcell

fail() {
  echo "reset_xcheck: $*" >&2
  exit 1
}

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# platform cell models, read as libraries
: > "$out/libraries.lst"
for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
  model=$cells/asap7sc7p5t_$group.v
  [ -f "$model" ] || fail "missing cell model $model"
  echo "$model" >> "$out/libraries.lst"
done
echo "$cells/empty.v" >> "$out/libraries.lst"

# design sources
: > "$out/sources.lst"
netlist_mode=
if [ -n "${NETLIST:-}" ]; then
  netlist_mode=1
  mkdir -p "$out/netlist"
  for netlist in $NETLIST; do
    [ -f "$netlist" ] || fail "missing netlist $netlist"
    # the platform models only the regular threshold voltage, and the others
    # have the same function
    copy=$out/netlist/$(basename "$(dirname "$netlist")")_$(basename "$netlist")
    sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$netlist" > "$copy"
    echo "$copy" >> "$out/sources.lst"
  done
else
  source_root=$root
  if [ -n "${RTL_PATCH:-}" ]; then
    [ -f "$RTL_PATCH" ] || fail "missing patch $RTL_PATCH"
    source_root=$out/patched
    mkdir -p "$source_root"
    cp -r rtl models "$source_root"/
    patch -s -d "$source_root" -p1 < "$RTL_PATCH" || fail "patch $RTL_PATCH does not apply"
  fi
  # the platform models only the regular threshold voltage, so the cells that
  # the RTL places by hand are read as their RVT twins, as in a netlist
  mkdir -p "$out/rtl"
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
    | while read -r file; do
      [ -f "$source_root/$file" ] || fail "missing source $source_root/$file"
      copy=$out/rtl/$(echo "$file" | tr / _)
      sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$source_root/$file" > "$copy"
      echo "$copy" >> "$out/sources.lst"
    done
fi
ls "$root"/models/*.sv >> "$out/sources.lst"
echo "$root/tests/reset_xcheck/reset_xcheck_tb.sv" >> "$out/sources.lst"
while read -r file; do
  [ -f "$file" ] || fail "missing source $file"
done < "$out/sources.lst"

# one simulation a scenario
passed=0
failed=0
for scenario in $scenarios; do
  log=$out/$scenario.log
  start=$(date +%s)
  status=0
  timeout 1800 $simulate SOURCES="$out/sources.lst" LIBRARIES="$out/libraries.lst" LOG="$log" \
    RESET_SEED="$seed" RESET_PLUSARGS="+scenario=$scenario" RESET_NETLIST="$netlist_mode" || status=$?
  seconds=$(( $(date +%s) - start ))
  if [ "$status" -eq 0 ] && grep -q "^reset_xcheck $scenario: every control output known" "$log"; then
    echo "PASS $scenario (${seconds} s)"
    passed=$((passed + 1))
  else
    echo "FAIL $scenario (${seconds} s, exit $status): $log"
    grep -E "^unknown|in reset at|only zeros|rror" "$log" | head -8 | sed 's/^/  /' || true
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$passed" -gt 0 ] && [ "$failed" -eq 0 ]
