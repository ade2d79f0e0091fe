#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# Each case in tests/cases/eco_clock_judge holds the figures of one state
# before and after a change, without the mode line, which is added here for
# the four sessions that the judge reads. The first line of expected is the
# final verdict (pass or fail), the others the changes that the trial keeps.
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cases=0
failed=0
for case in tests/cases/eco_clock_judge/*/; do
  name=$(basename "$case")
  for state in before after; do
    for mode in func shift; do
      for corner in slow fast; do
        { echo "mode $mode corner $corner"; cat "$case/$state.fig"; } >"$work/${name}_${state}_${mode}_${corner}.fig"
      done
    done
  done
  arguments=(--tolerance 0.5 --changes "$case/changes.txt" --before "$work/${name}_before" --after "$work/${name}_after")

  python3 scripts/eco_clock_judge.py "${arguments[@]}" --report "$work/$name.rpt" >"$work/$name.log" 2>&1
  status=$?
  expected=$(head -n 1 "$case/expected")
  if { [ "$expected" = pass ] && [ $status -eq 0 ]; } || { [ "$expected" = fail ] && [ $status -eq 1 ]; }; then
    verdict=ok
  else
    verdict="expected $expected, exit status $status"
  fi

  python3 scripts/eco_clock_judge.py "${arguments[@]}" --report "$work/$name.trial.rpt" --keep "$work/$name.keep" \
    >>"$work/$name.log" 2>&1
  status=$?
  if [ $status -ne 0 ]; then
    verdict="trial exit status $status"
  elif ! diff <(tail -n +2 "$case/expected") "$work/$name.keep" >>"$work/$name.log"; then
    verdict="trial kept other changes"
  fi

  cases=$((cases + 1))
  if [ "$verdict" = ok ]; then
    echo "PASS eco_clock_judge $name"
  else
    echo "FAIL eco_clock_judge $name: $verdict"
    cat "$work/$name.log"
    failed=$((failed + 1))
  fi
done
if [ $cases -eq 0 ]; then
  echo "FAIL eco_clock_judge: no case found"
  exit 1
fi
echo "eco_clock_judge: $((cases - failed)) of $cases cases pass"
[ $failed -eq 0 ]
