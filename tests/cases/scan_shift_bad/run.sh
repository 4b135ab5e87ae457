#!/usr/bin/env bash
# The chain trace must fail on a chain file that misstates a length, and the shift
# simulation on chain data with a wrong length, a wrong inversion and a wrong chain end
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"

part_netlist=${PART_NETLIST:-build/pcf_part/6_final.v}
top_netlist=${TOP_NETLIST:-build/pcf_top/6_final.v}
part_chains=${PART_CHAINS:-build/pcf_part/scan_chains.txt}
top_chains=${TOP_CHAINS:-build/pcf_top/scan_chains.txt}
work=build/tests/scan_shift_bad
rm -rf "$work"
mkdir -p "$work"
missed=0

for input in "$part_netlist" "$top_netlist" "$part_chains" "$top_chains"; do
  if [ ! -f "$input" ]; then
    echo "FAIL: $input is missing, so the bad case cannot run"
    exit 1
  fi
done

trace() {
  python3 scripts/scan_chains.py --part-netlist "$part_netlist" --top-netlist "$top_netlist" \
    --part-chains "$1" --top-chains "$top_chains" --description "$work/chains.txt" --bench-data "$2"
}

# Partition chain 3 one register longer in its chain file
awk '$1 == "chain" && $2 == 3 { $4 = $4 + 1 } { print }' "$part_chains" > "$work/part_chains.txt"
trace "$work/part_chains.txt" "$work/unused.sv" > "$work/trace.log" 2>&1
status=$?
cat "$work/trace.log"
if [ "$status" -ne 1 ] || ! grep -q "^FAIL scan chains: pcf_part chain 3:" "$work/trace.log"; then
  echo "FAIL: the trace gave exit $status on a misstated chain length"
  missed=1
fi

# Good chain data, then chain 5 one longer, chain 7 of the other polarity and the first
# register of chain 0 of the other polarity
if ! trace "$part_chains" "$work/good.sv" > "$work/trace_good.log" 2>&1; then
  cat "$work/trace_good.log"
  echo "FAIL: the trace failed on the real chain files"
  exit 1
fi
python3 - "$work/good.sv" "$work/bad.sv" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()

def change(name, index, edit):
    global text
    match = re.search(r"localparam \w+ " + name + r" \[\w+\] = '\{([^}]*)\}", text)
    values = match.group(1).split(", ")
    values[index] = edit(values[index])
    text = text[:match.start(1)] + ", ".join(values) + text[match.end(1):]

change("LENGTH", 5, lambda value: str(int(value) + 1))
change("INVERTED", 7, lambda value: str(1 - int(value)))
change("PEEK_INVERTED", 0, lambda value: str(1 - int(value)))
open(sys.argv[2], "w").write(text)
PY

make --no-print-directory scan-netlist SIM="$work" SCAN_DATA="$work/bad.sv" PART_NETLIST="$part_netlist" \
  TOP_NETLIST="$top_netlist" PART_CHAINS="$part_chains" TOP_CHAINS="$top_chains" > "$work/make.log" 2>&1
status=$?
tail -n 12 "$work/make.log"
if [ "$status" -eq 0 ]; then
  echo "FAIL: the shift simulation passed on bad chain data"
  missed=1
fi
for pattern in "ERROR .* chain 5 after" "ERROR .* chain 7 after" "ERROR .* chain 0 position 1 "; do
  if ! grep -q "$pattern" "$work/scan_netlist.log"; then
    echo "FAIL: no error matching '$pattern'"
    missed=1
  fi
done

if [ "$missed" -ne 0 ]; then
  exit 1
fi
echo "the chain trace and the shift simulation failed on every planted fault, as they must"
