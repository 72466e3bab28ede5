#!/bin/sh
# Run one unit bench and require the outcome named first. "pass" needs exit
# status 0 and a UNIT PASS line; "fail" needs a nonzero status and a UNIT FAIL
# line, so a run that stops for any other reason never counts as either.
expect=$1
log=$2
shift 2
"$@" > "$log" 2>&1
status=$?
if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q '^UNIT PASS' "$log" && ! grep -q '^UNIT FAIL' "$log"; then
    grep '^UNIT PASS' "$log"
    exit 0
  fi
  echo "UNIT FAIL: $* (status $status), see $log"
  grep -E '^(UNIT|MISMATCH)' "$log" | head -5
  exit 1
fi
if [ $status -ne 0 ] && grep -q '^UNIT FAIL' "$log"; then
  echo "spoiled run failed as required: $(grep '^UNIT FAIL' "$log" | head -1)"
  exit 0
fi
echo "UNIT FAIL: spoiled run of $* did not fail (status $status), see $log"
exit 1
