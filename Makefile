# ----------------------------------------------------------------------------
# Makefile : build, check and sign off the Quilting-GAS engine
# ----------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------
# Release 1.3.1 is an ECO on release 1.3's routed engine: the frozen sources
# rebuild that layout, eco/ holds the change to the RTL and bench, and the
# own checks and hand-off read the engine's database after the ECO.
ENGINE_SIGNED_DIR    := build/eco/final
ENGINE_SIGNED_DESIGN := build/eco/src/design.json
ENGINE_SIGNOFF       := signoff/engine_eco.toml
export ENGINE_SIGNED_DIR ENGINE_SIGNED_DESIGN

include tools/tools.mk
-include formal/model.mk
-include flow/tile.mk
-include flow/engine.mk
-include flow/eco_source.mk
-include flow/eco_netlist.mk
-include flow/eco_layout.mk
-include flow/checks.mk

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
	$(MAKE) eco-source
	$(SIGNOFF) run $(ENGINE_SIGNOFF) --only $(CI_ECO_CHECKS) -j $(THREADS) --out build/signoff/ci-engine-eco

CI_CHECKS ?= lock,design,bench,coverage,mutants
# The ECO's patched RTL and bench; its mutants run in make signoff.
CI_ECO_CHECKS ?= lock,design,bench,coverage
ENGINE_EARLY_DB ?= build/engine/synth/gas_engine.v

ci-early: tile-ci engine-synth
	$(SIGNOFF) run signoff/tile.toml --early $(TILE_EARLY_DB) --out build/signoff/early-tile
	$(SIGNOFF) run signoff/engine.toml --early $(ENGINE_EARLY_DB) --out build/signoff/early-engine

# ----------------------------------------------------------------------------
# Mutant review of the ECO
# ----------------------------------------------------------------------------
.PHONY: eco-mutant-review
# The draw over all modules puts no mutant in the ECO's new lines, so this
# draw is held to the register block and the top's own logic. It is a
# review and gates nothing.
eco-mutant-review:
	$(MAKE) eco-source
	$(SIGNOFF) run signoff/engine_eco_review.toml --only mutants -j $(THREADS) --out build/signoff/engine-eco-review

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
.PHONY: signoff
# Every level is rebuilt from its sources first, the committed bump feed
# points must match the grid just built, the ECO runs on the engine's
# database, and the engine's floorplan check must pass on its result before
# the command starts. Both levels are judged and every own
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
	$(MAKE) eco-source
	$(MAKE) eco-synth eco-patch
	$(MAKE) eco-final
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
	@echo "make eco-mutant-review  mutants of the ECO's register block and the top's own logic"
	@echo "make eco-final  the ECO of the engine: patched sources, synthesis, patch on spares, metal-only layout"
	@echo "make signoff  every level to GDS and through sign-off (RELEASE=1 for the release bars)"
	@echo "make handoff  hand-off views from the final databases, read back and checked"
	@echo "make handoff-faults  each hand-off check on a spoiled view, where it must fail"
