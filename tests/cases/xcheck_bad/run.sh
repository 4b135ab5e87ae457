#!/usr/bin/env bash
# The control-output check must fail on a top whose L2 request valid is never reset and
# whose AHB response floats
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"

work=build/tests/xcheck_bad
rm -rf "$work"
mkdir -p "$work"

make --no-print-directory xcheck-rtl SIM="$work" FILE_LIST=tests/cases/xcheck_bad/files.f > "$work/make.log" 2>&1
status=$?
tail -n 8 "$work/make.log"
missed=0
if [ "$status" -eq 0 ]; then
  echo "FAIL: the check passed on the bad top"
  missed=1
fi
for pattern in "ERROR .* l2_req_valid x " "ERROR .* ahb_hresp z"; do
  if ! grep -q "$pattern" "$work/xcheck_rtl.log"; then
    echo "FAIL: no error matching '$pattern'"
    missed=1
  fi
done

if [ "$missed" -ne 0 ]; then
  exit 1
fi
echo "the control-output check failed on the unknown and the floating output, as it must"
