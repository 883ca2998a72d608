#!/usr/bin/env bash
# Front-end unit benches: ./run.sh [ingest|erasure|status|regs|wrappers|synd_mem ...]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/front}
rtl=${RTL:-$root/rtl}
bench_dir=$(cd "$(dirname "$0")" && pwd)
seed=${SEED:-1}
benches=${*:-ingest erasure status regs wrappers synd_mem}

sources_ingest="rsd_pkg.sv rsd_clock_gate.sv rsd_tp_ram_128x64.sv rsd_tp_ram_64x64.sv rsd_accum_slice.sv
  rsd_accum.sv rsd_synd_mem.sv rsd_erasure.sv rsd_ingest.sv models/fakeregfile_128x64.v models/fakeregfile_64x64.v"
sources_erasure="rsd_pkg.sv rsd_tp_ram_64x64.sv rsd_erasure.sv models/fakeregfile_64x64.v"
sources_status="rsd_status.sv"
sources_regs="rsd_regs.sv"
sources_wrappers="rsd_reset_sync.sv rsd_clock_gate.sv rsd_tp_ram_128x64.sv rsd_tp_ram_64x64.sv
  models/fakeregfile_128x64.v models/fakeregfile_64x64.v"
sources_synd_mem="rsd_clock_gate.sv rsd_tp_ram_128x64.sv rsd_synd_mem.sv models/fakeregfile_128x64.v"

passed=0
failed=0
mkdir -p "$build"

for bench in $benches; do
  var="sources_$bench"
  if [ -z "${!var:-}" ]; then
    echo "FAIL $bench: no such bench"
    failed=$((failed + 1))
    continue
  fi

  files=""
  for f in ${!var}; do
    files="$files $rtl/$f"
  done
  if [ "$bench" = ingest ] || [ "$bench" = wrappers ] || [ "$bench" = synd_mem ]; then
    files="$files $root/tb/models/ICGx2_ASAP7_75t_L.v"
  fi

  work="$build/$bench"
  rm -rf "$work"
  mkdir -p "$work"
  if ! verilator --binary --timing --timescale 1ns/1ps -j 2 --MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
      --top-module "tb_$bench" -Mdir "$work" -o "tb_$bench" \
      $files "$bench_dir/tb_$bench.sv" > "$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    echo "FAIL $bench: build"
    failed=$((failed + 1))
    continue
  fi

  start=$(date +%s)
  timeout 120 "$work/tb_$bench" "+verilator+seed+$seed" > "$work/run.log" 2>&1
  status=$?
  end=$(date +%s)
  grep -v "^- " "$work/run.log" | tail -n 25
  if [ $status -eq 0 ] && grep -q "^PASS tb_$bench" "$work/run.log"; then
    echo "PASS $bench ($((end - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $bench (exit $status)"
    failed=$((failed + 1))
  fi
done

echo "front: $passed passed, $failed failed"
[ $failed -eq 0 ]
