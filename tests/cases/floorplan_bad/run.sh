#!/usr/bin/env bash
# The floorplan check must fail on this deliberately bad partition, for each planted fault, and on a missing input
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
log=$(mktemp)
trap 'rm -f "$log"' EXIT

check() {
  python3 "$root/scripts/check_floorplan.py" pcf_part --def "$1" --chains "$here/scan_chains.txt" \
    --flow "$here/flow" --pins "$here/pins.csv" --pending "$here/pending" > "$log" 2>&1
}

check "$here/pcf_part.def"
status=$?
cat "$log"
if [ "$status" -ne 1 ]; then
  echo "FAIL: the check exited $status on the bad partition, not 1"
  exit 1
fi

missed=0
for item in macros/fakeram7_256x32 utilization keepout/halo orientation/fakeram7_256x32 pins/sides pins/order/south \
  layers/signal_layers chains/balance chains/ends slvt; do
  if ! grep -q "^FAIL pcf_part $item:" "$log"; then
    echo "FAIL: the planted fault in $item was not reported"
    missed=1
  fi
done

# The pending list leaves a listed miss open, and fails a listed item that passes
if ! grep -q "^open pcf_part hold_buffers:" "$log"; then
  echo "FAIL: the listed miss in hold_buffers was not left open"
  missed=1
fi
if ! grep -q "^FAIL pcf_part chains/count:.*must go" "$log"; then
  echo "FAIL: a listed item that passes was not reported"
  missed=1
fi

check "$here/absent.def"
status=$?
if [ "$status" -ne 1 ] || ! grep -q "is missing" "$log"; then
  echo "FAIL: a missing DEF gave exit $status without naming it"
  missed=1
fi

if [ "$missed" -ne 0 ]; then
  exit 1
fi
echo "the floorplan check failed on every planted fault and on a missing input, as it must"
