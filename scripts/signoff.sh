#!/usr/bin/env bash
# Rebuilds the slice from committed files to GDS and the hand-off views, runs
# the project's own checks and the whole sign-off, and writes the summary
# that the README quotes. GRADE=1ghz (make signoff GRADE=1ghz) does the same
# for the 1 GHz grade, in its own build folder.
set -uo pipefail
cd "$(dirname "$0")/.."

case "${GRADE:-}" in
  "") suffix= ;;
  1ghz) suffix=_1ghz ;;
  *) echo "GRADE is empty (900 MHz) or 1ghz, not '$GRADE'" >&2; exit 2 ;;
esac
export GRADE=${GRADE:-}
build=build/mapper_slice$suffix
own=build/own_checks$suffix.txt
mkdir -p build
: > "$own"

# layout to GDS
if ! make backend; then
  echo "layout did not reach GDS" >&2
  exit 1
fi

check() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    echo "$name pass" >> "$own"
  else
    echo "$name FAIL" >> "$own"
  fi
}

# the project's own checks
check "floorplan, utilization, SLVT and scan targets (final layout)" \
  make check-floorplan FLOORPLAN_DEF=$build/6_final.def
check "equivalence of the placed netlist" make equiv
check "equivalence of the final netlist" make equiv-final
check "clock insertion, skew and port registers" make clock-report
check "area by kind of cell, spare groups within reach of every unit" make area-report
check "hand-off models against flat timing" make handoff check-models
check "GDS and abstract within the outline" make gds-picture
check "four-state X check, RTL and routed netlist" make xcheck NETLIST=$build/6_final.v
check "scan shift through every chain" make scan-shift NETLIST=$build/6_final.v

# sign-off
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures
# One whole sign-off at a time: with both grades built side by side, the second
# waits here for the first to finish, since two take most of the memory.
flock build/.signoff.lock signoff run signoff/mapper_slice$suffix.toml ${SIGNOFF_ARGS:-} 2>&1 | tee build/signoff$suffix.log

# needs the report of the run above
check "hand-off netlist and SPEF timed flat against sign-off's slack" make check-spef

python3 scripts/summary.py build/signoff/mapper_slice$suffix/report.json "$own" build/summary$suffix.rst
