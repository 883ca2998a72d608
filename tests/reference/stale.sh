#!/usr/bin/env bash
# A change's reference netlist with one changed register left as the base has it must fail its proof with a
# difference. Usage: stale.sh OUT POINT COMMAND..., where COMMAND runs the reference rule's steps into OUT.
set -u
out=$1
point=$2
shift 2

folder=$(dirname "$out")
log=$folder.log
rm -rf "$folder"
"$@" > "$log" 2>&1
code=$?
grep -E "^points:|^equiv:|Verdict" "$log"

if ! grep -q "^points: .*, names kept as the base has them: 1$" "$log"; then
  echo "stale: FAIL: no reference was written with $point left as the base has it, see $log"
  exit 1
fi
if [ "$code" -eq 0 ] || [ -e "$out" ]; then
  echo "stale: FAIL: the reference with $point left as the base has it passed its proof"
  exit 1
fi
if ! grep -q "^equiv: FAILED, the netlist differs (exit 1)" "$log"; then
  echo "stale: FAIL: the proof ended without a difference, see $log"
  exit 1
fi
echo "stale: the reference with $point left as the base has it fails its proof, as it must"
