#!/usr/bin/env bash
# make bench must fail on a copy of the design whose dispatcher leaves every tile entry loading
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cp -r "$root/Makefile" "$root/rtl" "$root/tb" "$root/tools" "$root/designs" "$work/"
mkdir -p "$work/build"

# A completed load marks its entry held only when another load is still queued behind it
sed -i "s/if (fill_last\[p\] && loads\[p\] == 5'd1) begin/if (fill_last[p] \&\& loads[p] != 5'd1) begin/" \
  "$work/rtl/top/pcf_dispatch.sv"
if ! grep -q "if (fill_last\[p\] && loads\[p\] != 5'd1) begin" "$work/rtl/top/pcf_dispatch.sv"; then
  echo "FAIL: the dispatcher fault could not be planted"
  exit 1
fi

make -C "$work" --no-print-directory bench BENCH_RUNS=+test=probe4 > "$work/bench.log" 2>&1
status=$?
cat "$work/bench.log"
if [ "$status" -eq 0 ]; then
  echo "FAIL: make bench passed with the dispatcher fault"
  exit 1
fi
if ! grep -q "^+test=probe4: BENCH FAIL" "$work/bench.log"; then
  echo "FAIL: make bench did not print the failing run's last line"
  exit 1
fi
if ! grep -q "stream in runs of 3: .* quad-probes per cycle, want at least" "$work/build/bench/test=probe4.log"; then
  echo "FAIL: the probe4 run failed, but not on the rate of the stream in runs of three"
  exit 1
fi
echo "make bench failed on the planted dispatcher fault, as it must"
