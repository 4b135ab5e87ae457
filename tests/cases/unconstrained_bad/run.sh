#!/usr/bin/env bash
# The flow's count of unconstrained endpoints must count a register's clock lost behind a renamed port, leave out
# pins that drive nothing, and stop on a listing that it can't read
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
case_dir=tests/cases/unconstrained_bad

# One session of the layout tool on the small design, as the Makefile runs it
count() {
  local name=$1 sdc=$2
  make -s -C "$root" --eval "unconstrained-case: ; \$(call layout_session,$case_dir/count.tcl,\
CASE_NETLIST=$case_dir/design.v CASE_SDC=$case_dir/$sdc CASE_REPORT=$work/$name.txt,$work/$name.log)" \
    unconstrained-case THREADS=1 2> "$work/$name.make"
  local status=$?
  grep -v -e "^read " -e "ODB-0" "$work/$name.log" | tail -n 4
  cat "$work/$name.txt" 2> /dev/null
  return "$status"
}

missed=0
expect() {
  local file=$1 pattern=$2 what=$3
  if ! grep -q -- "$pattern" "$file"; then
    echo "FAIL: $what"
    missed=1
  fi
}

# Every endpoint timed
count good good.sdc
status=$?
[ "$status" -eq 0 ] || { echo "FAIL: the constrained design gave exit $status"; missed=1; }
expect "$work/good.log" "^unconstrained endpoints: 0$" "the constrained design did not count 0"

# The fabric clock on a port name that the netlist lacks: its two registers and its output are untimed
count lost_clock lost_clock.sdc
status=$?
[ "$status" -eq 0 ] || { echo "FAIL: the lost clock gave exit $status"; missed=1; }
expect "$work/lost_clock.log" "^unconstrained endpoints: 3$" "the lost clock's three endpoints were not counted"
for name in "fab_first/D" "fab_second/D" "fab_out"; do
  expect "$work/lost_clock.txt" "^endpoint $name " "$name was not reported"
done

# A listing with an input port and a register output that drive nothing, beside real endpoints
printf 'Warning: There are 5 unconstrained endpoints.\n  data_in\n  unread_in\n  first/D\n  data_out\n  unloaded/QN\n' \
  > "$work/listing.txt"
CASE_LISTING=$work/listing.txt count listed good.sdc
status=$?
[ "$status" -eq 0 ] || { echo "FAIL: the given listing gave exit $status"; missed=1; }
expect "$work/listed.log" "^unconstrained endpoints: 3$" "the given listing did not count 3"
expect "$work/listed.txt" "^drives nothing unread_in " "the unread input port was counted"
expect "$work/listed.txt" "^drives nothing unloaded/QN " "the unloaded register output was counted"
expect "$work/listed.txt" "^endpoint data_in " "an input port that drives a register was left out"

# Listings that can't be read stop the count
printf 'Warning: There are 2 unconstrained endpoints.\n  first/D\n  data_out\nWarning: 1 more\n' > "$work/garbled.txt"
printf 'Warning: There are 3 unconstrained endpoints.\n  first/D\n  data_out\n' > "$work/short.txt"
printf 'Warning: There is 1 unconstrained endpoint.\n  third/D\n' > "$work/absent.txt"
for name in garbled short absent; do
  CASE_LISTING=$work/$name.txt count "$name" good.sdc
  status=$?
  if [ "$status" -eq 0 ] || grep -q "^unconstrained endpoints:" "$work/$name.log"; then
    echo "FAIL: the $name listing gave a count (exit $status)"
    missed=1
  fi
done
expect "$work/garbled.log" "unparsed line" "the garbled line was not named"
expect "$work/short.log" "3 counted, 2 listed" "a short listing was not named"
expect "$work/absent.log" "no pin third/D" "a pin missing from the design was not named"

if [ "$missed" -ne 0 ]; then
  exit 1
fi
echo "the unconstrained endpoint count held the lost clock, left out pins that drive nothing and stopped on bad listings, as it must"
