#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_xbar.sh : crossbar unit testbench at every queue depth
# ----------------------------------------------------------------------------
# Usage: tests/unit/run_xbar.sh [depth ...]   (default 3 4 5 6)
# SEEDS holds the seeds of each depth (default "1 2 3"). XBAR_RTL and
# XBAR_BUILD point the run at another copy of rtl/xbar and another build folder.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${XBAR_RTL:-$root/rtl/xbar}
build=${XBAR_BUILD:-$root/build/xbar/sim}
depths=${*:-3 4 5 6}
seeds=${SEEDS:-1 2 3}
mkdir -p "$build"

# ---------------------------------------------------------------------------
# Clock gate cell model
# ---------------------------------------------------------------------------
# The kit's own model of the gate relies on timing checks to drive its inner
# nets, so the simulator gets this latch-and-AND model of the cell instead.
cat > "$build/ICGx1_ASAP7_75t_R.sv" <<'EOF'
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

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------
passed=0
failed=0
for depth in $depths; do
  work=$build/depth$depth
  mkdir -p "$work"
  sed -E "s/(XBAR_DEPTH +=) *[0-9]+;/\1 $depth;/" "$root/rtl/gas_pkg.sv" > "$work/gas_pkg.sv"
  if ! grep -Eq "XBAR_DEPTH += $depth;" "$work/gas_pkg.sv"; then
    echo "run_xbar: cannot set XBAR_DEPTH in gas_pkg.sv" >&2
    exit 1
  fi

  # The band hop registers of one array take a gated clock per band and source,
  # which the multiple-driver lint reads as a conflict.
  if ! verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-MULTIDRIVEN --top-module gas_xbar \
      "$work/gas_pkg.sv" "$root/rtl/lib/gas_clock_gate.sv" "$build/ICGx1_ASAP7_75t_R.sv" \
      "$rtl"/gas_xbar*.sv > "$work/lint.log" 2>&1; then
    cat "$work/lint.log" >&2
    echo "run_xbar: lint failed at depth $depth" >&2
    exit 1
  fi

  if ! verilator --binary --timing --assert -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-MULTIDRIVEN \
      -Wno-BLKSEQ -Wno-PROCASSINIT \
      --timescale 1ns/1ps -j 4 --top-module xbar_tb -Mdir "$work/obj" \
      "$work/gas_pkg.sv" \
      "$root/rtl/lib/gas_clock_gate.sv" \
      "$build/ICGx1_ASAP7_75t_R.sv" \
      "$rtl/gas_xbar_fifo.sv" \
      "$rtl/gas_xbar_input.sv" \
      "$rtl/gas_xbar_queue.sv" \
      "$rtl/gas_xbar.sv" \
      "$root/tests/unit/xbar_tb.sv" > "$work/build.log" 2>&1; then
    cat "$work/build.log" >&2
    echo "run_xbar: build failed at depth $depth" >&2
    exit 1
  fi

  for seed in $seeds; do
    log=$work/seed$seed.log
    if "$work/obj/Vxbar_tb" +seed="$seed" > "$log" 2>&1 && grep -q "^xbar_tb: PASS" "$log"; then
      passed=$((passed + 1))
      grep -E "^(FIGURE|rate (all|hot)|least latency)" "$log" | sed "s/^/depth $depth seed $seed: /"
    else
      failed=$((failed + 1))
      echo "depth $depth seed $seed: FAIL (log $log)"
      grep -E "ERROR|Assertion|%Error|FAIL" "$log" | head -10
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
