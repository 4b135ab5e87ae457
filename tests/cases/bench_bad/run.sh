#!/usr/bin/env bash
# make bench must fail on a copy of the design whose TAP never enters Pause-DR
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cp -r "$root/Makefile" "$root/rtl" "$root/tb" "$root/tools" "$root/designs" "$work/"
mkdir -p "$work/build"

# Exit1-DR goes to Update-DR whatever TMS is
sed -i 's/EXIT1_DR: *state_next = tap_tms ? UPDATE_DR : PAUSE_DR;/EXIT1_DR:         state_next = UPDATE_DR;/' \
  "$work/rtl/top/pcf_tap.sv"
if ! grep -q "EXIT1_DR:         state_next = UPDATE_DR;" "$work/rtl/top/pcf_tap.sv"; then
  echo "FAIL: the TAP fault could not be planted"
  exit 1
fi

make -C "$work" --no-print-directory bench BENCH_RUNS=+test=review > "$work/bench.log" 2>&1
status=$?
cat "$work/bench.log"
if [ "$status" -eq 0 ]; then
  echo "FAIL: make bench passed with the TAP fault"
  exit 1
fi
if ! grep -q "^+test=review: BENCH FAIL" "$work/bench.log"; then
  echo "FAIL: make bench did not print the failing run's last line"
  exit 1
fi
echo "make bench failed on the planted TAP fault, as it must"
