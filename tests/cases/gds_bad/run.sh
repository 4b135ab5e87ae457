#!/usr/bin/env bash
# The GDS merge must fail, with a non-zero exit, on a level whose block view is missing and on a
# DEF that places a cell with no layout
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

expect_fail() {
  local name=$1 want=$2
  shift 2
  (cd "$root" && env "$@" KLAYOUT_GDS="$work/$name.gds" klayout -zz -r scripts/merge_gds.py) > "$work/$name.log" 2>&1
  local status=$?
  cat "$work/$name.log"
  if [ "$status" -ne 1 ]; then
    echo "FAIL: $name: the merge exited $status, not 1"
    failed=1
  elif ! grep -q "$want" "$work/$name.log"; then
    echo "FAIL: $name: the merge did not say '$want'"
    failed=1
  elif [ -e "$work/$name.gds" ]; then
    echo "FAIL: $name: the merge wrote a GDS"
    failed=1
  else
    echo "ok: $name fails as it should"
  fi
}

expect_fail missing_view "missing LEF" KLAYOUT_DEF="$here/bad.def" LEVEL=pcf_top PART_VIEWS="$work/no_views"
expect_fail cell_without_layout "cells without layout" KLAYOUT_DEF="$here/bad.def" LEVEL=pcf_part PART_VIEWS="$work/no_views"
exit $failed
