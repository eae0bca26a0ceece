# ----------------------------------------------------------------------------
# engine.mk : engine synthesis, floorplan and placement
# ----------------------------------------------------------------------------
ifndef PNR
include tools/tools.mk
endif

ENGINE_DIR       := build/engine
ENGINE_LOGS      := $(ENGINE_DIR)/logs
ENGINE_RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ENGINE_SDC       := flow/sdc/engine_func.sdc
ENGINE_SETTINGS  := flow/engine/settings.tcl flow/common/platform.tcl flow/engine/views.tcl
ENGINE_SCAN_SWAP ?= flow/common/scan_swap.tcl
ENGINE_STAMP      = python3 flow/common/stamp.py

# Runs repeat only with the same thread count, so the engine pins it.
ENGINE_THREADS   := 4

.PHONY: engine-synth engine-floorplan engine-place engine-standin engine-force
engine-force:

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------
# The tile's own views once they exist, else a stand-in made from the tile
# floorplan of a synthesized tile.
TILE_VIEW_DIR := $(if $(wildcard build/tile/views/gas_tile.lef),build/tile/views,$(ENGINE_DIR)/standin)
TILE_LEF      := $(TILE_VIEW_DIR)/gas_tile.lef
TILE_LIB_SS   := $(TILE_VIEW_DIR)/gas_tile_SS.lib
STANDIN_DIR   := $(ENGINE_DIR)/standin
TILE_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tile.json"))["files"]))')

$(STANDIN_DIR)/synth.stamp: engine-force
	@$(ENGINE_STAMP) $@ designs/tile.json $(TILE_RTL) flow/sdc/tile_func.sdc tools/synth.tcl \
	  flow/tile/floorplan.tcl flow/tile/pins.py flow/tile/pdn.tcl flow/tile/settings.tcl flow/common/spares.tcl \
	  flow/engine/standin_abstract.tcl flow/engine/standin_timing.tcl flow/common/platform.tcl \
	  --text threads=$(ENGINE_THREADS)

$(STANDIN_DIR)/gas_tile.lef $(STANDIN_DIR)/gas_tile_SS.lib &: $(STANDIN_DIR)/synth.stamp
	@mkdir -p $(STANDIN_DIR)/tile $(ENGINE_LOGS)
	python3 -c 'import json; print("\n".join(json.load(open("designs/tile.json"))["files"]))' > $(STANDIN_DIR)/tile.f
	SYNTH_SDC_DIR=/opt/signoff $(SYNTH) tile gas_tile $(STANDIN_DIR)/tile.f flow/sdc/tile_func.sdc $(STANDIN_DIR)/synth \
	  > $(ENGINE_LOGS)/standin_synth.log 2>&1
	TILE_NETLIST=$(STANDIN_DIR)/synth/gas_tile.v TILE_OUT=$(STANDIN_DIR)/tile \
	  $(PNR) -log $(ENGINE_LOGS)/standin_floorplan.log flow/tile/floorplan.tcl > /dev/null
	STANDIN_DIR=$(STANDIN_DIR) $(PNR) -log $(ENGINE_LOGS)/standin_abstract.log flow/engine/standin_abstract.tcl > /dev/null
	STANDIN_DIR=$(STANDIN_DIR) CORNER=SS $(PNR) -log $(ENGINE_LOGS)/standin_SS.log flow/engine/standin_timing.tcl > /dev/null
	STANDIN_DIR=$(STANDIN_DIR) CORNER=TT $(PNR) -log $(ENGINE_LOGS)/standin_TT.log flow/engine/standin_timing.tcl > /dev/null
	STANDIN_DIR=$(STANDIN_DIR) CORNER=FF $(PNR) -log $(ENGINE_LOGS)/standin_FF.log flow/engine/standin_timing.tcl > /dev/null

engine-standin: $(STANDIN_DIR)/gas_tile.lef $(STANDIN_DIR)/gas_tile_SS.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Each stage reruns when the content of its inputs changes: the stamp is
# rewritten only then, and make compares its date with the stage's output.
$(ENGINE_DIR)/synth.stamp: engine-force $(TILE_LEF) $(TILE_LIB_SS)
	@$(ENGINE_STAMP) $@ design.json $(ENGINE_RTL) $(ENGINE_SDC) tools/synth.tcl tools/tools.mk \
	  $(TILE_LEF) $(TILE_LIB_SS) --text threads=$(ENGINE_THREADS)

$(ENGINE_DIR)/synth/gas_engine.v: $(ENGINE_DIR)/synth.stamp
	@mkdir -p $(ENGINE_DIR)/synth $(ENGINE_LOGS)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $(ENGINE_DIR)/synth.f
	SYNTH_SDC_DIR=/opt/signoff SYNTH_TILE_LEF=$(TILE_LEF) \
	  $(SYNTH) engine gas_engine $(ENGINE_DIR)/synth.f $(ENGINE_SDC) $(ENGINE_DIR)/synth $(TILE_LIB_SS) \
	  > $(ENGINE_LOGS)/synth.log 2>&1
	@grep -h "FLOW-040" $(ENGINE_LOGS)/synth.log || true

engine-synth: $(ENGINE_DIR)/synth/gas_engine.v

# ----------------------------------------------------------------------------
# Floorplan, tiles, SRAMs, pins, taps, grid and scan cells
# ----------------------------------------------------------------------------
$(ENGINE_DIR)/floorplan.stamp: engine-force $(ENGINE_DIR)/synth/gas_engine.v
	@$(ENGINE_STAMP) $@ $(ENGINE_DIR)/synth/gas_engine.v $(ENGINE_SETTINGS) $(TILE_LEF) $(TILE_LIB_SS) \
	  flow/engine/floorplan.tcl tools/layout_setup.tcl flow/engine/die_size.py flow/engine/regions.tcl flow/engine/pdn.tcl \
	  flow/common/spares.tcl \
	  $(ENGINE_SCAN_SWAP) \
	  --text threads=$(ENGINE_THREADS)

$(ENGINE_DIR)/floorplan.odb: $(ENGINE_DIR)/floorplan.stamp
	@mkdir -p $(ENGINE_LOGS)
	ENGINE_NETLIST=$(ENGINE_DIR)/synth/gas_engine.v ENGINE_OUT=$(ENGINE_DIR) ENGINE_SCAN_SWAP=$(ENGINE_SCAN_SWAP) \
	  TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB_SS) \
	  $(PNR) -log $(ENGINE_LOGS)/floorplan.log flow/engine/floorplan.tcl > /dev/null
	@grep -h "^die_size: \|^scan_swap: " $(ENGINE_LOGS)/floorplan.log

engine-floorplan: $(ENGINE_DIR)/floorplan.odb

# ----------------------------------------------------------------------------
# Chains, placement and picture
# ----------------------------------------------------------------------------
# The segments ahead of the tile chains bring every clk chain to one length,
# so the tile's chain file is an input.
ENGINE_TILE_CHAINS := build/tile/scan_chains.txt

$(ENGINE_DIR)/place.stamp: engine-force $(ENGINE_DIR)/floorplan.odb $(ENGINE_TILE_CHAINS)
	@$(ENGINE_STAMP) $@ $(ENGINE_DIR)/floorplan.odb $(ENGINE_SETTINGS) $(ENGINE_SDC) $(TILE_LIB_SS) $(ENGINE_TILE_CHAINS) \
	  flow/engine/place.tcl flow/engine/scan_segments.tcl flow/common/scan_stitch.tcl --text threads=$(ENGINE_THREADS)

$(ENGINE_DIR)/place.odb: $(ENGINE_DIR)/place.stamp
	ENGINE_OUT=$(ENGINE_DIR) ENGINE_SDC=$(ENGINE_SDC) TILE_CHAINS=$(ENGINE_TILE_CHAINS) \
	  TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB_SS) \
	  $(PNR) -log $(ENGINE_LOGS)/place.log flow/engine/place.tcl > /dev/null
	@grep -h "^scan_segments: \|^scan_stitch: " $(ENGINE_LOGS)/place.log
	@cat $(ENGINE_DIR)/reports/place_wns.txt $(ENGINE_DIR)/reports/place_tns.txt

runs/engine_placed.png: $(ENGINE_DIR)/place.odb flow/engine/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ENGINE_DIR)/place.def PICTURE_PNG=$@ TILE_LEF=$(TILE_LEF) \
	  openroad -no_splash -exit flow/engine/picture.tcl > $(ENGINE_LOGS)/picture.log 2>&1

# Sign-off feed points where each rail's M9 straps pass under its bump pads
$(ENGINE_DIR)/power_sources.toml: $(ENGINE_DIR)/place.odb flow/engine/bumps.py flow/engine/settings.tcl
	python3 flow/engine/bumps.py --settings flow/engine/settings.tcl --def $(ENGINE_DIR)/place.def --output $@

engine-place: $(ENGINE_DIR)/place.odb runs/engine_placed.png $(ENGINE_DIR)/power_sources.toml

# Targets that run a tool keep to the pinned thread count.
$(STANDIN_DIR)/gas_tile.lef $(ENGINE_DIR)/synth/gas_engine.v $(ENGINE_DIR)/floorplan.odb \
$(ENGINE_DIR)/place.odb: THREADS := $(ENGINE_THREADS)

# ----------------------------------------------------------------------------
# Clock tree, routing and fill
# ----------------------------------------------------------------------------
# Each stage prints its figures at SS and FF, and writes them with its paths
# to $(ENGINE_DIR)/reports. The stages load the tile's SS and FF models.
ENGINE_FINAL   := $(ENGINE_DIR)/final
ENGINE_ROUTING := flow/engine/settings.tcl flow/engine/layout_settings.tcl flow/engine/corners.tcl \
                  flow/common/platform.tcl $(ENGINE_SDC) $(TILE_LEF) $(TILE_VIEW_DIR)/gas_tile_SS.lib \
                  $(TILE_VIEW_DIR)/gas_tile_FF.lib
ENGINE_STAGE    = ENGINE_OUT=$(ENGINE_DIR) ENGINE_SDC=$(ENGINE_SDC) TILE_VIEW_DIR=$(TILE_VIEW_DIR) $(PNR)

.PHONY: engine-cts engine-route engine-final

$(ENGINE_DIR)/cts.stamp: engine-force $(ENGINE_DIR)/place.odb
	@$(ENGINE_STAMP) $@ $(ENGINE_DIR)/place.odb $(ENGINE_DIR)/scan_chains_clk.txt $(ENGINE_DIR)/scan_chains_pclk.txt \
	  $(ENGINE_DIR)/scan_segments.txt $(ENGINE_ROUTING) flow/engine/cts.tcl flow/engine/scan_order.tcl \
	  flow/common/spare_clocks.tcl \
	  --text threads=$(ENGINE_THREADS)

# The stage also orders the chains by clock leaf. It reads the placement's
# chain files and writes its own (cts_*), never the placement's.
$(ENGINE_DIR)/cts.odb: $(ENGINE_DIR)/cts.stamp
	$(ENGINE_STAGE) -log $(ENGINE_LOGS)/cts.log flow/engine/cts.tcl > /dev/null
	@grep -h "CTS-0901\|^cts: \|^cts_built: \|^scan_order: " $(ENGINE_LOGS)/cts.log

engine-cts: $(ENGINE_DIR)/cts.odb

$(ENGINE_DIR)/global_route.stamp: engine-force $(ENGINE_DIR)/cts.odb
	@$(ENGINE_STAMP) $@ $(ENGINE_DIR)/cts.odb $(ENGINE_ROUTING) flow/engine/global_route.tcl \
	  --text threads=$(ENGINE_THREADS)

$(ENGINE_DIR)/global_route.odb: $(ENGINE_DIR)/global_route.stamp
	$(ENGINE_STAGE) -log $(ENGINE_LOGS)/global_route.log flow/engine/global_route.tcl > /dev/null
	@grep -h "^Total  \|^global_route" $(ENGINE_LOGS)/global_route.log

$(ENGINE_DIR)/route.stamp: engine-force $(ENGINE_DIR)/global_route.odb
	@$(ENGINE_STAMP) $@ $(ENGINE_DIR)/global_route.odb $(ENGINE_ROUTING) flow/engine/route.tcl \
	  --text threads=$(ENGINE_THREADS)

$(ENGINE_DIR)/route.odb: $(ENGINE_DIR)/route.stamp
	$(ENGINE_STAGE) -log $(ENGINE_LOGS)/route.log flow/engine/route.tcl > /dev/null
	@grep -h "^route" $(ENGINE_LOGS)/route.log

engine-route: $(ENGINE_DIR)/route.odb

# Repair on the extracted wires of the route, and incremental routing
$(ENGINE_DIR)/eco.stamp: engine-force $(ENGINE_DIR)/route.odb
	@$(ENGINE_STAMP) $@ $(ENGINE_DIR)/route.odb $(ENGINE_DIR)/route.spef $(ENGINE_ROUTING) flow/engine/eco.tcl \
	  --text threads=$(ENGINE_THREADS)

$(ENGINE_DIR)/eco.odb: $(ENGINE_DIR)/eco.stamp
	$(ENGINE_STAGE) -log $(ENGINE_LOGS)/eco.log flow/engine/eco.tcl > /dev/null
	@grep -h "^eco" $(ENGINE_LOGS)/eco.log

$(ENGINE_DIR)/eco_hold.stamp: engine-force $(ENGINE_DIR)/eco.odb
	@$(ENGINE_STAMP) $@ $(ENGINE_DIR)/eco.odb $(ENGINE_DIR)/eco.spef $(ENGINE_ROUTING) flow/engine/eco_hold.tcl \
	  --text threads=$(ENGINE_THREADS)

$(ENGINE_DIR)/eco_hold.odb: $(ENGINE_DIR)/eco_hold.stamp
	$(ENGINE_STAGE) -log $(ENGINE_LOGS)/eco_hold.log flow/engine/eco_hold.tcl > /dev/null
	@grep -h "^eco_hold" $(ENGINE_LOGS)/eco_hold.log

$(ENGINE_DIR)/final.stamp: engine-force $(ENGINE_DIR)/eco_hold.odb
	@$(ENGINE_STAMP) $@ $(ENGINE_DIR)/eco_hold.odb $(ENGINE_ROUTING) flow/engine/finish.tcl --text threads=$(ENGINE_THREADS)

$(ENGINE_FINAL)/gas_engine.odb $(ENGINE_FINAL)/gas_engine.def $(ENGINE_FINAL)/gas_engine.v \
$(ENGINE_FINAL)/gas_engine.spef &: $(ENGINE_DIR)/final.stamp
	$(ENGINE_STAGE) -log $(ENGINE_LOGS)/finish.log flow/engine/finish.tcl > /dev/null
	@grep -h "^finish: \|^final: " $(ENGINE_LOGS)/finish.log

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------
# Kit cells stay instances of the kit's own, each tile is its own GDS, and
# the SRAMs, for which the kit has no layout, stay black boxes.
ENGINE_KIT       := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE       ?= python3
ENGINE_CELL_LEFS := $(ENGINE_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ENGINE_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef
ENGINE_CELL_GDS  := $(ENGINE_KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(ENGINE_KIT)/gds/asap7sc7p5t_28_R_220121a.gds
ENGINE_SRAM_LEFS := $(ENGINE_KIT)/lef/fakeregfile_128x64.lef $(ENGINE_KIT)/lef/fakeram_256x64.lef
ENGINE_TILE_GDS  := build/tile/final/gas_tile.gds

$(ENGINE_FINAL)/gas_engine.gds: $(ENGINE_FINAL)/gas_engine.def flow/engine/gds.py flow/common/gds.py $(ENGINE_TILE_GDS)
	$(PYTHON_EXE) flow/engine/gds.py --def $< --top gas_engine --technology $(ENGINE_KIT)/KLayout/asap7.lyt \
	  --lef $(ENGINE_KIT)/lef/asap7_tech_1x_201209.lef $(ENGINE_CELL_LEFS) $(ENGINE_SRAM_LEFS) $(TILE_LEF) \
	  --gds $(ENGINE_CELL_GDS) --block gas_tile=$(ENGINE_TILE_GDS) \
	  --black-box fakeregfile_128x64 fakeram_256x64 --output $@ > $(ENGINE_LOGS)/gds.log 2>&1
	@grep -h "^gds.py: " $(ENGINE_LOGS)/gds.log

runs/engine_routed.png: $(ENGINE_FINAL)/gas_engine.def flow/engine/picture_routed.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ TILE_LEF=$(TILE_LEF) \
	  openroad -no_splash -exit flow/engine/picture_routed.tcl > $(ENGINE_LOGS)/picture_routed.log 2>&1

engine-final: $(ENGINE_FINAL)/gas_engine.gds runs/engine_routed.png

$(ENGINE_DIR)/cts.odb $(ENGINE_DIR)/global_route.odb $(ENGINE_DIR)/route.odb $(ENGINE_DIR)/eco.odb $(ENGINE_DIR)/eco_hold.odb \
$(ENGINE_FINAL)/gas_engine.odb: THREADS := $(ENGINE_THREADS)

# ----------------------------------------------------------------------------
# Clock tree stage, run twice
# ----------------------------------------------------------------------------
# The stage runs twice in one scratch folder on a copy of the placement and
# its chain files, and the two databases must be equal cell for cell and
# wire for wire, so that the stage reads only its inputs.
ENGINE_REPEAT := $(ENGINE_DIR)/cts_repeat

.PHONY: engine-cts-repeat
engine-cts-repeat: $(ENGINE_DIR)/place.odb
	rm -rf $(ENGINE_REPEAT)
	mkdir -p $(ENGINE_REPEAT)/logs
	cp $(ENGINE_DIR)/place.odb $(ENGINE_DIR)/scan_chains_clk.txt $(ENGINE_DIR)/scan_chains_pclk.txt \
	  $(ENGINE_DIR)/scan_segments.txt $(ENGINE_REPEAT)/
	for run in first second; do \
	  ENGINE_OUT=$(ENGINE_REPEAT) ENGINE_SDC=$(ENGINE_SDC) TILE_VIEW_DIR=$(TILE_VIEW_DIR) \
	    $(PNR) -log $(ENGINE_REPEAT)/logs/cts_$$run.log flow/engine/cts.tcl > /dev/null; \
	  cp $(ENGINE_REPEAT)/cts.def $(ENGINE_REPEAT)/cts_$$run.def; \
	  for file in cts_scan_chains_clk cts_scan_chains_pclk cts_scan_segments; do \
	    cp $(ENGINE_REPEAT)/$$file.txt $(ENGINE_REPEAT)/$${file}_$$run.txt; done; \
	done
	cmp $(ENGINE_REPEAT)/cts_first.def $(ENGINE_REPEAT)/cts_second.def
	for file in cts_scan_chains_clk cts_scan_chains_pclk cts_scan_segments; do \
	  cmp $(ENGINE_REPEAT)/$${file}_first.txt $(ENGINE_REPEAT)/$${file}_second.txt; done
	@grep -c "^ *- " $(ENGINE_REPEAT)/cts_first.def | xargs -I{} echo "engine-cts-repeat: both runs wrote equal databases ({} DEF records) and equal chain files"

engine-cts-repeat: THREADS := $(ENGINE_THREADS)
