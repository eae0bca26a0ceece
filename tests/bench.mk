# ----------------------------------------------------------------------------
# bench.mk : both testbenches at every core period
# ----------------------------------------------------------------------------
BENCH_PERIODS   ?= 1.000 1.052 1.111 1.176
BENCH_ENGINE_TB ?= tb/gas_engine_tb.sv
BENCH_TILE_TB   ?= tests/tile/gas_tile_tb.sv
BENCH_DIR       := build/bench-periods

# ----------------------------------------------------------------------------
# Design files at one period
# ----------------------------------------------------------------------------
# The sign-off bench check takes the clk period from the design file, so each
# period gets copies of design.json and designs/tile.json at that period, and
# copies of the level configurations that name them. In the tile's copy the
# port-level bench stands as the design's bench, because the bench check runs
# no extra bench. The bench files can be replaced (BENCH_ENGINE_TB,
# BENCH_TILE_TB) to show the target failing.
BENCH_ENGINE_JSON = .clocks[0].period_ns = $$period \
  | .bench.files |= map(if . == "tb/gas_engine_tb.sv" then $$bench else . end)

BENCH_TILE_JSON = import json, sys, tomllib; \
  level = json.load(open("designs/tile.json")); \
  extra = tomllib.load(open("signoff/tile.toml", "rb"))["extra_bench"][0]; \
  level["clocks"][0]["period_ns"] = float(sys.argv[1]); \
  level["bench"] = {"top": extra["top"], "files": [sys.argv[2]], "inc": [], "data": ["tests/cases"], \
                    "timescale": "1ns/1ps", "seconds": level["bench"]["seconds"], "plusargs": extra["plusargs"]}; \
  json.dump(level, open(sys.argv[3], "w"), indent=2)

# ----------------------------------------------------------------------------
# Every run at every period
# ----------------------------------------------------------------------------
# Every period and level runs to its end, one after another at THREADS, and
# the target then fails on any failed run.
.PHONY: bench-periods
bench-periods:
	@failed=""; \
	for period in $(BENCH_PERIODS); do \
	  folder=$(BENCH_DIR)/p$$period; \
	  mkdir -p $$folder; \
	  jq --argjson period $$period --arg bench $(BENCH_ENGINE_TB) '$(BENCH_ENGINE_JSON)' \
	    design.json > $$folder/design.json; \
	  python3 -c '$(BENCH_TILE_JSON)' $$period $(BENCH_TILE_TB) $$folder/tile.json; \
	  sed -e "s#^design *=.*#design  = \"$$folder/design.json\"#" signoff/engine.toml > $$folder/engine.toml; \
	  sed -e "s#^design *=.*#design  = \"$$folder/tile.json\"#" signoff/tile.toml > $$folder/tile.toml; \
	  $(SIGNOFF) run $$folder/engine.toml --only bench -j $(THREADS) --out build/signoff/$(notdir $(BENCH_DIR))-$$period-engine \
	    || failed="$$failed engine@$$period"; \
	  $(SIGNOFF) run $$folder/tile.toml --only bench -j $(THREADS) --out build/signoff/$(notdir $(BENCH_DIR))-$$period-tile \
	    || failed="$$failed tile@$$period"; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "bench-periods: failed:$$failed"; \
	  exit 1; \
	fi; \
	echo "bench-periods: every run passed at $(BENCH_PERIODS) ns"
