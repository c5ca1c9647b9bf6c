#!/usr/bin/env bash
# Show each check of the tile testbench failing on a bad input
#
# Usage: tb/run_bench_faults.sh [NAME ...]   (default: every fault below)
# A fault is a sed script from tests/cases/checks/ applied to a copy of the
# RTL, or plusargs that spoil the expectation or the run. It passes here when
# its run fails with the expected message. OUT and JOBS set the build folder
# and the threads.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${OUT:-build/bench_faults}
jobs=${JOBS:-4}
mkdir -p "$out"

# name | sed script or plusargs | RTL file | run | expected message
faults=(
  "cand_corrupt|+corrupt_beat=3||+test=flood|cand_ beat 3: expected"
  "cand_threshold|bench_cand_threshold.sed|rtl/tile/cse_energy.sv|+test=threshold|cand_ beat [0-9]+: expected"
  "cand_extra|+expect_delta=-1||+test=config|beyond the [0-9]+ expected"
  "cand_missing|+expect_delta=1||+test=config|[0-9]+ of [0-9]+ cand_ beats came"
  "no_credit|bench_no_credit.sed|rtl/tile/cse_cand_fifo.sv|+test=flood|sent without a credit"
  "valid_in_reset|bench_valid_in_reset.sed|rtl/tile/cse_cand_fifo.sv|+test=reset_min|cand_valid is high while the tile is in reset"
  "ready_in_reset|bench_ready_in_reset.sed|rtl/tile/cse_tile_cfg.sv|+test=reset|bc_ready is high while the tile is in reset"
  "ready_in_flight|bench_ready_in_flight.sed|rtl/tile/cse_tile_cfg.sv|+test=config|bc_ready is high [0-9]+ cycles after field 0"
  "ready_idle_low|bench_ready_idle_low.sed|rtl/tile/cse_tile_cfg.sv|+test=flood|bc_ready is low with every block ended"
  "no_send|bench_no_send.sed|rtl/tile/cse_cand_fifo.sv|+test=flood|time-out after [0-9]+ cycles waiting for"
  "watchdog|+watchdog_ns=2000||+test=workload|watchdog: the run took over"
  "no_case|+test=none|||case files under tests/cases/tile/none/ are missing"
)

status=0
for fault in "${faults[@]}"; do
  IFS='|' read -r name change file run expected <<<"$fault"
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi
  folder=$out/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  args="$run $change"
  rtl_root=.
  if [[ $change != +* ]]; then
    # A copy of the RTL with one file changed
    args=$run
    rtl_root=$folder/tree
    mkdir -p "$rtl_root"
    cp -r rtl "$rtl_root/"
    sed -f "tests/cases/checks/$change" "$file" >"$rtl_root/$file"
    if cmp -s "$file" "$rtl_root/$file"; then
      echo "FAIL $name: $change changes nothing in $file"
      status=1
      continue
    fi
  fi

  if DESIGN=cse_tile RTL_ROOT=$rtl_root OUT=$folder/bench JOBS=$jobs tb/run_bench.sh "$args" >"$folder/run.txt" 2>&1; then
    echo "FAIL $name: the bench passed"
    status=1
  elif grep -Eq "BENCH FAIL .*$expected" "$folder"/bench/run.*.log; then
    echo "PASS $name: $(grep -ho 'BENCH FAIL .*' "$folder"/bench/run.*.log | cut -c1-150)"
  else
    echo "FAIL $name: the bench failed otherwise: $(grep -ho 'BENCH FAIL .*\|%Error.*' "$folder"/bench/run.*.log \
      "$folder"/bench/build.log 2>/dev/null | head -1)"
    status=1
  fi
done
exit $status
