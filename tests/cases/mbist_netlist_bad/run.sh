#!/usr/bin/env bash
# The netlist MBIST run must fail, naming the macro, when a data-in pin of the reorder
# buffer's macro (macro 76) is tied low in a copy of the top's netlist
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"

part_netlist=${PART_NETLIST:-build/pcf_part/6_final.v}
top_netlist=${TOP_NETLIST:-build/pcf_top/6_final.v}
work=build/tests/mbist_netlist_bad
rm -rf "$work"
mkdir -p "$work"

for input in "$part_netlist" "$top_netlist"; do
  if [ ! -f "$input" ]; then
    echo "FAIL: $input is missing, so the bad case cannot run"
    exit 1
  fi
done

# Tie wdata_in[63] of the macro low
python3 - "$top_netlist" "$work/pcf_top.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
start = text.index("\\u_rob.u_rob_rf.u_macro ")
match = re.compile(r"\.wdata_in\(\{(\S+?),").search(text, start)
if not match:
    sys.exit("no wdata_in bus on the reorder buffer's macro")
open(sys.argv[2], "w").write(text[:match.start(1)] + "1'b0" + text[match.end(1):])
PY

make --no-print-directory mbist-netlist SIM="$work" PART_NETLIST="$part_netlist" TOP_NETLIST="$work/pcf_top.v" \
  > "$work/make.log" 2>&1
status=$?
tail -n 6 "$work/make.log"
missed=0
if [ "$status" -eq 0 ]; then
  echo "FAIL: the MBIST run passed with a stuck data bit"
  missed=1
fi
if ! grep -q "MBIST status at .* fail 1 macro 76 " "$work/mbist_netlist.log"; then
  echo "FAIL: MBIST did not name macro 76"
  missed=1
fi

if [ "$missed" -ne 0 ]; then
  exit 1
fi
echo "the netlist MBIST run failed and named the faulty macro, as it must"
