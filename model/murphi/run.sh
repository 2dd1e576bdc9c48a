#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../../build/model}
threads=2
limit_s=300
mkdir -p "$build"

for tool in rumur cc timeout stdbuf; do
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

  # symmetry reduction's renaming of cells is not tracked, so a trace may
  # rename cells between steps. Tracking it took most of the time with nine
  # cells
  if ! rumur --quiet --threads "$threads" --deadlock-detection off \
      --pack-state off --scalarset-schedules off \
      --output "$build/$name.c" "$source" > "$build/$name.gen.log" 2>&1 \
    || ! cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
      > "$build/$name.cc.log" 2>&1; then
    echo "FAIL $name: could not build, see $build" >&2
    failures=$((failures + 1))
    return
  fi

  local start=$SECONDS status=0
  timeout "$limit_s" stdbuf -oL "$build/$name" > "$build/$name.log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  local states rules
  # a run cut by the limit prints no totals
  states=$( (grep -oE '^[[:space:]]*[0-9]+ states' "$build/$name.log" || true) | tail -1 | tr -dc 0-9)
  rules=$( (grep -oE '[0-9]+ rules fired in' "$build/$name.log" || true) | tail -1 | tr -dc 0-9)

  if [ "$status" -eq 124 ]; then
    states=$( (grep -oE '[0-9]+ states explored' "$build/$name.log" || true) | tail -1 | tr -dc 0-9)
    printf 'FAIL  %-32s %10s states explored by the limit of %s s\n' "$name" "$states" "$limit_s" >&2
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
      printf 'pass  %-32s %10s states %11s rules %5s s\n' "$name" "$states" "$rules" "$seconds"
    else
      # a cover that no state reaches is an error of its own, with no trace
      local reason
      reason=$(grep -m1 -oE 'cover "[^"]*" not hit' "$build/$name.log" || true)
      if [ -z "$reason" ]; then
        reason=$(grep -m1 -A2 'error trace for' "$build/$name.log" | tail -1 \
          | sed -E 's/^[[:space:]]*//; s/^Assertion failed: [^ ]+: //')
      fi
      printf 'FAIL  %-32s %10s states %11s rules %5s s  %s\n' "$name" "$states" "$rules" "$seconds" "$reason" >&2
      failures=$((failures + 1))
    fi
  else
    # a fault variant must be caught, by the named check
    if [ "$status" -ne 0 ] && grep -qF "$expect" "$build/$name.log"; then
      printf 'pass  %-32s %10s states %11s rules %5s s  caught: %s\n' "$name" "$states" "$rules" "$seconds" "$expect"
    else
      printf 'FAIL  %-32s %10s states %11s rules %5s s  expected: %s\n' "$name" "$states" "$rules" "$seconds" "$expect" >&2
      failures=$((failures + 1))
    fi
  fi
}

# only port 2 can keep a place, and that flow with stream 1 runs without the
# cell gap check, overdue starts and the due order to stay within the limit
plain="BACK_TO_BACK=PORTS SHORT_PORT=PORTS CELLS=6"

check cell_pipeline cell_pipeline.m pass $plain SETTLED=0 CHECK_DRAIN=0
check cell_pipeline_back_to_back cell_pipeline.m pass STREAM_1=PORTS
check cell_pipeline_both_streams cell_pipeline.m pass \
  SHORT_PORT=PORTS SETTLED=0 OVERDUE=0 DUE_FIRST=0 CHECK_GAP=0 CHECK_DRAIN=0
check cell_pipeline_four_ports cell_pipeline.m pass \
  $plain PORTS=4 CELLS=7 DRAINS=16 STREAM_1=PORTS CHECK_DRAIN=0

# lent places at a limit of one place, where ports 1 and 2 can keep theirs
lend="LIMIT=1 STREAM_1=PORTS SECOND_BACK_TO_BACK=1 SHORT_PORT=PORTS CELLS=8 CHECK_DRAIN=0"

check cell_pipeline_lend cell_pipeline.m pass $lend

# at a limit of two, lending only beside ports that are not starting needs
# three kept places and so three back-to-back flows, which the model does not
# have; there a lent place is reached only with the lend beside starting
# ports, which is a fault run below
lend_four="PORTS=4 CELLS=9 DRAINS=16 STREAM_1=PORTS SHORT_PORT=PORTS FOURTH_CELLS=2 CHECK_DRAIN=0"

# a port with TLPs in both groups beside a lent place, where no port can be
# passed by an overdue start. With no back-to-back flow both places are held
# by starting ports, so the lend is made beside them (LEND_ALONE 0); with two
# back-to-back flows and the lend alone, the search passed 1,550,000 states
# in 600 s without an end
two_groups="LIMIT=1 $plain OVERDUE=0 DUE_FIRST=0 CHECK_GAP=0 CHECK_LENT_ALONE=0 CHECK_DRAIN=0 LEND_ALONE=0"

check cell_pipeline_two_groups cell_pipeline.m pass $two_groups

check cell_pipeline_naive_head cell_pipeline.m \
  'invariant "every cell has exactly one owner" failed' $plain NAIVE_HEAD=1 CHECK_DRAIN=0
check cell_pipeline_keep_place cell_pipeline.m 'cell gap beyond its bound' \
  $plain KEEP_PLACE=1 CHECK_DRAIN=0
check cell_pipeline_start_in_order cell_pipeline.m 'cell gap beyond its bound' \
  $plain START_IN_ORDER=1 CHECK_DRAIN=0
check cell_pipeline_admit_starting cell_pipeline.m \
  'invariant "two starting ports beside the limit" failed' $plain ADMIT_STARTING=1 CHECK_DRAIN=0

# with the count check off, to show what admission does with the count short
check cell_pipeline_drop_kept_count cell_pipeline.m 'cell gap beyond its bound' \
  STREAM_1=PORTS DROP_KEPT_COUNT=1 CHECK_COUNT=0 CHECK_DRAIN=0

check cell_pipeline_pass_starting cell_pipeline.m 'cell gap beyond its bound' \
  STREAM_1=PORTS PASS_STARTING=1 CHECK_DRAIN=0
check cell_pipeline_keep_lent cell_pipeline.m \
  'invariant "a lent place ends with its TLP" failed' \
  $lend KEEP_LENT=1 CHECK_GAP=0 CHECK_LENT_ALONE=0
check cell_pipeline_lend_twice cell_pipeline.m \
  'invariant "places within the limit" failed' \
  $lend LEND_TWICE=1 LEND_ALONE=0 CHECK_GAP=0 CHECK_LENT_ALONE=0
check cell_pipeline_lend_beside_starting cell_pipeline.m 'cell gap beyond its bound' \
  $lend LEND_ALONE=0 CHECK_LENT_ALONE=0
check cell_pipeline_lend_four_beside_starting cell_pipeline.m \
  'invariant "a lent place beyond the limit beside no other starting port" failed' \
  $lend_four LEND_ALONE=0
check cell_pipeline_lend_either_group cell_pipeline.m 'port granted by both groups in one cycle' \
  $two_groups LEND_ONE_GROUP=0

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
