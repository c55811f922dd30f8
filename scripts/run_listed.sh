#!/usr/bin/env bash
# Runs one own check; a failure whose key stands in signoff/pending is reported as open.
key=$1
target=$2
row=$(grep -E "^$key[[:space:]]" signoff/pending | head -n 1)

if make --no-print-directory "$target"; then
  if [ -n "$row" ]; then
    echo "CHECK FAIL $key passes while signoff/pending lists it: remove the row"
    exit 1
  fi
  echo "CHECK PASS $key"
elif [ -n "$row" ]; then
  echo "OPEN $row"
else
  echo "CHECK FAIL $key"
  exit 1
fi
