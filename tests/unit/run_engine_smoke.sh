#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_engine_smoke.sh : engine bring-up bench in the simulator
# ----------------------------------------------------------------------------
# Usage: tests/unit/run_engine_smoke.sh [seed ...]   (default 1)
# ENGINE_RTL points the run at another copy of rtl/top, ENGINE_BUILD at another
# build folder.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
top=${ENGINE_RTL:-$root/rtl/top}
build=${ENGINE_BUILD:-$root/build/top/smoke}
seeds=${*:-1}
mkdir -p "$build"

# ---------------------------------------------------------------------------
# Clock gate cell model
# ---------------------------------------------------------------------------
# The kit's own model of the gate relies on timing checks to drive its inner
# nets, so the simulator gets this latch-and-AND model of the cell instead.
cat > "$build/ICGx1_ASAP7_75t_R.sv" <<'MODEL'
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
MODEL

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
sources=(
  "$root/rtl/gas_pkg.sv"
  "$root"/rtl/lib/*.sv
  "$build/ICGx1_ASAP7_75t_R.sv"
  "$root"/rtl/macros/*.v
  "$root"/rtl/tile/*.sv
  "$root"/rtl/xbar/*.sv
  "$top"/*.sv
)
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "run_engine_smoke: missing source $file" >&2
    exit 1
  fi
done

# ---------------------------------------------------------------------------
# Lint, build and run
# ---------------------------------------------------------------------------
# Scan inputs of the top's own chains and paddr[1:0] are unused in the RTL.
if ! verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
    --top-module gas_engine "${sources[@]}" > "$build/lint.log" 2>&1; then
  cat "$build/lint.log" >&2
  echo "run_engine_smoke: lint failed" >&2
  exit 1
fi

if ! verilator --binary --timing --assert -Wno-fatal -Wno-DECLFILENAME \
    --timescale 1ns/1ps -j 4 --top-module engine_smoke_tb -Mdir "$build/obj" \
    "${sources[@]}" "$root/tests/unit/engine_smoke_tb.sv" > "$build/build.log" 2>&1; then
  cat "$build/build.log" >&2
  echo "run_engine_smoke: build failed" >&2
  exit 1
fi

passed=0
failed=0
for seed in $seeds; do
  log=$build/seed$seed.log
  if "$build/obj/Vengine_smoke_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1 \
      && grep -q "^engine_smoke_tb: PASS" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "seed $seed: FAIL (log $log)"
    grep -E "ERROR|%Error|FAIL" "$log" | head -20
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
