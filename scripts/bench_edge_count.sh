#!/usr/bin/env bash
# The testbench's cycle count, old against new (verification notes, section Cycle count).
#
#   scripts/bench_edge_count.sh OLD_REF WORK
#
# OLD_REF is a commit whose testbench counted cycles from the time (release 1.2, 0e7d3b6); the new testbench is the
# work tree's. Each tree is copied into WORK, and so is its patched copy of the late change (its eco/*.patch applied).
#   1. At 1.0 ns, tests/run_bench.sh runs every run of rsd's RTL and of the patched copy with both testbenches; every
#      run must pass, and every run's log must be the same, line for line, in both (the simulator's closing lines
#      that start with "- " and give the wall time are left out of the comparison).
#   2. The new testbench runs every run of the patched copy, which is the RTL of rsd_1g25, at 0.79, 0.8, 0.81 and
#      0.9 ns: every run must pass.
#   3. The old testbench runs the patched copy at 0.8 ns by the same verdict: it must fail there, as sign-off found,
#      or the comparison would not show the old count's fault.
# Writes WORK/summary.txt and exits non-zero if any of the three does not hold.
set -u -o pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
  echo "usage: $0 OLD_REF WORK" >&2
  exit 2
fi
OLD_REF=$1
WORK=$(realpath -m "$2")
JOBS=${JOBS:-4}
GRADE_PERIODS=(0.79 0.8 0.81 0.9)

rm -rf "$WORK"
mkdir -p "$WORK"
SUMMARY=$WORK/summary.txt
: > "$SUMMARY"
say() { echo "$*" | tee -a "$SUMMARY"; }
bad=0

# trees: old and new, and their patched copies
mkdir -p "$WORK/old" "$WORK/new"
git archive "$OLD_REF" | tar -x -C "$WORK/old" || { say "FAIL cannot read $OLD_REF"; exit 1; }
git ls-files | tar -cf - -T - | tar -xf - -C "$WORK/new"
for tree in old new; do
  cp -a "$WORK/$tree" "$WORK/${tree}_eco"
  for patch in $(cd "$WORK/$tree" && ls eco/*.patch | sort); do
    patch -p1 -d "$WORK/${tree}_eco" --batch --fuzz=0 --no-backup-if-mismatch -i "$WORK/$tree/$patch" \
      > "$WORK/${tree}_eco.patch.log" 2>&1 || { say "FAIL $tree: $patch does not apply"; exit 1; }
  done
done
say "old testbench: $(git rev-parse --short "$OLD_REF") tb/rsd_tb.sv, new: work tree of $(git rev-parse --short HEAD)"

# bench TREE PERIOD RUN_NAME: every run of the tree's bench at the period; prints run_bench.sh's lines
bench() {
  local tree=$1 period=$2 name=$3
  (cd "$WORK/$tree" && BUILD="$WORK/runs/$name" PERIOD_NS=$period JOBS=$JOBS bash tests/run_bench.sh) \
    > "$WORK/runs/$name.txt" 2>&1
}
mkdir -p "$WORK/runs"

# 1. equal logs at 1.0 ns
for pair in ":rsd" "_eco:late change"; do
  suffix=${pair%%:*}
  label=${pair#*:}
  bench "old$suffix" 1 "old$suffix-1.0" &
  bench "new$suffix" 1 "new$suffix-1.0" &
  wait
  for side in old new; do
    if ! tail -n 1 "$WORK/runs/$side$suffix-1.0.txt" | grep -q ', 0 failed$'; then
      say "FAIL $label at 1.0 ns, $side testbench: $(tail -n 1 "$WORK/runs/$side$suffix-1.0.txt")"
      bad=1
    fi
  done
  compared=0
  differ=0
  for log in "$WORK/runs/old$suffix-1.0/logs/"*.log; do
    case $log in *.build.log) continue ;; esac
    other="$WORK/runs/new$suffix-1.0/logs/$(basename "$log")"
    if [ ! -f "$other" ] || ! diff <(grep -v '^- ' "$log") <(grep -v '^- ' "$other") > /dev/null; then
      say "FAIL $label at 1.0 ns: $(basename "$log") differs between the testbenches"
      differ=$((differ + 1))
    fi
    compared=$((compared + 1))
  done
  new_logs=$(find "$WORK/runs/new$suffix-1.0/logs" -name '*.log' -not -name '*.build.log' | wc -l)
  if [ "$compared" -eq 0 ] || [ "$new_logs" -ne "$compared" ] || [ "$differ" -ne 0 ]; then
    say "FAIL $label at 1.0 ns: $compared logs compared, $new_logs new, $differ differ"
    bad=1
  else
    say "pass $label at 1.0 ns: $compared run logs equal, line for line ($(tail -n 1 "$WORK/runs/new$suffix-1.0.txt"))"
  fi
done

# 2. the grade's RTL at its clock and beside it, new testbench; 3. old testbench at 0.8 ns
for period in "${GRADE_PERIODS[@]}"; do
  bench new_eco "$period" "new_eco-$period" &
done
bench old_eco 0.8 "old_eco-0.8" &
wait
for period in "${GRADE_PERIODS[@]}"; do
  last=$(tail -n 1 "$WORK/runs/new_eco-$period.txt")
  if [[ $last =~ ^bench:\ [1-9][0-9]*\ passed,\ 0\ failed$ ]]; then
    say "pass grade RTL at $period ns, new testbench: $last"
  else
    say "FAIL grade RTL at $period ns, new testbench: $last"
    grep '^FAIL' "$WORK/runs/new_eco-$period.txt" | tee -a "$SUMMARY"
    bad=1
  fi
done
last=$(tail -n 1 "$WORK/runs/old_eco-0.8.txt")
if [[ $last =~ ^bench:\ [0-9]+\ passed,\ [1-9][0-9]*\ failed$ ]]; then
  say "pass grade RTL at 0.8 ns, old testbench fails as expected: $last"
  grep '^FAIL' "$WORK/runs/old_eco-0.8.txt" | tee -a "$SUMMARY"
else
  say "FAIL grade RTL at 0.8 ns, old testbench did not fail: $last"
  bad=1
fi

if [ $bad -eq 0 ]; then
  say "bench edge count: PASS"
else
  say "bench edge count: FAIL"
fi
exit $bad
