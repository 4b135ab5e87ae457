#!/usr/bin/env bash
# The flat timing check must fail on this hand-made two-level design, on an untimed reset path, on a missing input
# and on broken reports
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
log=$work/check.log

# Parasitics of the hand-made netlists, written here so that no SPEF is kept
# in the repository: one star of 10 ohm arms and 0.2 fF nodes for each net,
# from a table of "net driver load..." where a name without a colon is a port
write_spef() {
  cat > "$work/nets.txt"
  python3 - "$1" "$2" "$work/nets.txt" << 'EOF'
import sys

design, path, table = sys.argv[1:4]
lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""', '*VERSION ""',
         '*DESIGN_FLOW ""', '*DIVIDER /', '*DELIMITER :', '*BUS_DELIMITER []', '*T_UNIT 1 PS', '*C_UNIT 1 FF',
         '*R_UNIT 1 OHM', '*L_UNIT 1 HENRY', '']
for row in open(table).read().split("\n"):
    if not row.strip():
        continue
    net, driver, *loads = row.split()
    nodes = [driver] + loads
    lines += [f"*D_NET {net} {0.2 * len(nodes):.1f}", "*CONN"]
    for index, node in enumerate(nodes):
        kind = "*I" if ":" in node else "*P"
        direction = ("O" if index == 0 else "I") if kind == "*I" else ("I" if index == 0 else "O")
        lines.append(f"{kind} {node} {direction}")
    lines.append("*CAP")
    lines += [f"{index + 1} {node} 0.2" for index, node in enumerate(nodes)]
    lines.append("*RES")
    lines += [f"{index} {driver} {load} 10" for index, load in enumerate(loads, start=1)]
    lines += ["*END", ""]
with open(path, "w") as handle:
    handle.write("\n".join(lines))
EOF
}

write_spef pcf_part "$work/pcf_part.spef" << 'EOF'
tex_clk tex_clk clock_buffer_1:A
clock_1 clock_buffer_1:Y clock_buffer_2:A
clock_2 clock_buffer_2:Y clock_buffer_3:A
clock_3 clock_buffer_3:Y clock_buffer_4:A
clock_4 clock_buffer_4:Y clock_buffer_5:A
clock_5 clock_buffer_5:Y clock_buffer_6:A
clock_6 clock_buffer_6:Y capture:CLK launch:CLK
d_in d_in capture:D
stage capture:QN launch:D
q_out launch:QN q_out
EOF

write_spef pcf_top "$work/pcf_top.spef" << 'EOF'
tex_clk tex_clk source:CLK sink:CLK u_part0:tex_clk u_part1:tex_clk u_part2:tex_clk u_part3:tex_clk u_reset.tex_rst_q:CLK
d_in d_in source:D fab_source:D
source_q source:QN hop_buffer_0:A gate_l2_req_valid:B gate_l2_rsp_ready:B gate_req_ready:B gate_res_valid:B
hop_0 hop_buffer_0:Y hop_buffer_1:A
hop_1 hop_buffer_1:Y hop_buffer_2:A
hop_2 hop_buffer_2:Y hop_buffer_3:A
hop_3 hop_buffer_3:Y hop_buffer_4:A
hop_4 hop_buffer_4:Y hop_buffer_5:A
hop_5 hop_buffer_5:Y hop_buffer_6:A
hop_6 hop_buffer_6:Y hop_buffer_7:A
hop_7 hop_buffer_7:Y hop_buffer_8:A
hop_8 hop_buffer_8:Y u_part0:d_in u_part1:d_in u_part2:d_in u_part3:d_in
part_q_0 u_part0:q_out pair_0:A
part_q_1 u_part1:q_out pair_0:B
part_q_2 u_part2:q_out pair_1:A
part_q_3 u_part3:q_out pair_1:B
pair_low pair_0:Y pair_2:A
pair_high pair_1:Y pair_2:B
sink_d pair_2:Y sink:D
q_out sink:QN q_out
tex_rst_n tex_rst_n u_reset.tex_rst_q:D
tex_rst_q u_reset.tex_rst_q:QN gate_l2_req_valid:A gate_l2_rsp_ready:A gate_req_ready:A gate_res_valid:A
fab_clk fab_clk fab_source:CLK u_reset.fab_rst_q:CLK
fab_rst_n fab_rst_n u_reset.fab_rst_q:D
fab_rst_q u_reset.fab_rst_q:QN gate_ahb_hreadyout:A gate_ahb_hresp:A
fab_q fab_source:QN gate_ahb_hreadyout:B gate_ahb_hresp:B
l2_req_valid gate_l2_req_valid:Y l2_req_valid
l2_rsp_ready gate_l2_rsp_ready:Y l2_rsp_ready
req_ready gate_req_ready:Y req_ready
res_valid gate_res_valid:Y res_valid
ahb_hreadyout gate_ahb_hreadyout:Y ahb_hreadyout
ahb_hresp gate_ahb_hresp:Y ahb_hresp
EOF

# The check as make runs it, on this case's inputs
check() {
  local reports=$1 part_spef=$2 pending=$3
  make -s -C "$root" flat-timing THREADS=1 FLAT_SDC="$here/func.sdc" FLAT_PENDING="$pending" \
    FLAT_TOP_NETLIST="$here/pcf_top.v" FLAT_TOP_SPEF="$work/pcf_top.spef" \
    FLAT_PART_NETLIST="$here/pcf_part.v" FLAT_PART_SPEF="$part_spef" \
    FLAT_REPORTS="$reports" FLAT_LOGS="$reports/logs" > "$log" 2>&1
  local status=$?
  if [ ! -f "$reports/flat_ss.txt" ] || [ ! -f "$reports/flat_ff.txt" ]; then
    tail -q -n 2 "$reports"/logs/flat_timing_*.log >> "$log" 2> /dev/null
  fi
  return "$status"
}

judge() {
  python3 "$root/scripts/check_flat_timing.py" --reports "$1" --pending "$2" > "$log" 2>&1
}

missed=0
expect() {
  local status=$1 pattern=$2 what=$3
  if [ "$status" -eq 0 ] || ! grep -q -- "$pattern" "$log"; then
    echo "FAIL: $what (exit $status)"
    missed=1
  fi
}

# Setup and skew miss, and hold is listed although it passes
check "$work/bad" "$work/pcf_part.spef" "$here/pending"
status=$?
cat "$log"
expect "$status" "^FAIL setup:" "the missed setup path was not reported"
expect "$status" "^FAIL skew:" "the partitions' late clock was not reported"
expect "$status" "^FAIL hold:.*must go" "a listed item that passes was not reported"

# A listed miss stays open
printf 'flat/pcf_top/setup  >=-200  hand-made miss\nflat/pcf_top/skew  <=150  hand-made miss\n' > "$work/pending_open"
judge "$work/bad" "$work/pending_open"
status=$?
cat "$log"
if [ "$status" -ne 0 ] || ! grep -q "^open setup:" "$log" || ! grep -q "^open skew:" "$log"; then
  echo "FAIL: listed misses were not left open (exit $status)"
  missed=1
fi

# Listed misses that have grown past their rows' figures, and rows that do not parse
printf 'flat/pcf_top/setup  >=-100  hand-made miss\nflat/pcf_top/skew  <=100  hand-made miss\n' > "$work/pending_worse"
judge "$work/bad" "$work/pending_worse"
status=$?
cat "$log"
expect "$status" "^FAIL setup:.*worse than its row" "a setup miss worse than its row was left open"
expect "$status" "^FAIL skew:.*worse than its row" "a skew miss worse than its row was left open"
printf 'flat/pcf_top/setup  hand-made miss without a figure\n' > "$work/pending_unparsed"
judge "$work/bad" "$work/pending_unparsed"
status=$?
cat "$log"
expect "$status" "is not >=FIGURE or <=FIGURE" "a row without a figure was accepted"

# Partition parasitics of its clock nets alone
write_spef pcf_part "$work/clock_only.spef" << 'EOF'
tex_clk tex_clk clock_buffer_1:A
clock_1 clock_buffer_1:Y clock_buffer_2:A
clock_2 clock_buffer_2:Y clock_buffer_3:A
clock_3 clock_buffer_3:Y clock_buffer_4:A
clock_4 clock_buffer_4:Y clock_buffer_5:A
clock_5 clock_buffer_5:Y clock_buffer_6:A
clock_6 clock_buffer_6:Y capture:CLK launch:CLK
EOF
check "$work/clock_only" "$work/clock_only.spef" "$here/pending"
status=$?
cat "$log"
expect "$status" "loaded drivers have no parasitics" "unannotated nets were not reported"

# A missing input
check "$work/absent" "$work/absent.spef" "$here/pending"
status=$?
cat "$log"
expect "$status" "absent.spef" "a missing partition SPEF was not named"

# A report without its FF half, and one with a line that does not parse
mkdir -p "$work/half" "$work/garbled"
cp "$work/bad/flat_ss.txt" "$work/half/"
judge "$work/half" "$here/pending"
status=$?
cat "$log"
expect "$status" "flat_ff.txt is missing" "a missing report was not named"
cp "$work/bad/flat_ss.txt" "$work/bad/flat_ff.txt" "$work/garbled/"
sed -i 's/^  hold_wns_ps .*/  hold_wns_ps n\/a/' "$work/garbled/flat_ff.txt"
judge "$work/garbled" "$here/pending"
status=$?
cat "$log"
expect "$status" "unparsed line" "an unparsed line was not reported"

# The AHB-Lite handshakes gated straight from the fabric reset pin, with no register ahead of them
sed -e 's/\.A(fab_rst_q)/.A(fab_rst_n)/' "$here/pcf_top.v" > "$work/untimed_reset.v"
make -s -C "$root" flat-timing THREADS=1 FLAT_SDC="$here/func.sdc" FLAT_PENDING="$here/pending" \
  FLAT_TOP_NETLIST="$work/untimed_reset.v" FLAT_TOP_SPEF="$work/pcf_top.spef" \
  FLAT_PART_NETLIST="$here/pcf_part.v" FLAT_PART_SPEF="$work/pcf_part.spef" \
  FLAT_REPORTS="$work/untimed_reset" FLAT_LOGS="$work/untimed_reset/logs" > "$log" 2>&1
status=$?
cat "$log"
expect "$status" "no timed path from fab_rst_n to ahb_hresp" "an untimed reset path was not reported"

if [ "$missed" -ne 0 ]; then
  exit 1
fi
echo "the flat timing check failed on the bad design, on an untimed reset path, on a missing input and on broken reports, as it must"
