#!/usr/bin/env bash
# Back-end smoke bench of the whole block: ./run.sh [verilator|sim ...]
# verilator builds the bench as sign-off does, sim runs it in the team's four-state simulator.
# LANES (1 to 3) sets the define RSD_LANES, SEED the random seed, RTL another RTL folder.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/back}
rtl=${RTL:-$root/rtl}
bench_dir=$(cd "$(dirname "$0")" && pwd)
seed=${SEED:-1}
lanes=${LANES:-2}
simulators=${*:-verilator}

files=""
for f in $(sed -e 's|//.*||' -e 's|#.*||' "$root/rtl/files.f"); do
  files="$files $rtl/${f#rtl/}"
done
files="$files $rtl/models/fakeregfile_128x64.v $rtl/models/fakeregfile_64x64.v $rtl/models/fakeram_256x64.v"
files="$files $root/tb/models/ICGx2_ASAP7_75t_L.v $bench_dir/tb_back.sv"

passed=0
failed=0

for sim in $simulators; do
  work="$build/$sim-lanes$lanes"
  rm -rf "$work"
  mkdir -p "$work"
  start=$(date +%s)
  case $sim in
    verilator)
      if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
          +define+RSD_LANES=$lanes --top-module tb_back -Mdir "$work" -o tb_back \
          $files > "$work/build.log" 2>&1; then
        tail -n 20 "$work/build.log"
        echo "FAIL $sim: build"
        failed=$((failed + 1))
        continue
      fi
      timeout 1200 "$work/tb_back" "+seed=$seed" > "$work/run.log" 2>&1
      status=$?
      ;;
    sim)
      # the simulator's command is kept with the other tool settings
      sim_command=$(printf 'print:\n\t@echo $(SIM)\n' | \
        make -s --no-print-directory -C "$root" -f tools/tools.mk -f - SIM_THREADS=2 print)
      (cd "$work" && timeout 3600 $sim_command +define+RSD_LANES=$lanes $files "+seed=$seed") \
        > "$work/run.log" 2>&1
      status=$?
      ;;
    *)
      echo "FAIL $sim: unknown simulator"
      failed=$((failed + 1))
      continue
      ;;
  esac
  end=$(date +%s)
  grep -v "^- " "$work/run.log" | tail -n 30
  if [ $status -eq 0 ] && grep -q "^PASS tb_back" "$work/run.log"; then
    echo "PASS $sim, LANES=$lanes ($((end - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $sim, LANES=$lanes (exit $status)"
    failed=$((failed + 1))
  fi
done

echo "back: $passed passed, $failed failed"
[ $failed -eq 0 ]
