#!/usr/bin/env bash
# Four-state reset run of cse_top in Icarus
#
# Usage: tb/reset_x/run.sh [SOURCE_ROOT]
# SOURCE_ROOT holds rtl/ and tb/models/ (default: this repository). Exits non-zero when
# the build fails, the run does not finish or a control output is unknown after reset.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source_root=$(cd "${1:-$root}" && pwd)
out=$root/build/bench/reset_x
mkdir -p "$out"

command -v iverilog >/dev/null || { echo "iverilog not found" >&2; exit 1; }

command -v yosys >/dev/null || { echo "yosys not found" >&2; exit 1; }

# Icarus reads neither unpacked array parameters nor "inside", so Yosys elaborates the
# RTL first (read_slang, proc) and writes it as plain Verilog. The cell and SRAM models
# stay as they are.
cd "$source_root"
mapfile -t files < <(
  ls rtl/common/cse_pkg.sv rtl/common/cse_tables_pkg.sv
  ls rtl/common/*.sv rtl/tile/*.sv rtl/top/*.sv | grep -v '_pkg\.sv$'
)
models=(tb/models/ICGx1_ASAP7_75t_L.v tb/models/DLLx1_ASAP7_75t_L.v tb/models/fakeram7_256x32.v tb/models/fakeram_256x64.v)
if ! yosys -q -l "$out/yosys.log" -p "read_verilog -lib ${models[*]}; read_slang ${files[*]} --top cse_top;
      hierarchy -top cse_top; proc; opt_clean; write_verilog -noattr $out/cse_top_rtl.v" >/dev/null 2>&1; then
  tail -20 "$out/yosys.log" >&2
  echo "reset_x: Yosys could not read the RTL, see $out/yosys.log" >&2
  exit 1
fi

if ! iverilog -g2012 -o "$out/sim.vvp" -s cse_reset_x_tb "$out/cse_top_rtl.v" "${models[@]}" \
      "$root/tb/reset_x/cse_reset_x_tb.sv" >"$out/build.log" 2>&1; then
  head -20 "$out/build.log" >&2
  echo "reset_x: the build failed, see $out/build.log" >&2
  exit 1
fi

timeout 1200 vvp -n "$out/sim.vvp" >"$out/run.log" 2>&1 || true
grep 'RESET-X' "$out/run.log" || true
if grep -q 'RESET-X FAIL' "$out/run.log" || ! grep -q 'RESET-X PASS' "$out/run.log"; then
  echo "reset_x: FAIL, see $out/run.log" >&2
  exit 1
fi
echo "reset_x: PASS"
