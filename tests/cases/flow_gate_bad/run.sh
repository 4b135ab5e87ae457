#!/usr/bin/env bash
# The flow gate must fail on figures that no pending row covers, on rows that cover too much and on unreadable
# figures, and pass a clean flow whose misses stay within their rows
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
log=$work/gate.log
stages=2_floorplan,3_place,4_cts,5_1_grt,5_route,6_final
base=$(date +%s)
clock=0

# Figures of one stage as the flow writes them, with its stamp before them and a clean log
stage() {
  local folder=$1 stage=$2 step=$3 stamp=$4
  shift 4
  local level
  level=$(basename "$folder")
  mkdir -p "$folder/reports" "$folder/stamps" "$folder/logs"
  printf '%s\n' "$@" | sed "s/^/$level:flow:/" > "$folder/reports/${stage}_gate.txt"
  echo "stage $stage" > "$folder/logs/$step.log"
  echo "inputs" > "$folder/stamps/$stamp.sha"
  clock=$((clock + 2))
  touch -d "@$((base - 1000 + clock))" "$folder/stamps/$stamp.sha"
  touch -d "@$((base - 999 + clock))" "$folder/reports/${stage}_gate.txt"
}

# A flow with one slack miss per level from the clock tree on
flow() {
  local folder=$1 setup=$2 hold=$3 unconstrained=$4
  local common="macros 0" supplies="supplies 0" routes=("unrouted 0" "wiring 0" "drc 0")
  stage "$folder" 2_floorplan floorplan floorplan "$common" "$supplies"
  stage "$folder" 3_place place place "unconstrained 0" "$common" "$supplies" "setup 10.0"
  stage "$folder" 4_cts cts cts "unconstrained $unconstrained" "$common" "$supplies" "setup $setup" "hold 2.0"
  stage "$folder" 5_1_grt grt grt "unconstrained 0" "$common" "$supplies" "setup $setup" "hold 2.0"
  stage "$folder" 5_route route route "unconstrained 0" "$common" "$supplies" "${routes[@]}" "setup 1.0" "hold $hold"
  stage "$folder" 6_final eco final "unconstrained 0" "$common" "$supplies" "${routes[@]}" "setup $setup" "hold $hold"
}

gate() {
  python3 "$root/scripts/flow_gate.py" "$1" "$stages" "$work/$2/pcf_part" "$work/$2/pcf_top" > "$log" 2>&1
}

missed=0
expect() {
  local pattern=$1 what=$2
  if ! grep -q -- "$pattern" "$log"; then
    echo "FAIL: $what"
    missed=1
  fi
}

cat > "$work/pending" << 'ROWS'
pcf_top:clocks:port_skew/func/SS/tex_clk  a row of sign-off's own, left alone
flow/pcf_part/setup  4_cts>=-5.4,5_1_grt>=-5.4,6_final>=-5.4  misses before and after the routes
flow/pcf_top/hold    5_route>=-6.3,6_final>=-6.3  the routed stages miss hold
ROWS

# A clean flow whose misses lie within their rows passes
flow "$work/clean/pcf_part" -5.0 2.0 0
flow "$work/clean/pcf_top" 1.0 -6.3 0
gate "$work/pending" clean
status=$?
cat "$log"
if [ "$status" -ne 0 ]; then
  echo "FAIL: the clean flow did not pass (exit $status)"
  missed=1
fi

# Worse figures, a stage that its row leaves out, and an unconstrained endpoint
flow "$work/bad/pcf_part" -30.0 2.0 0
flow "$work/bad/pcf_top" 1.0 -60.0 1200
stage "$work/bad/pcf_part" 5_route route route "unconstrained 0" "macros 0" "supplies 0" "unrouted 0" "wiring 0" \
  "drc 0" "setup -4.9" "hold 2.0"
touch "$work/bad/pcf_part/reports/6_final_gate.txt"
gate "$work/pending" bad
status=$?
cat "$log"
[ "$status" -eq 1 ] || { echo "FAIL: the bad flow gave exit $status, not 1"; missed=1; }
expect "^FAIL pcf_part 6_final: setup -30, worse than its pending row's >=-5.4" "a worse final setup passed"
expect "^FAIL pcf_part 5_route: setup -4.9$" "a setup miss at a stage that its row leaves out passed"
expect "^FAIL pcf_top 6_final: hold -60, worse than its pending row's >=-6.3" "a worse final hold passed"
expect "^FAIL pcf_top 4_cts: unconstrained 1200" "unconstrained endpoints passed"

# A row for an item that always fails, a bound the wrong way round, a row whose stage passes, and broken
# figures
cat > "$work/pending_wide" << 'ROWS'
flow/pcf_part/setup          4_cts>=-5.4,5_1_grt>=-5.4,3_place>=-1.0,6_final>=-5.4  place passes
flow/pcf_top/hold            5_route>=-6.3,6_final>=-6.3  the routed stages miss hold
flow/pcf_top/unconstrained   4_cts<=1200  no row may hold an unconstrained endpoint open
flow/pcf_part/drc            5_route>=0   a count takes an upper bound
ROWS
echo "[WARNING STA-0457] set_input_delay: port 'l2_fill_data' not found." >> "$work/clean/pcf_top/logs/grt.log"
figures=$work/clean/pcf_top/reports
touch -r "$figures/5_route_gate.txt" "$work/time"
sed -i 's/:hold .*/:hold n\/a/' "$figures/5_route_gate.txt"
touch -r "$work/time" "$figures/5_route_gate.txt"
touch -r "$figures/5_1_grt_gate.txt" "$work/time"
sed -i '/:hold /d' "$figures/5_1_grt_gate.txt"
touch -r "$work/time" "$figures/5_1_grt_gate.txt"
gate "$work/pending_wide" clean
status=$?
cat "$log"
[ "$status" -eq 1 ] || { echo "FAIL: the broken flow gave exit $status, not 1"; missed=1; }
expect "^FAIL pending row flow/pcf_top/unconstrained: unconstrained can't be held open" "a row held unconstrained endpoints open"
expect "^FAIL pending row flow/pcf_part/drc: drc takes <= bounds, not those at 5_route" "a count with a lower bound passed"
expect "^FAIL pcf_part 3_place: setup 10 passes, so 3_place comes off the row" "a row stage that passes was not reported"
expect "^FAIL pcf_top 5_1_grt: 1 constraints match nothing" "a constraint that matches nothing passed"
expect "^FAIL pcf_top 5_route: 5_route_gate.txt: unparsed line" "an unparsed figure passed"
expect "^FAIL pcf_top 5_1_grt: 5_1_grt_gate.txt: figures" "a missing hold figure passed"

# A row without a bound stops the gate
printf 'flow/pcf_top/hold  6_final  -6.3 and no bound\n' > "$work/pending_unparsed"
gate "$work/pending_unparsed" clean
status=$?
cat "$log"
[ "$status" -eq 1 ] || { echo "FAIL: an unparsed row gave exit $status, not 1"; missed=1; }
expect "is not STAGE>=FIGURE or STAGE<=FIGURE" "an unparsed row was not named"

if [ "$missed" -ne 0 ]; then
  exit 1
fi
echo "the flow gate failed on every uncovered figure, on every row that covers too much and on broken figures, as it must"
