#!/usr/bin/env bash
# Clock-gate check of the tile: the tile testbench with the gate monitor bound in
#
# Usage: tb/gating/run.sh            every run of the tile bench, all must pass
#        tb/gating/run.sh --faults   each fault below must make the monitor fail
# OUT and JOBS set the build folder and the threads.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${OUT:-build/gating}
jobs=${JOBS:-4}

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/cse_tile.json"))["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/cse_tile.json"))["bench"]["plusargs"]))')

# Build in FOLDER from the RTL under TREE
build() {
  local folder=$1 tree=$2
  mkdir -p "$folder"
  rm -rf "$folder/obj"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -Wno-UNOPTFLAT -O1 -j "$jobs" --top-module cse_tile_tb --Mdir "$folder/obj" -o gating \
    -I"$tree/rtl/common" "${rtl[@]/#/$tree/}" tb/models/ICGx1_ASAP7_75t_L.v tb/cse_tile_tb.sv \
    tb/gating/cse_gating_monitor.sv >"$folder/build.log" 2>&1 || {
      grep -m5 '%Error' "$folder/build.log" >&2
      echo "gating: build failed, see $folder/build.log" >&2
      return 1
    }
}

# Every run in FOLDER; prints one line a run and fails if any run fails
run_all() {
  local folder=$1 status=0 args name log
  for args in "${runs[@]}"; do
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    log="$folder/run.$name.log"
    # shellcheck disable=SC2086
    timeout 300 "$folder/obj/gating" +verilator+seed+1 $args +period_ns=0.943 >"$log" 2>&1 || true
    if grep -q 'GATING FAIL\|BENCH FAIL\|%Error' "$log" || ! grep -q '^BENCH PASS' "$log"; then
      echo "FAIL $name: $(grep -m1 'GATING FAIL\|BENCH FAIL\|%Error' "$log" || echo 'no BENCH PASS')"
      status=1
    else
      echo "PASS $name: $(grep -m1 '^gating:' "$log")"
    fi
  done
  return $status
}

if [ "${1:-}" != "--faults" ]; then
  build "$out" .
  run_all "$out"
  exit
fi

# name | sed script in tests/cases/checks | RTL file | expected message
faults=(
  "entry_open|gating_entry_open.sed|rtl/tile/cse_tile_cfg.sv|the entry gate passed an edge .* into an idle stretch"
  "entry_no_reset|gating_entry_no_reset.sed|rtl/tile/cse_tile_cfg.sv|the entry gate held back an edge while the tile was in reset"
  "entry_no_write|gating_entry_no_write.sed|rtl/tile/cse_tile_cfg.sv|the entry gate stayed shut for a cfg_ write"
  "root_mask|gating_root_mask.sed|rtl/tile/cse_lane_seq.sv|lane [0-4] root [0-2] gate passed [0-9]+ edges in a block with root mask"
  "lane_long|gating_lane_long.sed|rtl/tile/cse_lane_seq.sv|lane [0-4] gate passed 514 edges in a block, 512 expected"
  "energy_open|gating_energy_open.sed|rtl/tile/cse_energy.sv|the energy gate passed an edge"
  "fifo_every_write|gating_fifo_every_write.sed|rtl/tile/cse_cand_fifo.sv|FIFO entry [0-7] gate passed"
)
status=0
for fault in "${faults[@]}"; do
  IFS='|' read -r name script file expected <<<"$fault"
  folder=$out/faults/$name
  rm -rf "$folder"
  mkdir -p "$folder/tree"
  cp -r rtl "$folder/tree/"
  sed -f "tests/cases/checks/$script" "$file" >"$folder/tree/$file"
  if cmp -s "$file" "$folder/tree/$file"; then
    echo "FAIL $name: $script changes nothing in $file"
    status=1
    continue
  fi
  build "$folder" "$folder/tree" || { status=1; continue; }
  if run_all "$folder" >"$folder/summary.txt"; then
    echo "FAIL $name: every run passed"
    status=1
  elif grep -Eq "GATING FAIL $expected" "$folder"/run.*.log; then
    echo "PASS $name: $(grep -hEo "GATING FAIL $expected[^(]*" "$folder"/run.*.log | head -1)"
  else
    echo "FAIL $name: failed otherwise: $(grep -m1 '^FAIL' "$folder/summary.txt")"
    status=1
  fi
done
exit $status
