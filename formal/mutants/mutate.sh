#!/bin/sh
# usage: mutate.sh flag LEVEL INDEX < leading_one.sv
#        mutate.sh clear SLOT < instance_cache.sv
#        mutate.sh set SLOT < instance_cache.sv
#        mutate.sh eager < ray_intake.sv
set -e

case "$1" in
  flag)
    # found[LEVEL][INDEX] stuck at 0 for every reader, in a copy named leading_one_mutant
    text=$(sed -e 's/^module leading_one #(/module leading_one_mutant #(/' \
               -e "/found\[0\]\[k\] = k < WIDTH ? value\[k\] : 1'b0;/a\\      if ($2 == 0 \&\& k == $3) found[0][k] = 1'b0;" \
               -e "/found\[level+1\]\[k\] = found\[level\]\[2\*k+1\] || found\[level\]\[2\*k\];/a\\        if (level + 1 == $2 \&\& k == $3) found[level+1][k] = 1'b0;")
    changed=$(printf '%s\n' "$text" | grep -c -e "^module leading_one_mutant" -e "k == $3) found\[" || true)
    expected=3
    ;;
  clear)
    # on_lookup_line[SLOT] stuck at 1 where it clears eligible
    text=$(sed -e "s/end else if (on_lookup_line\[slot\] & lookup_locks) begin/end else if ((slot == $2 ? 1'b1 : on_lookup_line[slot]) \& lookup_locks) begin/")
    changed=$(printf '%s\n' "$text" | grep -c -e "slot == $2 ? 1'b1 : on_lookup_line" || true)
    expected=1
    ;;
  set)
    # on_issue_line[SLOT] stuck at 0 where it sets eligible
    text=$(sed -e "s/end else if (on_issue_line\[slot\] & issue_unlocks) begin/end else if ((slot == $2 ? 1'b0 : on_issue_line[slot]) \& issue_unlocks) begin/")
    changed=$(printf '%s\n' "$text" | grep -c -e "slot == $2 ? 1'b0 : on_issue_line" || true)
    expected=1
    ;;
  eager)
    # intake lookups no longer wait for a retry
    text=$(sed -e "s/assign lookup_valid = main_valid & !main_looked_up & !full & !retry_active;/assign lookup_valid = main_valid \& !main_looked_up \& !full;/")
    changed=$(printf '%s\n' "$text" | grep -c -e "^  assign lookup_valid = main_valid & !main_looked_up & !full;" || true)
    expected=1
    ;;
  *)
    echo "mutate.sh: unknown change $1" >&2
    exit 1
    ;;
esac

# a pattern that no longer matches the source must not pass unnoticed
if [ "$changed" -ne "$expected" ]; then
  echo "mutate.sh: $1 changed $changed lines, expected $expected" >&2
  exit 1
fi
printf '%s\n' "$text"
