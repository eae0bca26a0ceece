#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_accumulate.sh : build and run the accumulate unit testbench
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK_DIR:-$root/build/accum/verilator}
adder=${FP_ADD_SOURCE:-$root/rtl/tile/gas_fp_add.sv}
accumulate=${ACCUMULATE_SOURCE:-$root/rtl/tile/gas_accumulate.sv}
seeds=${SEEDS:-"1 2 3"}
updates=${UPDATES:-200000}

for source in "$adder" "$accumulate" "$root/rtl/lib/gas_sum_bank.sv" "$root/rtl/lib/gas_clock_gate.sv" \
    "$root/rtl/macros/fakeregfile_128x64.v"; do
  if [ ! -f "$source" ]; then
    echo "run_accumulate: missing $source"
    exit 1
  fi
done

# The kit's own model of the clock gate relies on timing checks to drive its
# inner nets, so the simulator gets this latch-and-AND model of the cell.
mkdir -p "$work"
cat > "$work/ICGx1_ASAP7_75t_R.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  logic enable_latched;
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF

# Explicit X in the macro model becomes a fresh random value, and every
# register starts random, so a spoiled read shows up as a wrong sum.
verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
  --x-assign unique --x-initial unique \
  --top-module accumulate_tb --Mdir "$work/obj" -o accumulate_tb \
  -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  "$root/rtl/macros/fakeregfile_128x64.v" \
  "$root/rtl/lib/gas_sum_bank.sv" \
  "$root/rtl/lib/gas_clock_gate.sv" \
  "$work/ICGx1_ASAP7_75t_R.sv" \
  "$adder" \
  "$accumulate" \
  "$root/tests/unit/accumulate_tb.sv" > "$work/build.log" 2>&1 || {
  tail -n 40 "$work/build.log"
  echo "run_accumulate: build failed"
  exit 1
}

passed=0
failed=0
for seed in $seeds; do
  log="$work/run_seed$seed.log"
  if "$work/obj/accumulate_tb" +verilator+rand+reset+2 "+verilator+seed+$seed" \
       "+seed=$seed" "+updates=$updates" > "$log" 2>&1 &&
     grep -q "^accumulate_tb: [0-9]* passed, 0 failed" "$log"; then
    passed=$((passed + 1))
    echo "seed $seed: pass"
  else
    failed=$((failed + 1))
    echo "seed $seed: FAIL"
    grep -m 20 -E "ERROR|FAIL|Assertion|fatal" "$log" || tail -n 20 "$log"
  fi
done

echo "run_accumulate: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
