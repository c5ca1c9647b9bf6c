#!/usr/bin/env bash
# Build a level's testbench with Verilator and run all its runs
#
# Usage: tb/run_bench.sh [RUN ...]   (a RUN is a plusargs entry, e.g. "+test=full")
# Exits non-zero when the build fails or any run does not end in BENCH PASS.
# DESIGN names the level (cse_top or cse_tile), whose design JSON gives the
# RTL, the bench and its runs. OUT, JOBS and PERIOD_NS set the build folder,
# the threads and the core period, RUN_TIMEOUT the seconds that one run may
# take, and RTL_ROOT builds the RTL of another tree (a copy with a fault).
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

design=${DESIGN:-cse_top}
out=${OUT:-build/bench}
jobs=${JOBS:-4}
period_ns=${PERIOD_NS:-0.943}
run_timeout=${RUN_TIMEOUT:-600}
rtl_root=${RTL_ROOT:-.}

# RTL, bench files, top and runs from the design's JSON
read_design() {
  python3 - "designs/$design.json" "$1" <<'PY'
import glob, json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
if sys.argv[2] == "rtl":
    seen = []
    for pattern in design["files"]:
        for name in sorted(glob.glob(pattern)):
            if name not in seen:
                seen.append(name)
    print("\n".join(seen))
elif sys.argv[2] == "bench":
    print("\n".join(bench["files"]))
elif sys.argv[2] == "top":
    print(bench["top"])
else:
    print("\n".join(bench["plusargs"]))
PY
}

mapfile -t files < <(read_design rtl)
mapfile -t bench_files < <(read_design bench)
bench_top=$(read_design top)
mapfile -t runs < <(read_design runs)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

command -v verilator >/dev/null || { echo "verilator not found" >&2; exit 1; }

models=(tb/models/*.v)
[ -e "${models[0]}" ] || models=()

mkdir -p "$out"
rm -rf "$out/obj"
echo "building $bench_top from ${#files[@]} RTL files"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-UNOPTFLAT -Wno-MODDUP \
      --x-initial unique --x-assign unique -O1 -j "$jobs" --top-module "$bench_top" --Mdir "$out/obj" -o bench \
      -I"$rtl_root/rtl/common" "${files[@]/#/$rtl_root/}" "${models[@]}" "${bench_files[@]}" >"$out/build.log" 2>&1; then
  grep -m5 '%Error' "$out/build.log" >&2 || tail -20 "$out/build.log" >&2
  echo "bench build failed, see $out/build.log" >&2
  exit 1
fi

# One run: the last line before $finish must be BENCH PASS
run_one() {
  local args=$1 name log rc=0
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$out/run.$name.log"
  # shellcheck disable=SC2086
  timeout "$run_timeout" "$out/obj/bench" +verilator+seed+1 $args "+period_ns=$period_ns" >"$log" 2>&1 || rc=$?
  if [ "$rc" -eq 124 ]; then
    echo "FAIL $name: killed after $run_timeout s"
    return 1
  fi
  local body verdict cpu
  body=$(sed '/^- .*Verilog \$finish/,$d' "$log" | grep -v '^FIGURE ' | grep -v '^\s*$' || true)
  verdict=$(echo "$body" | tail -1)
  cpu=$(grep -o 'cpu [0-9.]* s' "$log" | tail -1 || true)
  if grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log" || [ "$verdict" != "BENCH PASS" ]; then
    echo "FAIL $name ($cpu): $(grep -m1 'BENCH FAIL\|%Error\|%Fatal' "$log" || echo "$verdict")"
    return 1
  fi
  echo "PASS $name ($cpu) $(grep '^FIGURE' "$log" | tr '\n' ' ')"
}
export -f run_one
export out period_ns run_timeout

status=0
printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ {} >"$out/summary.txt" || status=1
sort "$out/summary.txt"
if [ $status -ne 0 ] || grep -q '^FAIL' "$out/summary.txt"; then
  echo "bench: some runs failed"
  exit 1
fi
echo "bench: all ${#runs[@]} runs passed"
