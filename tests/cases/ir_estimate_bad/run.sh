#!/usr/bin/env bash
# The IR estimate's verdict must fail on a drop over its limit, on a log without the report, on another net's
# report, and on bumps without the net's sources
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
judge="python3 $root/scripts/check_ir_estimate.py judge"
failed=0

expect_fail() {
  local name=$1 message=$2
  shift 2
  "$@" > "$work/out.txt" 2>&1
  local status=$?
  cat "$work/out.txt"
  if [ "$status" -eq 0 ]; then
    echo "FAIL: $name passed"
    failed=1
  elif ! grep -q "$message" "$work/out.txt"; then
    echo "FAIL: $name failed without saying '$message'"
    failed=1
  fi
}

report() {
  printf '########## IR report #################\nNet              : %s\nCorner           : default\n' "$1"
  printf 'Total power      : 8.02e-01 W\nSupply voltage   : 7.00e-01 V\nWorstcase voltage: 6.78e-01 V\n'
  printf 'Worstcase IR drop: %s V\nPercentage drop  : %s %%\n' "$2" "$3"
}

report VDD 2.20e-02 3.14 > "$work/over.log"
expect_fail "a drop of 3.14% against 1.8%" "^FAIL VDD: 3.14%" $judge --log "$work/over.log" --net VDD --limit 1.8

head -3 "$work/over.log" > "$work/cut.log"
expect_fail "a log without the drop" "no IR report" $judge --log "$work/cut.log" --net VDD --limit 1.8

report VSS 1.18e-02 1.68 > "$work/other.log"
expect_fail "the other net's report" "no IR report" $judge --log "$work/other.log" --net VDD --limit 1.8

expect_fail "a missing log" "FAIL VDD" $judge --log "$work/none.log" --net VDD --limit 1.8

printf '[power]\nsources.VSS = [\n  ["M9", 30.0, 50.0],\n]\n' > "$work/bumps.toml"
expect_fail "bumps without VDD" "no sources.VDD" python3 "$root/scripts/check_ir_estimate.py" sources \
  --bumps "$work/bumps.toml" --net VDD --supply 0.7 --out "$work/sources.csv"

printf 'MACRO pcf_part\n  PIN cmd_valid\n    PORT\n      LAYER M3 ;\n        RECT 1 0 1.1 0.2 ;\n    END\n  END cmd_valid\nEND pcf_part\n' \
  > "$work/bare.lef"
expect_fail "a LEF without supply pins" "no supply-pin rectangle" python3 "$root/scripts/split_supply_pins.py" \
  "$work/bare.lef" "$work/split.lef"

report VDD 1.18e-02 1.68 > "$work/good.log"
if ! $judge --log "$work/good.log" --net VDD --limit 1.8; then
  echo "FAIL: a drop of 1.68% against 1.8% did not pass"
  failed=1
fi

if [ "$failed" -ne 0 ]; then
  exit 1
fi
echo "the IR estimate's verdict failed on every bad input, as it must"
