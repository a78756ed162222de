#!/bin/bash
# usage: tests/xprop/run.sh [rtl_dir] [work_dir]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(realpath "${1:-$root/rtl}")
work=$(realpath -m "${2:-$root/build/checks/xprop}")
mkdir -p "$work"

sources=("$rtl/vdp_pkg.sv")
for file in "$rtl"/*.sv; do
  [[ $file == */vdp_pkg.sv ]] || sources+=("$file")
done
if [[ ! -f $rtl/vdp.sv ]]; then
  echo "FAIL xprop: no vdp.sv in $rtl"
  exit 1
fi

# Icarus reports every constant select in an always_comb block, which drowns the real errors
if ! iverilog -g2012 -o "$work/vdp_xprop.vvp" -s vdp_xprop_tb "${sources[@]}" "$root"/tb/models/*.sv \
    "$root/tests/xprop/ICGx2_ASAP7_75t_L.sv" "$root/tests/xprop/vdp_xprop_tb.sv" \
    >"$work/compile.log" 2>&1; then
  grep -v 'constant selects in always_\* processes' "$work/compile.log"
  echo "FAIL xprop: compile"
  exit 1
fi

vvp -n "$work/vdp_xprop.vvp" +program="$root/tests/xprop/program.hex" | tee "$work/run.log"
status=${PIPESTATUS[0]}
if [[ $status -ne 0 ]] || ! grep -qx 'PASS xprop' "$work/run.log" || grep -q '^FAIL' "$work/run.log"; then
  exit 1
fi
