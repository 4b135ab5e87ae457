#!/usr/bin/env bash
# make bench-sync-order must fail on a copy of the design whose MBIST controller takes the
# start toggle's change at trst_n as a start, as it did before the start waited for the mode bit
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cp -r "$root/Makefile" "$root/rtl" "$root/tb" "$root/tools" "$root/designs" "$work/"
mkdir -p "$work/build"

if ! patch -s -p1 -d "$work" < "$here/old_start.patch" || \
  ! grep -q "end else if (start_sync != start_seen) begin" "$work/rtl/top/pcf_mbist.sv"; then
  echo "FAIL: the old start condition could not be planted"
  exit 1
fi

make -C "$work" --no-print-directory bench-sync-order > "$work/make.log" 2>&1
status=$?
cat "$work/make.log"
log=$work/build/bench/sync_order.log
missed=0
if [ "$status" -eq 0 ]; then
  echo "FAIL: make bench-sync-order passed with the old start condition"
  missed=1
fi

# The monitor must have been bound and must be what caught the start
if ! grep -q "sync order: trst_n event 1 modelled" "$log"; then
  echo "FAIL: the order monitor modelled no trst_n event"
  missed=1
fi
if ! grep -q "^ERROR .* sync order: MBIST running 1" "$log"; then
  echo "FAIL: the order monitor reported no MBIST run after trst_n"
  missed=1
fi

if [ "$missed" -ne 0 ]; then
  exit 1
fi
echo "make bench-sync-order failed on the old start condition, as it must"
