#!/bin/sh
# Own check gated by the pending list

# usage: pending_gate.sh KEY COMMAND...
# A failing check passes the gate only while signoff/pending lists its key.
key=$1
shift
if [ -z "$key" ] || [ $# -eq 0 ]; then
  echo "pending_gate: usage: pending_gate.sh KEY COMMAND..."
  exit 2
fi

# run the check
"$@"
status=$?
if [ $status -eq 0 ]; then
  echo "$key: passed"
  exit 0
fi

# look the key up in the pending list
reason=$(awk -v key="$key" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' signoff/pending 2>/dev/null)
if [ -n "$reason" ]; then
  echo "$key: FAIL (exit $status), listed as pending: $reason"
  exit 0
fi
echo "$key: FAIL (exit $status), not in signoff/pending"
exit 1
