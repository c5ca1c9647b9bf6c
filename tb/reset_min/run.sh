#!/usr/bin/env bash
# Minimum-length tile resets in Verilator, from random start states
#
# Usage: tb/reset_min/run.sh            three random starts, all must pass
#        tb/reset_min/run.sh --faults   each bad input below must make the run fail
# OUT and JOBS set the build folder and the threads.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${OUT:-build/reset_min}
jobs=${JOBS:-4}

command -v verilator >/dev/null || { echo "verilator not found" >&2; exit 1; }

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/cse_tile.json"))["files"]))')

mkdir -p "$out"
rm -rf "$out/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
      -Wno-UNOPTFLAT --x-initial unique --x-assign unique -O1 -j "$jobs" --top-module cse_tile_reset_min_tb \
      --Mdir "$out/obj" -o reset_min -Irtl/common "${rtl[@]}" tb/models/ICGx1_ASAP7_75t_L.v \
      tb/reset_min/cse_tile_reset_min_tb.sv >"$out/build.log" 2>&1; then
  grep -m5 '%Error' "$out/build.log" >&2 || tail -20 "$out/build.log" >&2
  echo "reset_min: build failed, see $out/build.log" >&2
  exit 1
fi

# One run; prints its verdict line and returns 0 when it passed
run_one() {
  local name=$1 seed=$2 fault=$3 log
  log="$out/run.$name.log"
  timeout 120 "$out/obj/reset_min" +verilator+rand+reset+2 "+verilator+seed+$seed" "+fault=$fault" >"$log" 2>&1 || true
  echo "$name: $(grep -m1 'RESET-MIN\|%Error' "$log" || echo 'no verdict')"
  grep -q '^RESET-MIN PASS' "$log"
}

status=0
if [ "${1:-}" != "--faults" ]; then
  for seed in 1 2 3; do
    run_one "seed$seed" "$seed" none || status=1
  done
  exit $status
fi

# A reset one cycle shorter than the minimum, a write one cycle early, a block one cycle early
for fault in short_reset early_write early_block; do
  if run_one "$fault" 1 "$fault"; then
    echo "$fault: the run passed, so the bench misses this input" >&2
    status=1
  fi
done
exit $status
