#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_fp.sh : FP32 model self-test and adder and multiplier testbenches
# ----------------------------------------------------------------------------
# Usage: tests/unit/run_fp.sh   (FP_RTL names another folder of gas_fp_*.sv)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${FP_RTL:-$root/rtl/tile}
build=$root/build/fp/sim${FP_RTL:+_$(basename "$FP_RTL")}
mkdir -p "$build"
cd "$root"

# ---------------------------------------------------------------------------
# Model and vectors
# ---------------------------------------------------------------------------
python3 tests/unit/test_fp32.py
python3 tests/unit/gen_fp_vectors.py

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------
failed=0
for unit in add mul; do
  work=$build/$unit
  mkdir -p "$work"

  if ! verilator --lint-only -Wall --top-module gas_fp_$unit "$rtl/gas_fp_$unit.sv" \
      > "$work/lint.log" 2>&1; then
    cat "$work/lint.log" >&2
    echo "run_fp: lint failed for gas_fp_$unit" >&2
    exit 1
  fi

  if ! verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps -j 4 \
      --top-module fp_${unit}_tb -Mdir "$work/obj" \
      "$rtl/gas_fp_$unit.sv" tests/unit/fp_${unit}_tb.sv > "$work/build.log" 2>&1; then
    cat "$work/build.log" >&2
    echo "run_fp: build failed for fp_${unit}_tb" >&2
    exit 1
  fi

  log=$work/run.log
  if "$work/obj/Vfp_${unit}_tb" +seed=1 > "$log" 2>&1 && grep -q "^fp_${unit}_tb: PASS" "$log"; then
    grep "^fp_${unit}_tb:" "$log"
  else
    failed=$((failed + 1))
    grep -E "fp_${unit}_tb|Error" "$log" | head -12
    echo "fp_${unit}_tb: FAIL (log $log)"
  fi
done

[ "$failed" -eq 0 ]
