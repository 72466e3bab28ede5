#!/bin/sh
# usage: run_check.sh FOLDER TASK pass|fail SECONDS
# FOLDER holds design.il; the verdict goes to FOLDER/verdict only when the
# outcome is the expected one
folder=$1
task=$2
expect=$3
limit=$4
here=$(dirname "$0")

rm -f "$folder/verdict"
cp "$here/checks.sby" "$folder/checks.sby"
start=$(date +%s)
status=0
(cd "$folder" && timeout "$limit" sby -j 1 -f checks.sby "$task" > sby.log 2>&1) || status=$?
seconds=$(($(date +%s) - start))
last=$(grep "DONE (" "$folder/sby.log" | tail -1)
name=$(basename "$folder")

if [ $status -eq 124 ]; then
  echo "$name: TIMEOUT after $limit s" >&2
  exit 1
fi

case "$expect:$task" in
  pass:*_proof)
    grep -q "successful proof by k-induction" "$folder/sby.log" && echo "$last" | grep -q "DONE (PASS, rc=0)" && result=ok ;;
  pass:*_cover)
    grep -q "reached cover statement" "$folder/sby.log" && echo "$last" | grep -q "DONE (PASS, rc=0)" && result=ok ;;
  fail:*_trace)
    grep -q "failed assertion" "$folder/sby.log" && echo "$last" | grep -q "DONE (FAIL, rc=2)" && result=ok ;;
esac

if [ "${result:-}" != ok ]; then
  echo "$name: UNEXPECTED RESULT ($task, expected $expect): $last" >&2
  exit 1
fi
if [ "$expect" = fail ]; then
  assertion=$(grep -m1 "failed assertion" "$folder/sby.log" | sed 's/.*failed assertion //')
  echo "$name: FAILS AS EXPECTED in $seconds s, $assertion" | tee "$folder/verdict"
else
  echo "$name: PASS in $seconds s" | tee "$folder/verdict"
fi
