#!/usr/bin/env bash
# The hand-off check must pass a hand-made two-level hand-off, and fail on each broken view and on a missing file
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
log=$work/check.log

if ! python3 "$here/make_views.py" "$work/good"; then
  echo "FAIL: the hand-made views could not be written"
  exit 1
fi
if ! python3 "$root/scripts/handoff.py" collect --build "$work/good/build" --constraints "$work/good/constraints" \
  --pins "$work/good/pins" --out "$work/good/handoff"; then
  echo "FAIL: the hand-made views could not be collected"
  exit 1
fi

check() {
  python3 "$root/scripts/handoff.py" check --handoff "$1/handoff" --timing "$1/timing" > "$log" 2>&1
}

missed=0

# Good views
check "$work/good"
status=$?
cat "$log"
if [ "$status" -ne 0 ] || ! grep -q "^HANDOFF PASS" "$log"; then
  echo "FAIL: the check did not pass the hand-made views (exit $status)"
  missed=1
fi

# A copy of the good case with one fault planted by the given command, which must fail with the pattern
expect() {
  local name=$1 pattern=$2
  shift 2
  rm -rf "$work/$name"
  cp -r "$work/good" "$work/$name"
  (cd "$work/$name" && "$@")
  check "$work/$name"
  local status=$?
  cat "$log"
  if [ "$status" -ne 1 ] || ! grep -q -- "$pattern" "$log"; then
    echo "FAIL: $name: the check exited $status or did not report '$pattern'"
    missed=1
  else
    echo "ok: $name fails as it should"
  fi
}

# LEF edits are followed by a fresh manifest, so that only the planted view fault remains
remanifest() {
  python3 - "$1" << 'PYTHON'
import csv, hashlib, sys
from pathlib import Path
folder = Path(sys.argv[1])
lines = (folder / "MANIFEST.csv").read_text().splitlines()
rows = list(csv.reader(line for line in lines[2:]))
for row in rows:
    data = (folder / row[0]).read_bytes()
    row[1], row[2] = str(len(data)), hashlib.sha256(data).hexdigest()
with open(folder / "MANIFEST.csv", "w", newline="") as handle:
    handle.write("\n".join(lines[:2]) + "\n")
    csv.writer(handle, lineterminator="\n").writerows(rows)
PYTHON
}

move_pin() {
  sed -i 's/RECT  0.988 0 1.012 0.084/RECT  5.988 0 6.012 0.084/' handoff/pcf_part/pcf_part.lef && remanifest handoff
}
rename_pin() {
  sed -i 's/PIN y$/PIN z/; s/END y$/END z/' handoff/pcf_top/pcf_top.lef && remanifest handoff
}
expect moved_pin "^FAIL pcf_part/pin_location:" move_pin
expect moved_pin_order "^FAIL pcf_part/pin_order/south:" move_pin
expect renamed_pin "^FAIL pcf_top/pin_names:.*only in LEF (z)" rename_pin
expect checksum "^FAIL manifest/checksums:.*pcf_top/pcf_top_ss.lib checksum differs" \
  sed -i 's/library (pcf_top_ss)/library (pcf_top_sx)/' handoff/pcf_top/pcf_top_ss.lib
expect missing_file "^FAIL manifest/pcf_top:.*pcf_top/pcf_top.spef" \
  bash -c 'rm handoff/pcf_top/pcf_top.spef && grep -v "^pcf_top/pcf_top.spef," handoff/MANIFEST.csv > m && mv m handoff/MANIFEST.csv'
expect optimistic_view "^FAIL pcf_part/liberty_ff:.*u_part0/a model 130.0 flat 120.0" \
  sed -i 's/pin u_part0\/a input slack_ps 120.00/pin u_part0\/a input slack_ps 130.00/' timing/part_model_ff.txt
expect late_output "^FAIL pcf_top/liberty_ss:.*y model 370.0 flat 400.0" \
  sed -i 's/port y output arrival_ps 400.00/port y output arrival_ps 370.00/' timing/top_model_ss.txt
expect unparsed_report "unparsed line" sed -i 's/slack_ps 140.00/slack_ps n\/a/' timing/flat_ss.txt
expect no_report "port timing report .*top_model_ff.txt is missing" rm timing/top_model_ff.txt
expect extra_structure "^FAIL pcf_top/gds_top:" python3 -c '
import klayout.db as db
layout = db.Layout()
layout.read("handoff/pcf_top/pcf_top.gds")
layout.create_cell("stray_logo").shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 100, 100))
layout.write("handoff/pcf_top/pcf_top.gds")
' 
expect missing_master "^FAIL pcf_top/gds_masters:.*INVx1_ASAP7_75t_R" \
  sed -i 's/BUFx2_ASAP7_75t_R u_buffer (.A(middle)/INVx1_ASAP7_75t_R u_buffer (.A(middle)/' handoff/pcf_top/pcf_top.v

# The wrapper that times the top's view alone drives each input pin through the
# mode files' cell, as flat timing does, and sets no slew of its own there
if ! python3 "$root/scripts/handoff.py" wrapper --lib "$work/good/handoff/pcf_top/pcf_top_ss.lib" \
  --flat "$work/good/timing/flat_ss.txt" --corner ss --verilog "$work/wrapper.v" --sdc "$work/wrapper.sdc" \
  --driver BUFx2_ASAP7_75t_R > "$log" 2>&1; then
  cat "$log"
  echo "FAIL: the wrapper could not be written"
  missed=1
elif ! grep -qx 'set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \[get_ports {x}\]' "$work/wrapper.sdc" \
  || grep -q 'set_input_transition' "$work/wrapper.sdc"; then
  cat "$work/wrapper.sdc"
  echo "FAIL: the wrapper does not drive input x through the mode files' cell alone"
  missed=1
else
  echo "ok: the wrapper drives input x through the mode files' cell"
fi

if [ "$missed" -ne 0 ]; then
  exit 1
fi
echo "the hand-off check passed the hand-made views and failed on every planted fault, as it must"
