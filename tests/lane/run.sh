#!/bin/bash
# Build and run the lane bench in $BUILD (default build/lane), with SEED (default 1).
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/lane}
seed=${SEED:-1}
mkdir -p "$build"
cd "$root"

# Little unrolling and light C++ optimization keep the build near ten seconds.
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_lane \
  -f tests/lane/lane.f --Mdir "$build/obj" -o tb_lane --unroll-count 8 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  exit 1
}

"$build/obj/tb_lane" +seed="$seed" > "$build/lane.log" 2>&1 || true
grep -E "^(ERROR|FIGURE|LANE|columns|corrected|kind|reference)" "$build/lane.log" || true
grep -q "^LANE PASS" "$build/lane.log"
