#!/bin/sh
# Run one of the project's own checks by its key in tb/pending
#
# Usage: checks/run_own_check.sh KEY [MAKE ARGUMENTS]
# A failed check passes as OPEN only while tb/pending has a row for its
# key with a figure and cause. Our keys have no colon, unlike the sign-off
# command's, and a grade's keys end in @GRADE (slvt_share@1ghz), with GRADE
# taken from the environment. A row left under a passing check fails, as the
# command's do.

key=$1
if [ -z "$key" ]; then
  echo "usage: $0 KEY [VARIABLE=VALUE ...]" >&2
  exit 2
fi
shift

case $key in
  four_state_sim) target=check-four-state ;;
  slvt_share) target=check-slvt ;;
  scan_shift_sim) target=check-scan ;;
  hold_buffers) target=check-hold-buffers ;;
  ir_sweep) target=ir-sweep ;;
  *)
    echo "$key: FAIL, no such check of the project" >&2
    exit 1
    ;;
esac

pending=${PENDING:-tb/pending}
row_key=$key${GRADE:+@$GRADE}
row=""
if [ -f "$pending" ]; then
  row=$(awk -v key="$row_key" '$1 == key { print; exit }' "$pending")
fi

make --no-print-directory "$target" GRADE="$GRADE" "$@"
status=$?

if [ $status -eq 0 ]; then
  if [ -n "$row" ]; then
    echo "$row_key: FAIL, the check passes but $pending still lists it: $row"
    exit 1
  fi
  echo "$row_key: PASS"
  exit 0
fi

reason=$(printf '%s\n' "$row" | awk '{ sub(/^[[:space:]]*[^[:space:]]+[[:space:]]*/, ""); print }')
if [ -n "$row" ] && [ -n "$reason" ]; then
  echo "$row_key: OPEN  $reason"
  exit 0
fi
if [ -n "$row" ]; then
  echo "$row_key: FAIL, its row in $pending gives no figure or cause"
else
  echo "$row_key: FAIL"
fi
exit 1
