#!/usr/bin/env bash
# The equivalence check must pass the small accumulator's own netlist, fail it with one gate changed, and fail with no netlist
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

level=accumulator
level_dir=build/$level
settings=(FILE_LIST=tests/cases/equiv_bad/files.f SDC_$level=tests/cases/equiv_bad/accumulator.sdc
  EQUIV_CLOCKS_$level=clk THREADS=2 EQUIV_BUDGET=120)
log=$(mktemp)
trap 'rm -f "$log"' EXIT

rm -rf "$level_dir"
if ! make -s "$level_dir/synth.v" "${settings[@]}"; then
  echo "FAIL: the accumulator did not synthesize"
  exit 1
fi

check() {
  make -s "equiv-$level" "${settings[@]}" > "$log" 2>&1
  local status=$?
  cat "$log"
  return $status
}

failed=0

# Unchanged netlist
cp "$level_dir/synth.v" "$level_dir/5_1_grt.v"
if ! check; then
  echo "FAIL: the check did not pass the accumulator's own netlist"
  failed=1
fi

# One AND gate of the reset path turned into an OR
sed '0,/AND2x2_ASAP7_75t_R /s//OR2x2_ASAP7_75t_R /' "$level_dir/synth.v" > "$level_dir/5_1_grt.v"
if cmp -s "$level_dir/synth.v" "$level_dir/5_1_grt.v"; then
  echo "FAIL: no AND2x2_ASAP7_75t_R in the accumulator's netlist to change"
  failed=1
elif check; then
  echo "FAIL: the check passed a netlist with a changed gate"
  failed=1
elif ! grep -q "differs from the RTL" "$log"; then
  echo "FAIL: the changed gate was not reported as a difference"
  failed=1
fi

# No stage netlist
rm -f "$level_dir/5_1_grt.v"
if check; then
  echo "FAIL: the check passed with no netlist"
  failed=1
elif ! grep -q "no stage netlist" "$log"; then
  echo "FAIL: a missing netlist was not named"
  failed=1
fi

if [ "$failed" -ne 0 ]; then
  exit 1
fi
echo "the equivalence check passed the netlist, and failed on the changed gate and on a missing netlist, as it must"
