#!/usr/bin/env bash
# make signoff must run both sign-off runs and every own check, and fail when any of them fails, here with the
# builds and the heavy steps stubbed and the partition's floorplan check run for real on a missing layout
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
log=$work/signoff.log

# Each step make signoff runs is logged; the one named in REAL runs for real, the one named in BROKEN fails
cat > "$work/step" << 'STEP'
#!/usr/bin/env bash
echo "$1" >> "$STEPS_LOG"
if [ "$1" = "${REAL:-}" ]; then
  exec make -s -C "$ROOT" "$1" PART="$WORK/absent"
fi
[ "$1" != "${BROKEN:-}" ]
STEP
chmod +x "$work/step"

run() {
  : > "$work/steps.txt"
  env STEPS_LOG="$work/steps.txt" ROOT="$root" WORK="$work" "$@" \
    make -s -C "$root" signoff SIGNOFF_MAKE="$work/step" > "$log" 2>&1
}

missed=0
wanted="final-pcf_part final-pcf_top signoff-pcf_part signoff-pcf_top flow-gate flat-timing check-floorplan-pcf_part
  check-floorplan-pcf_top check-chain-file check-bumps ir-estimate gate-sims"

# A failing own check, run for real, fails the target after every other step has run
run REAL=check-floorplan-pcf_part
status=$?
cat "$log"
if [ "$status" -eq 0 ] || ! grep -q "^make signoff: failed: check-floorplan-pcf_part$" "$log"; then
  echo "FAIL: make signoff gave exit $status on a failing floorplan check without naming it"
  missed=1
fi
if ! grep -q "^FAIL pcf_part: DEF .*absent/6_final.def is missing" "$log"; then
  echo "FAIL: the floorplan check did not run on the missing layout"
  missed=1
fi
if [ "$(echo $(cat "$work/steps.txt"))" != "$(echo $wanted)" ]; then
  echo "FAIL: make signoff ran: $(echo $(cat "$work/steps.txt")); expected: $(echo $wanted)"
  missed=1
fi

# A failing sign-off run leaves the own checks to run, and fails the target
run BROKEN=signoff-pcf_top
status=$?
if [ "$status" -eq 0 ] || [ "$(wc -l < "$work/steps.txt")" -ne 12 ] || ! grep -q "failed: signoff-pcf_top$" "$log"; then
  echo "FAIL: a failing sign-off run gave exit $status after $(wc -l < "$work/steps.txt") steps"
  missed=1
fi

# A failing build stops the target before any check
run BROKEN=final-pcf_top
status=$?
if [ "$status" -eq 0 ] || [ "$(wc -l < "$work/steps.txt")" -ne 2 ]; then
  echo "FAIL: a failing build gave exit $status after $(wc -l < "$work/steps.txt") steps"
  missed=1
fi

# With every step passing the target passes
run BROKEN=none
status=$?
if [ "$status" -ne 0 ]; then
  cat "$log"
  echo "FAIL: make signoff failed with every step passing (exit $status)"
  missed=1
fi

if [ "$missed" -ne 0 ]; then
  exit 1
fi
echo "make signoff ran both sign-off runs and every own check, and failed on a failing check, as it must"
