#!/usr/bin/env bash
# ============================================================================
# expect.sh : runs a check and demands its exit status and messages
# ============================================================================
#   expect.sh STATUS LOG -p PATTERN [-p PATTERN]... -- COMMAND...
set -u

wanted=${1:-}
log=${2:-}
shift 2 2>/dev/null || true
patterns=()
while [[ $# -gt 0 && $1 == -p ]]; do
  patterns+=("$2")
  shift 2
done
if [[ -z $wanted || -z $log || ${#patterns[@]} -eq 0 || ${1:-} != -- ]]; then
  echo "usage: $0 STATUS LOG -p PATTERN [-p PATTERN]... -- COMMAND..." >&2
  exit 2
fi
shift

mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?

if [[ $status -ne $wanted ]]; then
  tail -20 "$log"
  echo "EXPECT FAIL: '$*' exited with $status, not $wanted (log $log)"
  exit 1
fi
for pattern in "${patterns[@]}"; do
  if ! grep -q -e "$pattern" "$log"; then
    tail -20 "$log"
    echo "EXPECT FAIL: '$*' did not print '$pattern' (log $log)"
    exit 1
  fi
  echo "EXPECT PASS: exit $status with '$(grep -m1 -e "$pattern" "$log")'"
done
