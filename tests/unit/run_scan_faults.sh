#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_scan_faults.sh : scan checks on spoiled descriptions and netlists
# ----------------------------------------------------------------------------
# Usage: tests/unit/run_scan_faults.sh --work DIR --tile NETLIST --cells MODELS
#          --simulator COMMAND [--engine NETLIST --macros "MODELS..."]
# Passes only if every check passes on the unspoiled tile and fails, for
# the expected reason, on each spoiled copy.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=
tile=
engine=
cells=
macros=
simulator=
while [ $# -gt 0 ]; do
  case $1 in
    --work)      work=$2; shift 2 ;;
    --tile)      tile=$2; shift 2 ;;
    --engine)    engine=$2; shift 2 ;;
    --cells)     cells=$2; shift 2 ;;
    --macros)    macros=$2; shift 2 ;;
    --simulator) simulator=$2; shift 2 ;;
    *)           echo "run_scan_faults: unknown argument $1" >&2; exit 2 ;;
  esac
done
if [ -z "$work" ] || [ -z "$tile" ] || [ -z "$cells" ] || [ -z "$simulator" ]; then
  echo "run_scan_faults: --work, --tile, --cells and --simulator are needed" >&2
  exit 2
fi
rm -rf "$work"
mkdir -p "$work"
checks=$root/flow/checks
failed=0

# $(run NAME STATUS COMMAND...) runs a command into WORK/NAME.log and needs
# its exit status to be STATUS.
run() {
  local name=$1 expected=$2
  shift 2
  local status=0
  "$@" > "$work/$name.log" 2>&1 || status=$?
  if [ "$status" -eq "$expected" ]; then
    echo "$name: exit $status as required"
  else
    echo "$name: FAIL, exit $status where $expected is required ($work/$name.log)"
    failed=1
  fi
}

# $(expect NAME PATTERN) needs a line of WORK/NAME.log to match PATTERN.
expect() {
  if grep -E -q "$2" "$work/$1.log"; then
    grep -E "$2" "$work/$1.log" | head -n 1 | cut -c 1-200 | sed "s/^/$1: seen   /"
  else
    echo "$1: FAIL, no line matches '$2'"
    failed=1
  fi
}

describe() {
  python3 "$checks/scan_description.py" --top gas_tile --netlists "$1" --library "$cells" --output "$2"
}

shift_check() {
  python3 "$checks/scan_shift.py" --top gas_tile --netlist "$1" --description "$2" --clocks clk \
    --models "$cells" --simulator "$simulator" --work "$3" "${@:4}"
}

capture_check() {
  python3 "$checks/scan_capture.py" --top gas_tile --netlist "$1" --description "$2" --clocks clk \
    --models "$cells" --simulator "$simulator" --work "$3"
}

# ----------------------------------------------------------------------------
# Unspoiled tile
# ----------------------------------------------------------------------------
run describe 0 describe "$tile" "$work/gas_tile.chains"
run shift 0 shift_check "$tile" "$work/gas_tile.chains" "$work/shift"
expect shift "^scan_shift.py: PASS"
run capture 0 capture_check "$tile" "$work/gas_tile.chains" "$work/capture"
expect capture "^scan_capture.py: PASS"
if [ "$failed" -ne 0 ]; then
  echo "run_scan_faults: FAIL, the checks do not pass on the unspoiled tile"
  exit 1
fi

# ----------------------------------------------------------------------------
# Spoiled descriptions
# ----------------------------------------------------------------------------
python3 "$root/tests/unit/break_scan.py" --description "$work/gas_tile.chains" \
  --positions "$work/capture/positions.txt" --work "$work/spoiled"

run shift_short 1 shift_check "$tile" "$work/spoiled/short.chains" "$work/shift_short"
expect shift_short "^chain +1 listed +[0-9]+ .*: FAIL"
expect shift_short "^scan_shift.py: FAIL"

# The tile's chains differ by one flip-flop, so a zero limit must fail.
run shift_balance 1 shift_check "$tile" "$work/gas_tile.chains" "$work/shift_balance" --balance clk \
  --balance-limit-pct 0
expect shift_balance "^balance clk: mean .*: FAIL"

run capture_swapped 1 capture_check "$tile" "$work/spoiled/swapped.chains" "$work/capture_swapped"
expect capture_swapped "^loaded through the ports as described: .*: FAIL"
expect capture_swapped "^unloaded through the ports as captured directly: .*: FAIL"
expect capture_swapped "^  round 0 chain [0-9]+ position [0-9]+ "

run capture_left_out 1 capture_check "$tile" "$work/spoiled/left_out.chains" "$work/capture_left_out"
expect capture_left_out "^unloaded through the ports as captured directly: .*: FAIL"
expect capture_left_out "1 on no described chain"

# ----------------------------------------------------------------------------
# Spoiled netlists
# ----------------------------------------------------------------------------
python3 "$root/tests/unit/break_scan.py" --description "$work/gas_tile.chains" --netlist "$tile" \
  --work "$work/spoiled"

run describe_fork 1 describe "$work/spoiled/fork.v" "$work/spoiled/fork.chains"
expect describe_fork "forks after 10 flip-flops"
run describe_crossed 1 describe "$work/spoiled/crossed.v" "$work/spoiled/crossed.chains"
expect describe_crossed "chain from scan_in\[0\] ends at scan_out\[1\], not at its own scan output"
run describe_gate 1 describe "$work/spoiled/gate.v" "$work/spoiled/gate.chains"
expect describe_gate "ends after 50 flip-flops .*reaches no scan input or scan output \(AND2x2_ASAP7_75t_R scan_fault_gate"
run describe_unchained 1 describe "$work/spoiled/unchained.v" "$work/spoiled/unchained.chains"
expect describe_unchained "on no chain, first scan_fault_flop"
run describe_unparsed 1 describe "$work/spoiled/unparsed.v" "$work/spoiled/unparsed.chains"
expect describe_unparsed "unparsed netlist text"

# An inverter on a chain is traced, and both simulations follow the new
# polarities. The old description no longer fits the netlist.
run describe_inverter 0 describe "$work/spoiled/inverter.v" "$work/spoiled/inverter.chains"
expect describe_inverter "^scan_description.py: 4 chains"
clean=$(awk '/^chain 3 / {print $10, $12}' "$work/gas_tile.chains")
spoiled=$(awk '/^chain 3 / {print $10, $12}' "$work/spoiled/inverter.chains")
if [ "${clean% *}" != "${spoiled% *}" ] || [ "${clean#* }" = "${spoiled#* }" ]; then
  echo "describe_inverter: FAIL, chain 3 is '$spoiled' (length, inverted) against '$clean' unspoiled"
  failed=1
else
  echo "describe_inverter: chain 3 length and inverted '$clean' unspoiled, '$spoiled' with the inverter"
fi
run shift_inverter 0 shift_check "$work/spoiled/inverter.v" "$work/spoiled/inverter.chains" "$work/shift_inverter"
run capture_inverter 0 capture_check "$work/spoiled/inverter.v" "$work/spoiled/inverter.chains" \
  "$work/capture_inverter"
run shift_stale 1 shift_check "$work/spoiled/inverter.v" "$work/gas_tile.chains" "$work/shift_stale"
expect shift_stale "written from other netlists"

# A chain of the engine that takes in a flip-flop of another clock
if [ -n "$engine" ]; then
  run describe_engine 0 python3 "$checks/scan_description.py" --top gas_engine --netlists "$engine" "$tile" \
    --library "$cells" $macros --output "$work/gas_engine.chains"
  python3 "$root/tests/unit/break_scan.py" --description "$work/gas_engine.chains" --netlist "$engine" \
    --clocks "$work/spoiled/two_clocks.v" --work "$work/spoiled"
  run describe_two_clocks 1 python3 "$checks/scan_description.py" --top gas_engine \
    --netlists "$work/spoiled/two_clocks.v" "$tile" --library "$cells" $macros --output "$work/spoiled/two_clocks.chains"
  expect describe_two_clocks "holds flip-flops of 2 clocks"
fi

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if [ "$failed" -eq 0 ]; then
  echo "run_scan_faults: PASS, every check passed on the unspoiled tile and failed on each spoiled copy"
else
  echo "run_scan_faults: FAIL"
fi
[ "$failed" -eq 0 ]
