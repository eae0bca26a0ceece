# ----------------------------------------------------------------------------
# Makefile : build, check and sign off the Quilting-GAS engine
# ----------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------
# Release 1.4 is a full-layer build of every level from the sources. The
# ECO stages stay for the next late change and run only when called.
ENGINE_SIGNED_DIR    := build/engine/final
ENGINE_SIGNED_DESIGN := design.json
ENGINE_SIGNOFF       := signoff/engine.toml
export ENGINE_SIGNED_DIR ENGINE_SIGNED_DESIGN

include tools/tools.mk
-include formal/model.mk
-include flow/tile.mk
-include flow/engine.mk
-include flow/eco_source.mk
-include flow/eco_netlist.mk
-include flow/eco_layout.mk
-include flow/checks.mk
-include flow/study.mk
-include tests/bench.mk

SIGNOFF ?= signoff

# RELEASE=1 judges each level once against the release bars, where no item
# may stay open.
RELEASE        ?=
SIGNOFF_JUDGE  := $(if $(RELEASE),--release)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The landing checks: benches on the RTL at both levels, the tile through
# global placement with equivalence, early sign-off at both levels and the
# floorplan check.
.PHONY: ci ci-function ci-early
ci: ci-function tile-ci ci-early

ci-function:
	$(SIGNOFF) run signoff/tile.toml --only $(CI_CHECKS) -j $(THREADS) --out build/signoff/ci-tile
	$(SIGNOFF) run signoff/engine.toml --only $(CI_CHECKS) -j $(THREADS) --out build/signoff/ci-engine

CI_CHECKS ?= lock,design,bench,coverage,mutants
ENGINE_EARLY_DB ?= build/engine/synth/gas_engine.v

ci-early: tile-ci engine-synth
	$(SIGNOFF) run signoff/tile.toml --early $(TILE_EARLY_DB) --out build/signoff/early-tile
	$(SIGNOFF) run signoff/engine.toml --early $(ENGINE_EARLY_DB) --out build/signoff/early-engine

# ----------------------------------------------------------------------------
# Mutant reviews
# ----------------------------------------------------------------------------
.PHONY: mutant-review
# Draws beside the release draw of each level: one held to the register
# block and the top's own logic, and whole-engine draws at two more seeds.
# They are reviews and gate nothing. Every draw runs to its end, and the
# target then fails if any draw fell below its bars.
mutant-review:
	status=0; \
	$(SIGNOFF) run signoff/engine_review.toml --only mutants -j $(THREADS) --out build/signoff/engine-review || status=1; \
	$(SIGNOFF) run signoff/engine.toml --only mutants --seed 1 -j $(THREADS) --out build/signoff/engine-seed1 || status=1; \
	$(SIGNOFF) run signoff/engine.toml --only mutants --seed 2 -j $(THREADS) --out build/signoff/engine-seed2 || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
.PHONY: signoff
# Every level is rebuilt from its sources first, the committed bump feed
# points must match the grid just built, and the engine's floorplan check
# must pass on the final database before the command starts. Both levels are judged and every own
# check runs to its end whatever the verdicts, so that every miss is
# reported, and the target then fails on any of them. The top's hold
# buffers are then counted by launch and capture on the same layouts.
# The engine is made in a make of its own once the tile's views stand,
# because the engine's rules pick the tile's views or a stand-in when make
# reads them.
signoff:
	$(MAKE) tile-final tile-views
	$(MAKE) engine-place engine-final
	@diff <(grep '^sources' signoff/engine_power.toml) <(grep '^sources' build/engine/power_sources.toml) > /dev/null \
	  || { echo "signoff/engine_power.toml differs from build/engine/power_sources.toml: copy the new feed points"; exit 1; }
	$(MAKE) check-engine-floorplan
	status=0; \
	$(SIGNOFF) run signoff/tile.toml $(SIGNOFF_JUDGE) || status=1; \
	$(SIGNOFF) run $(ENGINE_SIGNOFF) $(SIGNOFF_JUDGE) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) report-hold-groups || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
.PHONY: handoff
# Views for chip integration from the final databases as they stand. The
# fragment runs in a make of its own, which reads no layout rule, so that
# no layout stage can rerun.
handoff:
	$(MAKE) -f flow/handoff.mk handoff

# Each hand-off check on a spoiled view, where it must fail
.PHONY: handoff-faults
handoff-faults:
	$(MAKE) -f flow/handoff.mk handoff-faults

.PHONY: help
help:
	@echo "make ci       landing checks (benches, tile to global placement, early sign-off)"
	@echo "make model    protocol models"
	@echo "make equal    equivalence proofs of surviving mutants"
	@echo "make mutant-review  mutant draws beside the release draws (register block, seeds 1 and 2)"
	@echo "make eco-final ECO_PATCH=eco/NAME.patch  a late change as a metal-only ECO on the routed engine"
	@echo "make signoff  every level to GDS and through sign-off (RELEASE=1 for the release bars)"
	@echo "make handoff  hand-off views from the final databases, read back and checked"
	@echo "make handoff-faults  each hand-off check on a spoiled view, where it must fail"
