#!/usr/bin/env bash
# The chain check must pass the final netlists and fail on copies with a missing lockup latch at a
# partition exit and at a clock change, a broken link, a short chain, a clock gate without scan_en
# and a missing netlist; the committed chain file must not match a changed one
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"

part_netlist=${PART_NETLIST:-build/pcf_part/6_final.v}
top_netlist=${TOP_NETLIST:-build/pcf_top/6_final.v}
part_chains=${PART_CHAINS:-build/pcf_part/scan_chains.txt}
top_chains=${TOP_CHAINS:-build/pcf_top/scan_chains.txt}
work=build/tests/scan_chains_bad
rm -rf "$work"
mkdir -p "$work"

for input in "$part_netlist" "$top_netlist" "$part_chains" "$top_chains"; do
  if [ ! -f "$input" ]; then
    echo "FAIL: $input is missing, so the bad case cannot run"
    exit 1
  fi
done

check() {
  python3 scripts/scan_chains.py --part-netlist "$1" --top-netlist "$2" --part-chains "$part_chains" \
    --top-chains "$3" --description "$work/chains.txt" --bench-data "$work/chains.sv" \
    --chain-file "$work/chains.csv" > "$work/check.log" 2>&1
}

# The real netlists first, whose chain description names the registers to break
if ! check "$part_netlist" "$top_netlist" "$top_chains"; then
  cat "$work/check.log"
  echo "FAIL: the check failed on the final netlists"
  exit 1
fi
cp "$work/chains.txt" "$work/good_chains.txt"
cp "$work/chains.csv" "$work/chains_good.csv"

# Partition: lockup latch 3 becomes a buffer, and one clock gate's test enable is tied low.
# Top: the fab_clk to tex_clk latch of chain 52 becomes a buffer, chain 53 loses the link into
# register 1000, and chain 54 jumps from register 1900 to its last register.
python3 - "$part_netlist" "$top_netlist" "$top_chains" "$work/good_chains.txt" "$work" <<'PY'
import re
import sys

part_path, top_path, chains_path, described_path, work = sys.argv[1:6]
registers = {}
for line in open(described_path):
    fields = line.split()
    if fields[0] == "cell" and fields[3] == "flip-flop":
        registers[(int(fields[1]), int(fields[2]))] = fields[6]


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def statement(text, name):
    start = text.index(" " + escaped(name) + " (") + 1
    return start, text.index(";", start)


def as_buffer(text, name):
    start, end = statement(text, name)
    body = text[start:end]
    data = re.search(r"\.D\(([^()]*)\)", body).group(1)
    output = re.search(r"\.Q\(([^()]*)\)", body).group(1)
    cell_start = text.rindex("\n", 0, start) + 1
    return text[:cell_start] + f" BUFx2_ASAP7_75t_R {escaped(name)} (.A({data}),\n    .Y({output}))" + text[end:]


def set_pin(text, name, pin, net):
    start, end = statement(text, name)
    match = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, start, end)
    return text[:match.start(1)] + net + text[match.end(1):], match.group(1)


def register(chain, position):
    return registers[(chain, position)]


part = open(part_path).read()
part = as_buffer(part, "scan_lockup_3")
gate = re.search(r"^ *ICG\w+ (\S+) +\(", part, re.M).group(1).lstrip("\\")
part, _ = set_pin(part, gate, "SE", "1'b0")
open(f"{work}/pcf_part.v", "w").write(part)

top = open(top_path).read()
top = as_buffer(top, "scan_lockup_52")
top, _ = set_pin(top, register(53, 1000), "SI", "1'b0")
top, link = set_pin(top, register(54, 1901), "SI", "1'b0")
last = max(position for chain, position in registers if chain == 54)
top, _ = set_pin(top, register(54, last), "SI", link)
open(f"{work}/pcf_top.v", "w").write(top)

# The flow's record of the short chain
lines = []
for line in open(chains_path):
    fields = line.split()
    if fields[1] == "54":
        fields[3] = "1901"
    lines.append(" ".join(fields))
open(f"{work}/top_chains.txt", "w").write("\n".join(lines) + "\n")
PY
if [ $? -ne 0 ]; then
  echo "FAIL: the faults could not be planted"
  exit 1
fi

missed=0
rm -f "$work/chains.csv"
check "$work/pcf_part.v" "$work/pcf_top.v" "$work/top_chains.txt"
status=$?
cat "$work/check.log"
if [ "$status" -ne 1 ]; then
  echo "FAIL: the check exited $status on the broken netlists, not 1"
  missed=1
fi
for pattern in \
  "chain 3: no lockup latch between register [0-9]* (u_part0, tex_clk) and register [0-9]* (pcf_top, tex_clk)" \
  "chain 42: no lockup latch between register [0-9]* (u_part3, tex_clk)" \
  "chain 52: no lockup latch between register [0-9]* (pcf_top, fab_clk) and register [0-9]* (pcf_top, tex_clk)" \
  "pcf_top chain 53: net .* leads to nothing" \
  "chain lengths [0-9]* to [0-9]* are .*% apart, more than the 2% allowed" \
  "pcf_part: SE of .* comes from no port, not scan_en"; do
  if ! grep -q "^FAIL scan chains: $pattern" "$work/check.log"; then
    echo "FAIL: no failure matching '$pattern'"
    missed=1
  fi
done
if [ -e "$work/chains.csv" ]; then
  echo "FAIL: the check wrote a chain file for the broken netlists"
  missed=1
fi

# A missing netlist
check "$work/absent.v" "$work/pcf_top.v" "$work/top_chains.txt"
status=$?
cat "$work/check.log"
if [ "$status" -ne 1 ] || ! grep -q "^FAIL scan chains: netlist $work/absent.v is missing" "$work/check.log"; then
  echo "FAIL: a missing netlist gave exit $status without naming it"
  missed=1
fi

# A chain file that differs from the committed copy in one length
sed 's/^54,scan_in\[54\],scan_out\[54\],[0-9]*,/54,scan_in[54],scan_out[54],1901,/' "$work/chains_good.csv" > "$work/chains_changed.csv"
if cmp -s "$work/chains_good.csv" "$work/chains_changed.csv"; then
  echo "FAIL: chain 54's length could not be changed in the chain file"
  missed=1
fi
make --no-print-directory -s check-chain-file CHAIN_FILE="$work/chains_changed.csv" > "$work/compare.log" 2>&1
status=$?
cat "$work/compare.log"
if [ "$status" -eq 0 ] || ! grep -q "is not the final netlists' chain file" "$work/compare.log"; then
  echo "FAIL: the committed chain file was held equal to a changed one (exit $status)"
  missed=1
fi

if [ "$missed" -ne 0 ]; then
  exit 1
fi
echo "the chain check passed the final netlists and failed on every planted fault, on a missing netlist and on a changed chain file, as it must"
