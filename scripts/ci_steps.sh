#!/bin/sh
# Timed CI steps

# usage: ci_steps.sh STEP...
# Makes each step in turn, gives its time, and stops at the first that fails.
# MAKE holds the make command, as make passes it, so the steps share its job slots.
make=${MAKE:-make}
for step in "$@"; do
  start=$(date +%s)
  $make --no-print-directory "$step"
  status=$?
  seconds=$(( $(date +%s) - start ))
  if [ "$status" -ne 0 ]; then
    echo "ci: $step FAILED (exit $status) after $seconds s"
    exit "$status"
  fi
  echo "ci: $step passed in $seconds s"
done
