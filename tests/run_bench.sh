#!/usr/bin/env bash
# Build the top-level testbench in Verilator and run every run; exits non-zero if any run fails.
set -u -o pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/bench}
JOBS=${JOBS:-3}
PERIOD_NS=${PERIOD_NS:-1}
mkdir -p "$BUILD/logs"

RUNS=(
  "+test=workload"
  "+test=decode"
  "+test=range"
  "+test=backpressure"
  "+test=events"
  "+test=errors"
  "+test=resets"
  "+test=records"
  "+test=axil"
  "+test=random +seed=1"
  "+test=random +seed=2"
)

mapfile -t RTL < <(sed -e 's|//.*||' -e 's|#.*||' rtl/files.f | grep -v '^[[:space:]]*$')
SOURCES=("${RTL[@]}" rtl/models/*.v tb/models/*.v tb/rsd_tb.sv)

passed=0
failed=0

# build NAME [DEFINE...]
build() {
  local name=$1
  shift
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j "$JOBS" --top-module rsd_tb \
      -Mdir "$BUILD/$name" "$@" "${SOURCES[@]}" > "$BUILD/logs/$name.build.log" 2>&1; then
    echo "FAIL build $name (see $BUILD/logs/$name.build.log)"
    return 1
  fi
}

# run BENCH PLUSARGS: the verdict is the last line the bench prints, past Verilator's own closing notes
run() {
  local bench=$1
  local args=$2
  local name="$bench ${args//+/}"
  local log="$BUILD/logs/${bench}_$(echo "${args//+/}" | tr ' =' '_-').log"
  local start end last
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 "$BUILD/$bench/Vrsd_tb" $args "+period_ns=$PERIOD_NS" > "$log" 2>&1
  local status=$?
  end=$(date +%s.%N)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    printf 'PASS %-36s %6.1f s  %s\n' "$name" "$(echo "$end - $start" | bc)" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
    passed=$((passed + 1))
  else
    printf 'FAIL %-36s exit %d, %s\n' "$name" "$status" "$(grep -m 1 -e 'BENCH FAIL' -e '%Error' "$log" || echo "$last")"
    failed=$((failed + 1))
  fi
}

if build main; then
  for args in "${RUNS[@]}"; do
    run main "$args"
  done
else
  failed=$((failed + ${#RUNS[@]}))
fi

# the other accepted lane counts
for lanes in 1 2; do
  if build "lanes$lanes" "+define+RSD_LANES=$lanes"; then
    run "lanes$lanes" "+test=decode +short=1"
  else
    failed=$((failed + 1))
  fi
done

echo "bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
