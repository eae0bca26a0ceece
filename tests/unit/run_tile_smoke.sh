#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_tile_smoke.sh : build and run the tile bring-up bench
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK_DIR:-$root/build/tile/smoke}
seeds=${SEEDS:-"1 2 3"}
runs=${RUNS:-80}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

# Units that are not yet in the tree can be given from elsewhere
fp_add=${FP_ADD_SOURCE:-$root/rtl/tile/gas_fp_add.sv}
fp_mul=${FP_MUL_SOURCE:-$root/rtl/tile/gas_fp_mul.sv}
accumulate=${ACCUMULATE_SOURCE:-$root/rtl/tile/gas_accumulate.sv}
extra=${EXTRA_SOURCES:-}

# The clock gate cell is simulated with the kit's own model, read in place.
cell_model=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

sources=(
  "$root/rtl/gas_pkg.sv"
  $extra
  "$fp_add"
  "$fp_mul"
  "$accumulate"
  "$root/rtl/lib/gas_clock_gate.sv"
  "$root/rtl/lib/gas_sum_bank.sv"
  "$root/rtl/lib/gas_rank_bank.sv"
  "$root/rtl/macros/fakeregfile_128x64.v"
  "$root/rtl/macros/fakeram_256x64.v"
  "$root/rtl/tile/gas_tile_ctrl.sv"
  "$root/rtl/tile/gas_scatter.sv"
  "$root/rtl/tile/gas_apply.sv"
  "$root/rtl/tile/gas_tile.sv"
  "$root/tests/unit/tile_smoke_tb.sv"
)

for source in "${sources[@]}" "$cell_model"; do
  if [ ! -f "$source" ]; then
    echo "run_tile_smoke: missing $source"
    exit 1
  fi
done

# Every register starts random and explicit X in the macro models becomes a
# random value, so a missing reset or a spoiled read shows as a mismatch.
mkdir -p "$work"
verilator --binary --timing --assert -j 4 \
  --x-assign unique --x-initial unique \
  --top-module tile_smoke_tb --Mdir "$work/obj" -o tile_smoke_tb \
  -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-TIMESCALEMOD \
  "${sources[@]}" -v "$cell_model" > "$work/build.log" 2>&1 || {
  tail -n 40 "$work/build.log"
  echo "run_tile_smoke: build failed"
  exit 1
}

passed=0
failed=0
for seed in $seeds; do
  case_dir="$work/case$seed"
  log="$work/run_seed$seed.log"
  python3 "$root/tests/unit/tile_smoke_case.py" --seed "$seed" --runs "$runs" --out "$case_dir"
  if "$work/obj/tile_smoke_tb" +verilator+rand+reset+2 "+verilator+seed+$seed" \
       "+case=$case_dir" +verilator+error+limit+20 > "$log" 2>&1 &&
     grep -q "^tile_smoke_tb: PASS" "$log"; then
    passed=$((passed + 1))
    echo "seed $seed: pass"
  else
    failed=$((failed + 1))
    echo "seed $seed: FAIL"
    grep -m 20 -E "Error|FAIL|Assertion|fatal" "$log" || tail -n 20 "$log"
  fi
done

echo "run_tile_smoke: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
