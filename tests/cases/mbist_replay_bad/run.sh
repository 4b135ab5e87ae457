#!/usr/bin/env bash
# The replayed MBIST sequence must pass with the shortest wait that the test description derives
# (79 cycles) and fail, on the done bit, with one cycle less
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"

part_netlist=${PART_NETLIST:-build/pcf_part/6_final.v}
top_netlist=${TOP_NETLIST:-build/pcf_top/6_final.v}
work=build/tests/mbist_replay_bad
rm -rf "$work"
mkdir -p "$work"

for input in "$part_netlist" "$top_netlist"; do
  if [ ! -f "$input" ]; then
    echo "FAIL: $input is missing, so the bad case cannot run"
    exit 1
  fi
done

replay() {
  make --no-print-directory mbist-replay-netlist SIM="$work/wait_$1" MBIST_WAIT="$1" \
    PART_NETLIST="$part_netlist" TOP_NETLIST="$top_netlist" > "$work/make_$1.log" 2>&1
}

missed=0
replay 79
status=$?
tail -n 3 "$work/make_79.log"
if [ "$status" -ne 0 ]; then
  echo "FAIL: the sequence failed with a wait of 79 cycles"
  missed=1
fi

# Done is captured at cycle 4 of the status read, cycle 122 of the sequence
replay 78
status=$?
tail -n 3 "$work/make_78.log"
if [ "$status" -eq 0 ]; then
  echo "FAIL: the sequence passed with a wait of 78 cycles"
  missed=1
fi
if ! grep -q "^ERROR .* cycle 122: tap_tdo 0, want 1" "$work/wait_78/mbist_replay_netlist.log"; then
  echo "FAIL: the short wait did not fail on the done bit"
  missed=1
fi

if [ "$missed" -ne 0 ]; then
  exit 1
fi
echo "the replayed sequence passed with a wait of 79 cycles and failed on done with 78, as it must"
