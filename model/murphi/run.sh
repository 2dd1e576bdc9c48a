#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../../build/model}
threads=2
limit_s=300
mkdir -p "$build"

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (apt-get install rumur gcc)" >&2
    exit 1
  fi
done

failures=0

# check NAME MODEL EXPECT [CONST=VALUE ...]
# EXPECT is "pass" or the message that the verifier must report.
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source=$build/$name.m
  cp "$here/$model" "$source"
  for setting in "$@"; do
    local key=${setting%%=*} value=${setting#*=}
    if ! grep -q "^  $key : " "$source"; then
      echo "FAIL $name: no constant $key in $model" >&2
      failures=$((failures + 1))
      return
    fi
    sed -i "s/^  $key : [^;]*;/  $key : $value;/" "$source"
  done

  if ! rumur --quiet --threads "$threads" --deadlock-detection off \
      --output "$build/$name.c" "$source" > "$build/$name.gen.log" 2>&1 \
    || ! cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
      > "$build/$name.cc.log" 2>&1; then
    echo "FAIL $name: could not build, see $build" >&2
    failures=$((failures + 1))
    return
  fi

  local start=$SECONDS status=0
  timeout "$limit_s" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  local states rules
  states=$(grep -oE '^[[:space:]]*[0-9]+ states' "$build/$name.log" | tail -1 | tr -dc 0-9)
  rules=$(grep -oE '[0-9]+ rules fired in' "$build/$name.log" | tail -1 | tr -dc 0-9)

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: ran past ${limit_s} s" >&2
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
      printf 'pass  %-32s %10s states %11s rules %5s s\n' "$name" "$states" "$rules" "$seconds"
    else
      # a cover that no state reaches is an error of its own, with no trace
      local reason
      reason=$(grep -m1 -oE 'cover "[^"]*" not hit' "$build/$name.log" || true)
      if [ -z "$reason" ]; then
        reason=$(grep -m1 -A2 'error trace for' "$build/$name.log" | tail -1)
      fi
      echo "FAIL $name: $reason" >&2
      failures=$((failures + 1))
    fi
  else
    # a fault variant must be caught, by the named check
    if [ "$status" -ne 0 ] && grep -qF "$expect" "$build/$name.log"; then
      printf 'pass  %-32s %10s states %11s rules %5s s  caught: %s\n' "$name" "$states" "$rules" "$seconds" "$expect"
    else
      echo "FAIL $name: expected \"$expect\", see $build/$name.log" >&2
      failures=$((failures + 1))
    fi
  fi
}

# only port 2 can keep a place, and that flow with stream 1 runs without
# the cell gap check to stay within the limit
plain="BACK_TO_BACK=PORTS SHORT_PORT=PORTS CELLS=6"

check cell_pipeline cell_pipeline.m pass $plain CHECK_DRAIN=0
check cell_pipeline_back_to_back cell_pipeline.m pass STREAM_1=0
check cell_pipeline_both_streams cell_pipeline.m pass \
  SHORT_PORT=PORTS CHECK_GAP=0 CHECK_DRAIN=0
check cell_pipeline_four_ports cell_pipeline.m pass \
  $plain PORTS=4 CELLS=7 DRAINS=16 STREAM_1=0 CHECK_DRAIN=0
check cell_pipeline_naive_head cell_pipeline.m \
  'invariant "every cell has exactly one owner" failed' $plain NAIVE_HEAD=1 CHECK_DRAIN=0
check cell_pipeline_keep_place cell_pipeline.m 'cell gap beyond its bound' \
  $plain KEEP_PLACE=1 CHECK_DRAIN=0
check cell_pipeline_start_in_order cell_pipeline.m 'cell gap beyond its bound' \
  $plain START_IN_ORDER=1 CHECK_DRAIN=0
check cell_pipeline_admit_unsettled cell_pipeline.m \
  'invariant "one port not settled beyond the limit" failed' $plain ADMIT_UNSETTLED=1 CHECK_DRAIN=0
check cell_pipeline_keep_unsettled cell_pipeline.m \
  'invariant "kept places are settled" failed' STREAM_1=0 KEEP_UNSETTLED=1 CHECK_DRAIN=0

# with the count check off, to show what admission does with the count short
check cell_pipeline_drop_kept_count cell_pipeline.m \
  'invariant "one port not settled beyond the limit" failed' \
  STREAM_1=0 DROP_KEPT_COUNT=1 CHECK_COUNT=0 CHECK_DRAIN=0

check replay replay.m pass
check replay_timer_off replay.m pass TIMER=0 LOSSY_ACKNAK=0
check replay_slot_by_seq replay.m 'slot overwritten while outstanding' SLOT_BY_SEQ=1
check replay_nak_ackd_dropped replay.m 'liveness property "every payload delivered" violated' \
  TIMER=0 LOSSY_ACKNAK=0 NAK_ACKD_DROPPED=1
check replay_stale_after_reset replay.m 'flit released before the partner took it' \
  STALE_AFTER_RESET=1

if [ "$failures" -ne 0 ]; then
  echo "$failures model check(s) failed" >&2
  exit 1
fi
echo "all model checks passed"
