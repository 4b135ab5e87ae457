#!/usr/bin/env bash
# The floorplan check must fail on this deliberately bad partition, for each planted fault, on rows that do not
# cover a miss and on a missing input
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
log=$work/check.log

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

# A row holds its item open at its figure or better, and at no worse figure, on no other side of a band, for
# no item without a figure and for no item of another level; a listed item that passes fails
expect() {
  local pattern=$1 what=$2
  if ! grep -q -- "$pattern" "$log"; then
    echo "FAIL: $what"
    missed=1
  fi
}
expect "^open pcf_part hold_buffers:.*listed at <=7.58" "the listed miss in hold_buffers was not left open at its figure"
expect "^FAIL pcf_part slvt:.*worse than its pending row's <=30" "an SLVT share worse than its row was not reported"
expect "^FAIL pcf_part utilization:.*bounded with >=" "a utilization below the band passed under a row for above it"
expect "^FAIL pcf_part chains/count:.*must go" "a listed item that passes was not reported"
expect "^FAIL pcf_part macros/fakeram7_256x32:.*can't hold" "a row held a missing macro open"
expect "^FAIL pcf_part keepout/partitions:.*names no item" "a row naming no item of the level was not reported"
if grep -q "pcf_top" "$log"; then
  echo "FAIL: a row of the other level was applied"
  missed=1
fi

# A row that does not parse stops the check
printf 'floorplan/pcf_part/slvt  37.5  no bound\n' > "$work/unparsed.pending"
python3 "$root/scripts/check_floorplan.py" pcf_part --def "$here/pcf_part.def" --chains "$here/scan_chains.txt" \
  --flow "$here/flow" --pins "$here/pins.csv" --pending "$work/unparsed.pending" > "$log" 2>&1
status=$?
cat "$log"
if [ "$status" -ne 1 ] || ! grep -q "is not >=FIGURE or <=FIGURE" "$log"; then
  echo "FAIL: an unparsed pending row gave exit $status without naming it"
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
echo "the floorplan check failed on every planted fault, on rows that do not cover a miss and on a missing input, as it must"
