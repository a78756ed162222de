#!/bin/bash
# usage: tests/release/run.sh [rtl_dir] [work_dir]
# The first bs_ or rf_ word after a core reset, with the reset synchronizer resolving early and
# late (vdp_release_tb.sv says how). RTL only: the late case holds a flop by its RTL name.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(realpath "${1:-$root/rtl}")
work=$(realpath -m "${2:-$root/build/checks/release}")
mkdir -p "$work"

if [[ ! -f $rtl/vdp.sv ]]; then
  echo "FAIL release: no vdp.sv in $rtl"
  exit 1
fi
sources=("$rtl/vdp_pkg.sv")
for file in "$rtl"/*.sv; do
  [[ $file == */vdp_pkg.sv ]] || sources+=("$file")
done

# Icarus reports every constant select in an always_comb block, which drowns the real errors
if ! iverilog -g2012 -o "$work/vdp_release.vvp" -s vdp_release_tb "${sources[@]}" "$root"/tb/models/*.sv \
    "$root/tests/xprop/ICGx2_ASAP7_75t_L.sv" "$root/tests/release/vdp_release_tb.sv" \
    >"$work/compile.log" 2>&1; then
  grep -v 'constant selects in always_\* processes' "$work/compile.log"
  echo "FAIL release: compile"
  exit 1
fi

vvp -n "$work/vdp_release.vvp" | tee "$work/run.log"
status=${PIPESTATUS[0]}
if [[ $status -ne 0 ]] || ! grep -qx 'PASS release' "$work/run.log" || grep -q '^FAIL' "$work/run.log"; then
  exit 1
fi
