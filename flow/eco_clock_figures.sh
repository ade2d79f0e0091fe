#!/usr/bin/env bash
# usage: flow/eco_clock_figures.sh BUILD ODB SPEF STEM
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 4 ]; then
  echo "usage: flow/eco_clock_figures.sh BUILD ODB SPEF STEM" >&2
  exit 2
fi
build=$1 odb=$2 spef=$3 stem=$4
results=$build/results/asap7/uplink_converter/base
reports=$build/reports/asap7/uplink_converter/base
logs=$build/logs/asap7/uplink_converter/base
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$reports" "$logs"

# The project's clock-tree report in both modes at both corners, one thread
# each, side by side. Its verdicts fail on the misses that the ECO starts
# from, so a session counts as run only when its figures file is complete.
pids=()
for mode in func shift; do
  for corner in slow fast; do
    name=${stem}_${mode}_${corner}
    rm -f "$results/$name.fig"
    CHECK_ODB=$results/$odb CHECK_SPEF=$results/$spef CHECK_MODE=$mode CHECK_CORNER=$corner \
      CHECK_REPORT=$reports/$name.rpt CHECK_FIGURES=$results/$name.fig \
      make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/config.mk" FLOW_HOME="$FLOW_HOME" \
      WORK_HOME="$build" NUM_CORES=1 run RUN_SCRIPT="$PWD/scripts/clock_tree_report.tcl" \
      RUN_LOG_NAME_STEM="$name" >"$logs/$name.out" 2>&1 &
    pids+=($!)
  done
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

failed=0
for mode in func shift; do
  for corner in slow fast; do
    name=${stem}_${mode}_${corner}
    if [ "$(tail -n 1 "$results/$name.fig" 2>/dev/null)" != end ]; then
      echo "eco_clock_figures: no complete figures for $mode $corner on $odb, see $logs/$name.out" >&2
      failed=1
    fi
  done
done
exit $failed
