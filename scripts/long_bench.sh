#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${1:-3}
test_name=drop_wrap
out=build/long_bench
build_limit=1800
run_limit=900
mkdir -p "$out"
rm -f "$out/obj/bench" "$out/build.log" "$out/run.log"

fail() {
  echo "LONG BENCH FAIL $test_name: $*"
  exit 1
}

# TOOLS AND FILES
for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
design_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
  fail "design.json gives no RTL files"
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') ||
  fail "design.json gives no bench files"
bench_top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])') ||
  fail "design.json gives no bench top"

# The RTL clock gate instantiates the kit's ICG cell, which signoff models on its own.
cell_models=models/ICGx1_ASAP7_75t_R.v
case_files=$(printf "tests/cases/$test_name/%s " cpri.hex params.hex requests.hex expected.hex symbols.hex stalls.hex \
  checks.hex)
for file in $design_files $cell_models $bench_files $case_files; do
  [ -f "$file" ] || fail "missing $file"
done

# BUILD
# Signoff states its bench build as Verilator --binary --timing, where warnings stop nothing.
start=$SECONDS
timeout "$build_limit" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module "$bench_top" --Mdir "$out/obj" -o bench -j "$jobs" \
  $design_files $cell_models $bench_files > "$out/build.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "build time-out after $build_limit s ($out/build.log)"
[ "$status" -eq 0 ] || { tail -n 20 "$out/build.log"; fail "build exit $status ($out/build.log)"; }
[ -x "$out/obj/bench" ] || fail "build left no $out/obj/bench"
echo "long bench: built in $((SECONDS - start)) s"

# RUN
# The first clock's period goes last, as signoff adds it.
start=$SECONDS
timeout "$run_limit" "$out/obj/bench" +verilator+quiet +test=$test_name +period_ns=1.0 > "$out/run.log" 2>&1
status=$?
echo "long bench: ran in $((SECONDS - start)) s"
grep -E "^(CASE|SUMMARY|TEST) " "$out/run.log"
[ "$status" -eq 124 ] && fail "time-out after $run_limit s ($out/run.log)"
errors=$(grep -nE 'BENCH FAIL|ERROR|%Error|%Fatal|Assertion failed' "$out/run.log")
if [ -n "$errors" ]; then
  echo "$errors" | head -n 25
  fail "errors in $out/run.log"
fi
[ "$status" -eq 0 ] || fail "exit $status ($out/run.log)"
# Verilator's own lines (the $finish note) start with "- " and are not the bench's.
last=$(grep -v '^- ' "$out/run.log" | tail -n 1)
[ "$last" = "BENCH PASS" ] || { tail -n 5 "$out/run.log"; fail "last line is not BENCH PASS"; }
echo "LONG BENCH PASS $test_name"
