#!/usr/bin/env bash
# Runs make targets in turn, keeps each log, and closes with a pass/fail count.
set -u
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_steps=()

for step in "$@"; do
  start=$(date +%s)
  echo "== $step"
  if make --no-print-directory "$step" >"$log_dir/$step.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$step")
    echo "   FAIL ($(( $(date +%s) - start )) s), last lines of $log_dir/$step.log:"
    tail -n 40 "$log_dir/$step.log" | sed 's/^/   | /'
  fi
  grep -h -E '^(SIGNOFF|BENCH|OPEN|CHECK)' "$log_dir/$step.log" | sed 's/^/   /' || true
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
