#!/usr/bin/env bash
# A check that must fail on a bad input. Usage: must_fail.sh NAME MESSAGE LOG COMMAND..., which passes when COMMAND
# fails and its output has a line that starts with MESSAGE.
set -u
name=$1
message=$2
log=$3
shift 3

mkdir -p "$(dirname "$log")"
if "$@" > "$log" 2>&1; then
  echo "$name: FAIL, the check passes on a bad input"
  exit 1
fi
if ! awk -v message="$message" 'index($0, message) == 1 { found = 1 } END { exit !found }' "$log"; then
  tail -3 "$log"
  echo "$name: FAIL, the check stops for another reason, see $log"
  exit 1
fi
echo "$name: PASS, the check fails with '$message'"
