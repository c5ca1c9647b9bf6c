#!/usr/bin/env bash
# Sample link FIFO across a fabric reset, with delays on the reset wire toward the core side
#
# Usage: tb/link_rx/run.sh
# OUT and JOBS set the build folder and the threads, and RTL_ROOT builds the RTL
# of another tree. Exits non-zero when the build fails or the core side takes a
# word that was never sent.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${OUT:-build/bench_link_rx}
jobs=${JOBS:-4}
rtl_root=${RTL_ROOT:-.}

command -v verilator >/dev/null || { echo "verilator not found" >&2; exit 1; }

rtl=(rtl/common/cse_clock_gate.sv rtl/common/cse_reset_sync.sv rtl/common/cse_sync.sv rtl/top/cse_link_rx.sv)

mkdir -p "$out"
rm -rf "$out/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
      --x-initial unique --x-assign unique -O1 -j "$jobs" --top-module cse_link_rx_tb --Mdir "$out/obj" -o link_rx \
      "${rtl[@]/#/$rtl_root/}" tb/models/ICGx1_ASAP7_75t_L.v tb/link_rx/cse_link_rx_tb.sv >"$out/build.log" 2>&1; then
  grep -m5 '%Error' "$out/build.log" >&2 || tail -20 "$out/build.log" >&2
  echo "link_rx: build failed, see $out/build.log" >&2
  exit 1
fi

timeout 300 "$out/obj/link_rx" +verilator+seed+1 >"$out/run.log" 2>&1 || true
grep '^wire delay [0-9]* ps:\|^LINK-RX' "$out/run.log" || true
if grep -q 'LINK-RX FAIL\|%Error' "$out/run.log" || ! grep -q '^LINK-RX PASS' "$out/run.log"; then
  echo "link_rx: FAIL, see $out/run.log" >&2
  exit 1
fi
echo "link_rx: PASS"
