#!/usr/bin/env bash
# Segment done bench: ./run.sh, with LANES (1 to 3), PERIOD (core_clk in ns), SEED, RTL and BUILD
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL:-$root/rtl}
build=${BUILD:-$root/build/segdone}
lanes=${LANES:-3}
period=${PERIOD:-1}
seed=${SEED:-1}
bench_dir=$(cd "$(dirname "$0")" && pwd)

files=""
for f in $(sed -e 's|//.*||' -e 's|#.*||' "$rtl/files.f"); do
  files="$files $rtl/${f#rtl/}"
done
files="$files $rtl/models/fakeregfile_128x64.v $rtl/models/fakeregfile_64x64.v $rtl/models/fakeram_256x64.v"
files="$files $root/tb/models/ICGx2_ASAP7_75t_L.v $bench_dir/tb_segdone.sv"

work="$build/lanes$lanes"
rm -rf "$work"
mkdir -p "$work"

if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
    +define+RSD_LANES=$lanes --top-module tb_segdone -Mdir "$work" -o tb_segdone \
    $files > "$work/build.log" 2>&1; then
  tail -n 20 "$work/build.log"
  echo "FAIL build, LANES=$lanes"
  exit 1
fi

start=$(date +%s.%N)
timeout 300 "$work/tb_segdone" "+seed=$seed" "+period_ns=$period" > "$work/run.log" 2>&1
status=$?
end=$(date +%s.%N)
# Lines that start with "- " are the simulator's own report.
grep -v "^- " "$work/run.log" | tail -n 25
echo "LANES=$lanes, period $period ns: exit $status, $(echo "$end - $start" | bc | xargs printf '%.1f') s"
[ $status -eq 0 ] && [ "$(grep -v "^- " "$work/run.log" | tail -n 1)" = "BENCH PASS" ]
