#!/usr/bin/env bash
# Equivalence of a level's last netlist with the RTL (gatesyn writes the reference, eqcheck proves)
set -euo pipefail

level_dir=$LEVEL_DIR
mkdir -p "$level_dir/logs"

# The checker refuses a path through a symbolic link, and build/ is one
work=$(realpath -m "$level_dir/equiv")
export WORK=$work

gatesyn tools/equiv.tcl > "$level_dir/logs/equiv_inputs.log" 2>&1 || {
  tail -n 20 "$level_dir/logs/equiv_inputs.log"
  echo "equivalence of $LEVEL: the reference or the netlist copy could not be written"
  exit 1
}
grep -E '^(netlist|job|open value|[a-z_]+: scan_in tied)' "$level_dir/logs/equiv_inputs.log" || true

cd "$work"
start=$SECONDS
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
seconds=$((SECONDS - start))

verdict=$(grep -h -o 'Verdict: .*' equiv.log 2>/dev/null | tail -n 1 || true)
echo "${verdict:-no verdict in $work/equiv.log}"
if [ "$status" -ne 0 ]; then
  grep -h -o -E '(Found difference|diagnosis: ).*' equiv.log 2>/dev/null | cut -c1-300 | head -n 12 || true
fi
case $status in
  0) echo "equivalence of $LEVEL passed in $seconds s" ;;
  1) echo "equivalence of $LEVEL FAILED: the netlist differs from the RTL ($seconds s)" ;;
  2) echo "equivalence of $LEVEL FAILED: no answer within the budget ($seconds s)" ;;
  *) echo "equivalence of $LEVEL FAILED: the checker ended with exit $status ($seconds s)"
     tail -n 20 eqcheck.out ;;
esac
exit "$status"
