#!/usr/bin/env bash
# Runs the own sign-off checks and judges them against the pending list.
#   own_checks.sh PENDING RUNNER CHECK...
# Each CHECK runs as "RUNNER CHECK" (RUNNER may be empty). A check that
# fails is OPEN if PENDING has a row "own:CHECK  reason", and FAIL if not.
# A row for a check that passes is stale and fails, as the sign-off
# command treats its own rows. A missing pending file counts as empty.
# Exit 1 if any check is FAIL.
set -u
pending=$1
runner=$2
shift 2
status=0
reason_of() {
  [ -f "$pending" ] || return 0
  awk -v key="own:$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' "$pending"
}
for check in "$@"; do
  reason=$(reason_of "$check")
  if $runner $check; then
    if [ -n "$reason" ]; then
      echo "FAIL own check $check passes but tb/pending still lists it: $reason"
      status=1
    else
      echo "PASS own check $check"
    fi
  elif [ -n "$reason" ]; then
    echo "OPEN own check $check is pending: $reason"
  else
    echo "FAIL own check $check"
    status=1
  fi
done
exit $status
