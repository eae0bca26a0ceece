# ----------------------------------------------------------------------------
# study.mk : both levels placed at another core clock period
# ----------------------------------------------------------------------------
ifndef PNR
include tools/tools.mk
endif

# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------
# A study runs the flow's own synthesis, floorplan, scan and placement
# scripts on copies of the functional constraints at STUDY_PERIOD (ps), and
# writes under its own folder alone. study-850 is the release period, for
# comparison.
STUDY_PERIOD  ?= 1052
STUDY_NAME    ?= study950
STUDY_DIR     := build/$(STUDY_NAME)
STUDY_TILE    := $(STUDY_DIR)/tile
STUDY_ENGINE  := $(STUDY_DIR)/engine
STUDY_SDC     := $(STUDY_DIR)/sdc
STUDY_VIEWS   := $(STUDY_TILE)/views
STUDY_PATHS   := $(STUDY_DIR)/paths
STUDY_LOGS    := $(STUDY_DIR)/logs
STUDY_RTL_TILE   := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tile.json"))["files"]))')
STUDY_RTL_ENGINE := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Endpoints read at each level and flat
STUDY_ENDPOINTS ?= 100

# Runs repeat only with the same thread count, so the study pins it.
STUDY_THREADS := 4

.PHONY: study-950 study-850 study study-tile study-engine study-paths study-vt

study-950:
	$(MAKE) study STUDY_PERIOD=1052 STUDY_NAME=study950

study-850:
	$(MAKE) study STUDY_PERIOD=1176 STUDY_NAME=study850

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The tile's band and bank output budgets are shares of the period (40% and
# 45%), so they follow it. Its bank read data budget is the macro's access
# and wire, and stays.
STUDY_TILE_SDC   := $(STUDY_SDC)/tile_func.sdc
STUDY_ENGINE_SDC := $(STUDY_SDC)/engine_func.sdc

$(STUDY_TILE_SDC): flow/sdc/tile_func.sdc flow/study/period_sdc.py
	@mkdir -p $(STUDY_SDC)
	python3 flow/study/period_sdc.py --period $(STUDY_PERIOD) --scale 470 --scale 530 $< $@

$(STUDY_ENGINE_SDC): flow/sdc/engine_func.sdc flow/study/period_sdc.py
	@mkdir -p $(STUDY_SDC)
	python3 flow/study/period_sdc.py --period $(STUDY_PERIOD) $< $@

# ----------------------------------------------------------------------------
# Tile: synthesis, floorplan, scan and placement
# ----------------------------------------------------------------------------
$(STUDY_TILE)/synth/gas_tile.v: $(STUDY_TILE_SDC) designs/tile.json $(STUDY_RTL_TILE) tools/synth.tcl tools/tools.mk
	@mkdir -p $(STUDY_TILE)/synth $(STUDY_LOGS)
	python3 -c 'import json; print("\n".join(json.load(open("designs/tile.json"))["files"]))' > $(STUDY_TILE)/synth.f
	SYNTH_SDC_DIR=/opt/signoff $(SYNTH) tile gas_tile $(STUDY_TILE)/synth.f $(STUDY_TILE_SDC) $(STUDY_TILE)/synth \
	  > $(STUDY_LOGS)/tile_synth.log 2>&1
	@grep -h "FLOW-040\|FLOW-042" $(STUDY_LOGS)/tile_synth.log || true

$(STUDY_TILE)/floorplan.odb: $(STUDY_TILE)/synth/gas_tile.v flow/tile/floorplan.tcl flow/tile/settings.tcl \
  flow/tile/pins.py flow/tile/pdn.tcl flow/common/spares.tcl flow/common/platform.tcl
	TILE_NETLIST=$< TILE_OUT=$(STUDY_TILE) \
	  $(PNR) -log $(STUDY_LOGS)/tile_floorplan.log flow/tile/floorplan.tcl > /dev/null
	@grep -h "^tile: " $(STUDY_LOGS)/tile_floorplan.log

$(STUDY_TILE)/place.odb: $(STUDY_TILE)/floorplan.odb $(STUDY_TILE_SDC) flow/tile/place.tcl flow/tile/settings.tcl \
  flow/common/scan_swap.tcl flow/common/scan_stitch.tcl flow/common/platform.tcl
	TILE_OUT=$(STUDY_TILE) TILE_SDC=$(STUDY_TILE_SDC) \
	  $(PNR) -log $(STUDY_LOGS)/tile_place.log flow/tile/place.tcl > /dev/null
	@grep -h "^scan_swap: \|^scan_stitch: " $(STUDY_LOGS)/tile_place.log
	@cat $(STUDY_TILE)/reports/place_wns.txt $(STUDY_TILE)/reports/place_tns.txt

# ----------------------------------------------------------------------------
# Tile views from placement
# ----------------------------------------------------------------------------
# The abstract as the CI run draws it from the placed tile, and the SS
# timing model on the placement's wire estimates. The engine's synthesis,
# floorplan and placement read no other corner.
$(STUDY_VIEWS)/gas_tile.lef: $(STUDY_TILE)/place.odb flow/tile/views.tcl
	TILE_DB=$< TILE_VIEW=lef TILE_VIEW_DIR=$(STUDY_VIEWS) \
	  $(PNR) -log $(STUDY_LOGS)/tile_lef.log flow/tile/views.tcl > /dev/null

$(STUDY_VIEWS)/gas_tile_SS.lib: $(STUDY_TILE)/place.odb $(STUDY_TILE_SDC) flow/study/tile_model.tcl
	TILE_DB=$< TILE_SDC=$(STUDY_TILE_SDC) TILE_VIEW_DIR=$(STUDY_VIEWS) CORNER=SS \
	  $(PNR) -log $(STUDY_LOGS)/tile_model_SS.log flow/study/tile_model.tcl > /dev/null

study-tile: $(STUDY_TILE)/place.odb $(STUDY_VIEWS)/gas_tile.lef $(STUDY_VIEWS)/gas_tile_SS.lib

# ----------------------------------------------------------------------------
# Engine: synthesis, floorplan, scan and placement
# ----------------------------------------------------------------------------
STUDY_TILE_VIEWS := $(STUDY_VIEWS)/gas_tile.lef $(STUDY_VIEWS)/gas_tile_SS.lib

$(STUDY_ENGINE)/synth/gas_engine.v: $(STUDY_ENGINE_SDC) $(STUDY_TILE_VIEWS) design.json $(STUDY_RTL_ENGINE) \
  tools/synth.tcl tools/tools.mk
	@mkdir -p $(STUDY_ENGINE)/synth $(STUDY_LOGS)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $(STUDY_ENGINE)/synth.f
	SYNTH_SDC_DIR=/opt/signoff SYNTH_TILE_LEF=$(STUDY_VIEWS)/gas_tile.lef \
	  $(SYNTH) engine gas_engine $(STUDY_ENGINE)/synth.f $(STUDY_ENGINE_SDC) $(STUDY_ENGINE)/synth \
	  $(STUDY_VIEWS)/gas_tile_SS.lib > $(STUDY_LOGS)/engine_synth.log 2>&1
	@grep -h "FLOW-040\|FLOW-042" $(STUDY_LOGS)/engine_synth.log || true

$(STUDY_ENGINE)/floorplan.odb: $(STUDY_ENGINE)/synth/gas_engine.v $(STUDY_TILE_VIEWS) flow/engine/floorplan.tcl \
  flow/engine/settings.tcl flow/engine/views.tcl flow/engine/die_size.py flow/engine/regions.tcl flow/engine/pdn.tcl \
  flow/common/spares.tcl flow/common/scan_swap.tcl flow/common/platform.tcl tools/layout_setup.tcl
	ENGINE_NETLIST=$< ENGINE_OUT=$(STUDY_ENGINE) ENGINE_SCAN_SWAP=flow/common/scan_swap.tcl \
	  TILE_LEF=$(STUDY_VIEWS)/gas_tile.lef TILE_LIB=$(STUDY_VIEWS)/gas_tile_SS.lib \
	  $(PNR) -log $(STUDY_LOGS)/engine_floorplan.log flow/engine/floorplan.tcl > /dev/null
	@grep -h "^die_size: \|^scan_swap: " $(STUDY_LOGS)/engine_floorplan.log

$(STUDY_ENGINE)/place.odb: $(STUDY_ENGINE)/floorplan.odb $(STUDY_ENGINE_SDC) $(STUDY_TILE)/place.odb \
  flow/engine/place.tcl flow/engine/scan_segments.tcl flow/common/scan_stitch.tcl
	ENGINE_OUT=$(STUDY_ENGINE) ENGINE_SDC=$(STUDY_ENGINE_SDC) TILE_CHAINS=$(STUDY_TILE)/scan_chains.txt \
	  TILE_LEF=$(STUDY_VIEWS)/gas_tile.lef TILE_LIB=$(STUDY_VIEWS)/gas_tile_SS.lib \
	  $(PNR) -log $(STUDY_LOGS)/engine_place.log flow/engine/place.tcl > /dev/null
	@grep -h "^scan_segments: \|^scan_stitch: " $(STUDY_LOGS)/engine_place.log
	@cat $(STUDY_ENGINE)/reports/place_wns.txt $(STUDY_ENGINE)/reports/place_tns.txt

study-engine: $(STUDY_ENGINE)/place.odb

$(STUDY_TILE)/synth/gas_tile.v $(STUDY_TILE)/floorplan.odb $(STUDY_TILE)/place.odb $(STUDY_TILE_VIEWS) \
$(STUDY_ENGINE)/synth/gas_engine.v $(STUDY_ENGINE)/floorplan.odb $(STUDY_ENGINE)/place.odb: THREADS := $(STUDY_THREADS)

# ----------------------------------------------------------------------------
# Worst paths at each level and flat
# ----------------------------------------------------------------------------
# Each level is timed on its placement's wire estimates with an ideal clock,
# and the worst STUDY_POOL endpoints are written, so that every group finds
# its worst path. The flat session links every tile instance to the placed
# tile's netlist and reads the SPEF files of both levels' estimates.
STUDY_POOL ?= 20000

$(STUDY_PATHS)/tile.tsv: $(STUDY_TILE)/place.odb $(STUDY_TILE_SDC) flow/study/paths.tcl flow/study/path_dump.tcl
	STUDY_LEVEL=tile STUDY_DB=$< STUDY_SDC=$(STUDY_TILE_SDC) STUDY_OUT=$(STUDY_PATHS) STUDY_ENDPOINTS=$(STUDY_POOL) \
	  $(PNR) -log $(STUDY_LOGS)/paths_tile.log flow/study/paths.tcl > /dev/null
	@grep -h "^path_dump: " $(STUDY_LOGS)/paths_tile.log

$(STUDY_PATHS)/engine.tsv: $(STUDY_ENGINE)/place.odb $(STUDY_ENGINE_SDC) flow/study/paths.tcl flow/study/path_dump.tcl
	STUDY_LEVEL=engine STUDY_DB=$< STUDY_SDC=$(STUDY_ENGINE_SDC) STUDY_OUT=$(STUDY_PATHS) STUDY_ENDPOINTS=$(STUDY_POOL) \
	  TILE_LEF=$(STUDY_VIEWS)/gas_tile.lef TILE_LIB=$(STUDY_VIEWS)/gas_tile_SS.lib \
	  $(PNR) -log $(STUDY_LOGS)/paths_engine.log flow/study/paths.tcl > /dev/null
	@grep -h "^path_dump: " $(STUDY_LOGS)/paths_engine.log

# $(call STUDY_FLAT,SUFFIX) names the flat session's netlists and the SPEF
# files of one kind of estimate.
STUDY_FLAT = STUDY_TILE_NETLIST=$(STUDY_TILE)/place.v STUDY_ENGINE_NETLIST=$(STUDY_ENGINE)/place.v \
             STUDY_TILE_SPEF=$(STUDY_PATHS)/tile$(1).spef STUDY_ENGINE_SPEF=$(STUDY_PATHS)/engine$(1).spef \
             STUDY_SDC=$(STUDY_ENGINE_SDC)

$(STUDY_PATHS)/flat.tsv: $(STUDY_PATHS)/tile.tsv $(STUDY_PATHS)/engine.tsv flow/study/flat_paths.tcl \
  flow/study/path_dump.tcl
	$(call STUDY_FLAT,) STUDY_REPORT=$@ STUDY_ENDPOINTS=$(STUDY_POOL) \
	  $(PNR) -log $(STUDY_LOGS)/paths_flat.log flow/study/flat_paths.tcl > /dev/null
	@grep -h "^path_dump: " $(STUDY_LOGS)/paths_flat.log
	@cat $(STUDY_PATHS)/flat_bank.tsv

# ----------------------------------------------------------------------------
# Wires' part of the paths
# ----------------------------------------------------------------------------
# The endpoints read and each group's worst path are timed again through the
# same pins with the wires cleared. What the path loses is the wires' own
# delay and the load that they put on each driver.
$(STUDY_PATHS)/%.select: $(STUDY_PATHS)/%.tsv flow/study/path_groups.py
	python3 flow/study/path_groups.py --select --read $(STUDY_ENDPOINTS) --output $@ $*=$<

$(STUDY_PATHS)/tile_no_wires.tsv: $(STUDY_PATHS)/tile.select
	STUDY_LEVEL=tile STUDY_DB=$(STUDY_TILE)/place.odb STUDY_SDC=$(STUDY_TILE_SDC) STUDY_OUT=$(STUDY_PATHS) \
	  STUDY_RETIME=$(STUDY_PATHS)/tile.tsv STUDY_SELECT=$< STUDY_REPORT=$@ \
	  $(PNR) -log $(STUDY_LOGS)/paths_tile_no_wires.log flow/study/paths.tcl > /dev/null
	@grep -h "^path_dump: " $(STUDY_LOGS)/paths_tile_no_wires.log

$(STUDY_PATHS)/engine_no_wires.tsv: $(STUDY_PATHS)/engine.select
	STUDY_LEVEL=engine STUDY_DB=$(STUDY_ENGINE)/place.odb STUDY_SDC=$(STUDY_ENGINE_SDC) STUDY_OUT=$(STUDY_PATHS) \
	  TILE_LEF=$(STUDY_VIEWS)/gas_tile.lef TILE_LIB=$(STUDY_VIEWS)/gas_tile_SS.lib \
	  STUDY_RETIME=$(STUDY_PATHS)/engine.tsv STUDY_SELECT=$< STUDY_REPORT=$@ \
	  $(PNR) -log $(STUDY_LOGS)/paths_engine_no_wires.log flow/study/paths.tcl > /dev/null
	@grep -h "^path_dump: " $(STUDY_LOGS)/paths_engine_no_wires.log

$(STUDY_PATHS)/flat_no_wires.tsv: $(STUDY_PATHS)/flat.select
	$(call STUDY_FLAT,_no_wires) STUDY_RETIME=$(STUDY_PATHS)/flat.tsv STUDY_SELECT=$< STUDY_REPORT=$@ \
	  $(PNR) -log $(STUDY_LOGS)/paths_flat_no_wires.log flow/study/flat_paths.tcl > /dev/null
	@grep -h "^path_dump: " $(STUDY_LOGS)/paths_flat_no_wires.log

$(foreach level,tile engine flat,$(STUDY_PATHS)/$(level).tsv $(STUDY_PATHS)/$(level)_no_wires.tsv): \
  THREADS := $(STUDY_THREADS)

# ----------------------------------------------------------------------------
# Groups by cause
# ----------------------------------------------------------------------------
STUDY_GROUPS := $(STUDY_DIR)/groups.txt

$(STUDY_GROUPS): $(foreach level,tile engine flat,$(STUDY_PATHS)/$(level).tsv $(STUDY_PATHS)/$(level)_no_wires.tsv) \
  flow/study/path_groups.py
	python3 flow/study/path_groups.py --read $(STUDY_ENDPOINTS) --output $@ \
	  --title "Worst setup paths at placement, clk $(STUDY_PERIOD) ps, SS, estimated wires, ideal clock" \
	  $(foreach level,tile engine flat,$(level)=$(STUDY_PATHS)/$(level).tsv,$(STUDY_PATHS)/$(level)_no_wires.tsv)
	python3 flow/common/vt_share.py $(STUDY_TILE)/place.def
	python3 flow/common/vt_share.py $(STUDY_ENGINE)/place.def

study-paths: $(STUDY_GROUPS)

# ----------------------------------------------------------------------------
# Threshold trial
# ----------------------------------------------------------------------------
# Cells of the paths below STUDY_TARGET_PS take their LVT twin, then their
# SLVT twin within the 25% share, on a copy of each placed level in memory.
# The target is the worst internal slack of the tile placed at the release
# period, so that the trial shows what brings the placement back to the
# margin that the release carried into its clock tree and routing.
STUDY_TARGET_PS ?= 65
STUDY_TRIAL     := $(STUDY_DIR)/vt_trial.txt

$(STUDY_PATHS)/tile_vt.tsv: $(STUDY_TILE)/place.odb $(STUDY_TILE_SDC) flow/study/vt_trial.tcl flow/study/path_dump.tcl
	STUDY_LEVEL=tile STUDY_DB=$< STUDY_SDC=$(STUDY_TILE_SDC) STUDY_OUT=$(STUDY_PATHS) \
	  STUDY_TARGET_PS=$(STUDY_TARGET_PS) STUDY_ENDPOINTS=$(STUDY_POOL) \
	  $(PNR) -log $(STUDY_LOGS)/vt_tile.log flow/study/vt_trial.tcl > /dev/null
	@cat $(STUDY_PATHS)/tile_vt_trial.txt

$(STUDY_PATHS)/engine_vt.tsv: $(STUDY_ENGINE)/place.odb $(STUDY_ENGINE_SDC) flow/study/vt_trial.tcl \
  flow/study/path_dump.tcl
	STUDY_LEVEL=engine STUDY_DB=$< STUDY_SDC=$(STUDY_ENGINE_SDC) STUDY_OUT=$(STUDY_PATHS) \
	  STUDY_TARGET_PS=$(STUDY_TARGET_PS) STUDY_ENDPOINTS=$(STUDY_POOL) \
	  TILE_LEF=$(STUDY_VIEWS)/gas_tile.lef TILE_LIB=$(STUDY_VIEWS)/gas_tile_SS.lib \
	  $(PNR) -log $(STUDY_LOGS)/vt_engine.log flow/study/vt_trial.tcl > /dev/null
	@cat $(STUDY_PATHS)/engine_vt_trial.txt

# Both swapped levels timed flat, every tile instance with the swapped tile
$(STUDY_PATHS)/flat_vt.tsv: $(STUDY_PATHS)/tile_vt.tsv $(STUDY_PATHS)/engine_vt.tsv flow/study/flat_paths.tcl
	STUDY_TILE_NETLIST=$(STUDY_PATHS)/tile_vt.v STUDY_ENGINE_NETLIST=$(STUDY_PATHS)/engine_vt.v \
	  STUDY_TILE_SPEF=$(STUDY_PATHS)/tile_vt.spef STUDY_ENGINE_SPEF=$(STUDY_PATHS)/engine_vt.spef \
	  STUDY_SDC=$(STUDY_ENGINE_SDC) STUDY_REPORT=$@ STUDY_ENDPOINTS=$(STUDY_POOL) \
	  $(PNR) -log $(STUDY_LOGS)/vt_flat.log flow/study/flat_paths.tcl > /dev/null
	@grep -h "^path_dump: " $(STUDY_LOGS)/vt_flat.log

$(STUDY_PATHS)/tile_vt.tsv $(STUDY_PATHS)/engine_vt.tsv $(STUDY_PATHS)/flat_vt.tsv: THREADS := $(STUDY_THREADS)

$(STUDY_TRIAL): $(STUDY_PATHS)/tile_vt.tsv $(STUDY_PATHS)/engine_vt.tsv $(STUDY_PATHS)/flat_vt.tsv \
  $(STUDY_PATHS)/flat.tsv flow/study/path_groups.py
	python3 flow/study/path_groups.py --compare --output $@ \
	  --title "Worst slack by group before and after the threshold trial to $(STUDY_TARGET_PS) ps, clk $(STUDY_PERIOD) ps" \
	  $(foreach level,tile engine,$(level)=$(STUDY_PATHS)/$(level).tsv,$(STUDY_PATHS)/$(level)_vt.tsv,$(STUDY_PATHS)/$(level)_vt_swaps.tsv) \
	  flat=$(STUDY_PATHS)/flat.tsv,$(STUDY_PATHS)/flat_vt.tsv,
	python3 flow/common/vt_share.py $(STUDY_PATHS)/tile_vt.v
	python3 flow/common/vt_share.py $(STUDY_PATHS)/engine_vt.v

study-vt: $(STUDY_TRIAL)

study: study-tile study-engine study-paths study-vt
