#!/bin/bash
# usage: tests/release/faults.sh [patched_rtl_dir] [work_dir]
# The release check must fail on each bad input: release 1.0's RTL, which has no discard flags,
# the patched copy with each port's discard flag never set (eco/faults/held_*_word.patch), and
# the patched copy with the flags cleared only by a taken word (discard_clear_on_take.patch).
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(realpath "${1:-$root/build/eco/src/rtl}")
work=$(realpath -m "${2:-$root/build/checks/release_faults}")
rm -rf "$work"
mkdir -p "$work"
if [[ ! -f $rtl/vdp.sv ]]; then
  echo "FAIL release faults: no vdp.sv in $rtl"
  exit 1
fi

failures=0
expect_fail() {
  local name=$1 dir=$2
  "$root/tests/release/run.sh" "$dir" "$work/$name" >"$work/$name.log" 2>&1
  local status=$?
  local misses
  misses=$(grep -c '^FAIL' "$work/$name.log")
  if [[ $status -ne 0 && $misses -gt 0 ]] && ! grep -q 'FAIL release: compile' "$work/$name.log"; then
    echo "PASS release faults: $name fails the check ($misses FAIL lines)"
  else
    echo "FAIL release faults: $name is not caught (exit $status, $misses FAIL lines)"
    failures=$((failures + 1))
  fi
}

expect_fail release_1_0 "$root/rtl"
# fault name, patch, path components to strip
for entry in "held_stream_word eco/faults/held_stream_word.patch 5" \
             "held_fill_word eco/faults/held_fill_word.patch 5" \
             "discard_clear_on_take tests/release/discard_clear_on_take.patch 1"; do
  read -r fault patch_file strip <<<"$entry"
  mkdir -p "$work/$fault.src"
  cp "$rtl"/*.sv "$work/$fault.src/"
  if ! patch -s -p"$strip" -d "$work/$fault.src" <"$root/$patch_file"; then
    echo "FAIL release faults: $patch_file does not apply"
    failures=$((failures + 1))
    continue
  fi
  expect_fail "$fault" "$work/$fault.src"
done

if [[ $failures -ne 0 ]]; then
  echo "FAIL release faults: $failures not caught"
  exit 1
fi
echo "PASS release faults"
