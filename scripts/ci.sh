#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# A step leaves its output in NAME.log and its exit status and seconds in NAME.result. The two
# sides run in subshells, so the summary is read back from these files, and a step with no
# result (its side crashed, or it was never started) counts as failed.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "start $name: $*"
  "$@" > "$logs/$name.log" 2>&1
  local status=$?
  echo "$status $((SECONDS - start))" > "$logs/$name.result"
  echo "end $name: exit $status after $((SECONDS - start)) s"
  return "$status"
}

# Only SIGNOFF PASS, OPEN or PARTIAL as the last line, with exit status 0, passes.
signoff_run() {
  signoff run signoff/uplink_converter.toml "$@" |
    awk '{ print; fflush() } END { exit $0 !~ /^SIGNOFF (PASS|OPEN|PARTIAL)/ }'
}

# CORE SHARES
# The flow takes two thirds of the cores, since global placement is on its longest path. The
# mutants on the last third end at about the time that the flow does.
cores=${CI_CORES:-$(nproc)}
function_cores=$((cores / 3 > 0 ? cores / 3 : 1))
flow_cores=$((cores - function_cores > 0 ? cores - function_cores : 1))
echo "ci: $cores cores, $function_cores for the function group, $flow_cores for the flow"

# FUNCTION
(
  step model python3 model/check_model.py
  step eco_clock_judge bash scripts/eco_clock_judge_test.sh
  step divider_phase bash scripts/divider_phase.sh
  step four_state bash scripts/four_state.sh
  step signoff_function signoff_run -j "$function_cores" --only lock,design,bench,coverage,mutants
  step long_bench bash scripts/long_bench.sh "$function_cores"
) &
function_side=$!

# FLOW THROUGH GLOBAL PLACEMENT
(
  step flow_place make ci-place NUM_CORES="$flow_cores"
) &
flow_side=$!

wait "$function_side"
wait "$flow_side"

# EARLY SIGN-OFF AND PLACEMENT CHECKS
# The early sign-off times both modes at three corners on one thread each, so it waits for the
# function group. The checks of the placed database run beside it on a few threads. A failed
# flow can leave an older database behind, which is not judged.
placed=build/flow/results/asap7/uplink_converter/base/3_3_place_gp.odb
if [ -f "$logs/flow_place.result" ] && [ "$(cut -d' ' -f1 "$logs/flow_place.result")" = 0 ]; then
  step place_checks make ci-checks &
  checks_side=$!
  step signoff_early signoff_run -j "$flow_cores" --early "$placed"
  wait "$checks_side"
else
  echo "not run: the flow through global placement did not pass" > "$logs/signoff_early.log"
  echo "not run: the flow through global placement did not pass" > "$logs/place_checks.log"
fi

# SUMMARY
passed=0
failed=0
for name in model eco_clock_judge divider_phase four_state signoff_function long_bench flow_place place_checks signoff_early; do
  if [ ! -f "$logs/$name.result" ]; then
    failed=$((failed + 1))
    echo "FAIL  $name: did not run ($logs/$name.log)"
    cat "$logs/$name.log" 2>/dev/null
    continue
  fi
  read -r status seconds < "$logs/$name.result"
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name: $seconds s"
  else
    failed=$((failed + 1))
    echo "FAIL  $name: exit $status after $seconds s ($logs/$name.log)"
    tail -n 40 "$logs/$name.log"
  fi
done
echo "ci: $SECONDS s in all"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
