#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_engine_floorplan_bad.sh : engine floorplan check on broken layouts
# ----------------------------------------------------------------------------
# Usage: tests/unit/run_engine_floorplan_bad.sh WORK CHECK_ARGUMENTS...
# CHECK_ARGUMENTS are those of flow/common/check_engine_floorplan.py on the
# real layout. Passes only if the check fails on each broken copy, and for
# the expected reasons.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$1
shift
mkdir -p "$work"

# ---------------------------------------------------------------------------
# Broken copies
# ---------------------------------------------------------------------------
value() {
  local flag=$1
  shift
  while [ $# -gt 1 ]; do
    [ "$1" = "$flag" ] && { echo "$2"; return; }
    shift
  done
  echo "run_engine_floorplan_bad: no $flag among the check's arguments" >&2
  exit 1
}
placed=$(value --placed "$@")
final=$(value --final "$@")
power=$(value --power "$@")
python3 "$root/tests/unit/break_engine_floorplan.py" --placed "$placed" --final "$final" --power "$power" \
  --work "$work"

# $(replace FLAG FILE ARGUMENTS...) prints the arguments with FILE after FLAG.
replace() {
  local flag=$1 file=$2
  shift 2
  local previous=
  for argument in "$@"; do
    if [ "$previous" = "$flag" ]; then echo "$file"; else echo "$argument"; fi
    previous=$argument
  done
}

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
failed=0

# $(run NAME ARGUMENTS...) runs the check and keeps its output in WORK/NAME.log.
run() {
  local name=$1
  shift
  local status=0
  python3 "$root/flow/common/check_engine_floorplan.py" "$@" > "$work/$name.log" 2>&1 || status=$?
  echo "$name: check exited $status"
  if [ "$status" -ne 1 ]; then
    echo "$name: FAIL, the check must exit 1"
    failed=1
  fi
}

# $(expect NAME PATTERN) needs a line of WORK/NAME.log to match PATTERN.
expect() {
  if grep -E -q "$2" "$work/$1.log"; then
    grep -E "$2" "$work/$1.log" | head -n 1 | sed "s/^/$1: seen   /"
  else
    echo "$1: FAIL, no line matches '$2'"
    failed=1
  fi
}

mapfile -t broken < <(replace --placed "$work/place.def" "$@")
mapfile -t broken < <(replace --final "$work/gas_engine.def" "${broken[@]}")
mapfile -t broken < <(replace --power "$work/engine_power.toml" "${broken[@]}")
run broken "${broken[@]}"
expect broken "^FAIL  orientation: place.def 4 north row tiles FS, 1 otherwise \(u_tile4 N\)"
expect broken "^FAIL  pins: place.def 81 of 82 pins .* on the west edge, 0 missing or unplaced, 1 elsewhere \(irq\)"
expect broken "^FAIL  channels: place.def between columns .*1 over, overlapping or unpaired \(u_tile0-u_tile1 15.826\)"
expect broken "^FAIL  orientation: place.def 24 SRAMs N or FN \(7 N, 16 FN\), 1 otherwise \(u_mem\S+ E\)"
expect broken "^FAIL  channels: place.def every SRAM in its tile's band.*\(1 not: u_mem\S+ over "
expect broken "^FAIL  signal layers: gas_engine.def .* limit M7, 1 reach above \(net .* on M8\)"
expect broken "^FAIL  meshes: gas_engine.def VSS 0 straps on M8"
expect broken "^FAIL  bumps: place.def VDD 29 bumps in 6 columns x 5 rows \(not a full array\)"
expect broken "^FAIL  bumps: gas_engine.def VDD 29 bumps"
expect broken "^FAIL  bumps: place.def VSS centres .*\(east not\)"
expect broken "^FAIL  bumps: gas_engine.def VSS centres .*\(east not\)"
expect broken "^pass  instances: gas_engine.def holds 8 gas_tile"
expect broken "^pass  meshes: gas_engine.def VDD .* on M8"
expect broken "^check_engine_floorplan.py: FAIL, 11 of the targets missed"

mapfile -t missing < <(replace --final "$work/absent/gas_engine.def" "$@")
run missing "${missing[@]}"
expect missing "^check_engine_floorplan.py: FAIL, cannot check: .*absent/gas_engine.def is missing"

mapfile -t truncated < <(replace --placed "$work/truncated/place.def" "$@")
run truncated "${truncated[@]}"
expect truncated "^check_engine_floorplan.py: FAIL, cannot check: .*truncated/place.def lacks the section PINS"

if [ "$failed" -eq 0 ]; then
  echo "run_engine_floorplan_bad: PASS, the check failed on every broken copy as expected"
else
  echo "run_engine_floorplan_bad: FAIL"
fi
[ "$failed" -eq 0 ]
