# ----------------------------------------------------------------------------
# tile.mk : tile synthesis, layout to GDS, views and CI checks
# ----------------------------------------------------------------------------
ifndef PNR
include tools/tools.mk
endif

TILE_DIR       := build/tile
TILE_LOGS      := $(TILE_DIR)/logs
TILE_DESIGN    := designs/tile.json
TILE_RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TILE_DESIGN)"))["files"]))')
TILE_SDC       := flow/sdc/tile_func.sdc
TILE_SHIFT_SDC := flow/sdc/tile_shift.sdc
TILE_FINAL     := $(TILE_DIR)/final
TILE_SETTINGS  := flow/tile/settings.tcl flow/common/platform.tcl
TILE_ROUTING   := $(TILE_SETTINGS) flow/tile/corners.tcl $(TILE_SDC)
TILE_CORNERS   := SS FF TT
TILE_STAMP      = python3 flow/common/stamp.py

# Runs repeat only with the same thread count, so the tile pins it.
TILE_THREADS   := 4

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-views tile-ci tile-force
tile-force:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Each stage reruns when the content of its inputs changes: the stamp is
# rewritten only then, and make compares its date with the stage's output.
$(TILE_DIR)/synth.stamp: tile-force
	@$(TILE_STAMP) $@ $(TILE_DESIGN) $(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk \
	  --text threads=$(TILE_THREADS)

$(TILE_DIR)/synth/gas_tile.v: $(TILE_DIR)/synth.stamp
	@mkdir -p $(TILE_DIR)/synth $(TILE_LOGS)
	python3 -c 'import json; print("\n".join(json.load(open("$(TILE_DESIGN)"))["files"]))' > $(TILE_DIR)/synth.f
	SYNTH_SDC_DIR=/opt/signoff $(SYNTH) tile gas_tile $(TILE_DIR)/synth.f $(TILE_SDC) $(TILE_DIR)/synth \
	  > $(TILE_LOGS)/synth.log 2>&1
	@grep -h "FLOW-040" $(TILE_LOGS)/synth.log || true

tile-synth: $(TILE_DIR)/synth/gas_tile.v

$(TILE_DIR)/synth/gas_tile.v $(TILE_DIR)/floorplan.odb $(TILE_DIR)/place.odb $(TILE_DIR)/cts.odb \
  $(TILE_DIR)/global_route.odb $(TILE_DIR)/route.odb $(TILE_FINAL)/gas_tile.odb $(TILE_DIR)/ci/gas_tile.lef \
  tile-views tile-ci: THREADS = $(TILE_THREADS)

# ----------------------------------------------------------------------------
# Floorplan, pins, taps and grid
# ----------------------------------------------------------------------------
$(TILE_DIR)/floorplan.stamp: tile-force $(TILE_DIR)/synth/gas_tile.v
	@$(TILE_STAMP) $@ $(TILE_DIR)/synth/gas_tile.v $(TILE_SETTINGS) \
	  flow/tile/floorplan.tcl flow/tile/pins.py flow/tile/pdn.tcl flow/common/spares.tcl --text threads=$(TILE_THREADS)

$(TILE_DIR)/floorplan.odb: $(TILE_DIR)/floorplan.stamp
	@mkdir -p $(TILE_LOGS)
	TILE_NETLIST=$(TILE_DIR)/synth/gas_tile.v TILE_OUT=$(TILE_DIR) \
	  $(PNR) -log $(TILE_LOGS)/floorplan.log flow/tile/floorplan.tcl > /dev/null
	@grep -h "^tile: \|^pins.py: " $(TILE_LOGS)/floorplan.log

tile-floorplan: $(TILE_DIR)/floorplan.odb

# ----------------------------------------------------------------------------
# Scan, placement and picture
# ----------------------------------------------------------------------------
$(TILE_DIR)/place.stamp: tile-force $(TILE_DIR)/floorplan.odb
	@$(TILE_STAMP) $@ $(TILE_DIR)/floorplan.odb $(TILE_SETTINGS) $(TILE_SDC) flow/tile/place.tcl \
	  flow/common/scan_swap.tcl flow/common/scan_stitch.tcl --text threads=$(TILE_THREADS)

$(TILE_DIR)/place.odb: $(TILE_DIR)/place.stamp
	TILE_OUT=$(TILE_DIR) TILE_SDC=$(TILE_SDC) \
	  $(PNR) -log $(TILE_LOGS)/place.log flow/tile/place.tcl > /dev/null
	@grep -h "^scan_swap: \|^scan_stitch: \|^clock gate: " $(TILE_LOGS)/place.log
	@cat $(TILE_DIR)/reports/place_wns.txt $(TILE_DIR)/reports/place_tns.txt $(TILE_DIR)/reports/place_setup_slack.txt

runs/tile_placed.png: $(TILE_DIR)/place.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE_DIR)/place.def PICTURE_PNG=$@ \
	  openroad -no_splash -exit flow/common/picture.tcl > $(TILE_LOGS)/picture.log 2>&1

tile-place: $(TILE_DIR)/place.odb runs/tile_placed.png

# ----------------------------------------------------------------------------
# Clock tree, routing and fill
# ----------------------------------------------------------------------------
# Each stage prints its figures at SS and FF, and writes them with its paths
# to $(TILE_DIR)/reports.
$(TILE_DIR)/cts.stamp: tile-force $(TILE_DIR)/place.odb
	@$(TILE_STAMP) $@ $(TILE_DIR)/place.odb $(TILE_ROUTING) flow/tile/cts.tcl flow/common/spare_clocks.tcl \
	  --text threads=$(TILE_THREADS)

$(TILE_DIR)/cts.odb: $(TILE_DIR)/cts.stamp
	TILE_OUT=$(TILE_DIR) TILE_SDC=$(TILE_SDC) \
	  $(PNR) -log $(TILE_LOGS)/cts.log flow/tile/cts.tcl > /dev/null
	@grep -h "CTS-0901\|^cts: \|^clock gate: " $(TILE_LOGS)/cts.log

tile-cts: $(TILE_DIR)/cts.odb

$(TILE_DIR)/global_route.stamp: tile-force $(TILE_DIR)/cts.odb
	@$(TILE_STAMP) $@ $(TILE_DIR)/cts.odb $(TILE_ROUTING) flow/tile/global_route.tcl --text threads=$(TILE_THREADS)

$(TILE_DIR)/global_route.odb: $(TILE_DIR)/global_route.stamp
	TILE_OUT=$(TILE_DIR) TILE_SDC=$(TILE_SDC) \
	  $(PNR) -log $(TILE_LOGS)/global_route.log flow/tile/global_route.tcl > /dev/null
	@grep -h "^Total  \|^global_route: " $(TILE_LOGS)/global_route.log

$(TILE_DIR)/route.stamp: tile-force $(TILE_DIR)/global_route.odb
	@$(TILE_STAMP) $@ $(TILE_DIR)/global_route.odb $(TILE_ROUTING) flow/tile/route.tcl --text threads=$(TILE_THREADS)

$(TILE_DIR)/route.odb: $(TILE_DIR)/route.stamp
	TILE_OUT=$(TILE_DIR) TILE_SDC=$(TILE_SDC) \
	  $(PNR) -log $(TILE_LOGS)/route.log flow/tile/route.tcl > /dev/null
	@grep -h "^route: " $(TILE_LOGS)/route.log

tile-route: $(TILE_DIR)/route.odb

$(TILE_DIR)/final.stamp: tile-force $(TILE_DIR)/route.odb
	@$(TILE_STAMP) $@ $(TILE_DIR)/route.odb $(TILE_ROUTING) flow/tile/finish.tcl --text threads=$(TILE_THREADS)

$(TILE_FINAL)/gas_tile.odb $(TILE_FINAL)/gas_tile.def $(TILE_FINAL)/gas_tile.v $(TILE_FINAL)/gas_tile.spef &: \
  $(TILE_DIR)/final.stamp
	TILE_OUT=$(TILE_DIR) TILE_SDC=$(TILE_SDC) \
	  $(PNR) -log $(TILE_LOGS)/finish.log flow/tile/finish.tcl > /dev/null
	@grep -h "^finish: \|^final: " $(TILE_LOGS)/finish.log

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------
# The kit's layer map and the cell layouts of the flavours in use; cells stay
# instances of the kit's own.
TILE_KIT       := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE     ?= python3
TILE_CELL_LEFS := $(TILE_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(TILE_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef
TILE_CELL_GDS  := $(TILE_KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(TILE_KIT)/gds/asap7sc7p5t_28_R_220121a.gds

$(TILE_FINAL)/gas_tile.gds: $(TILE_FINAL)/gas_tile.def flow/common/gds.py
	$(PYTHON_EXE) flow/common/gds.py --def $< --top gas_tile --technology $(TILE_KIT)/KLayout/asap7.lyt \
	  --lef $(TILE_KIT)/lef/asap7_tech_1x_201209.lef $(TILE_CELL_LEFS) --gds $(TILE_CELL_GDS) --output $@ \
	  > $(TILE_LOGS)/gds.log 2>&1
	@grep -h "^gds.py: " $(TILE_LOGS)/gds.log

runs/tile_routed.png: $(TILE_FINAL)/gas_tile.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -no_splash -exit flow/common/picture.tcl > $(TILE_LOGS)/picture_routed.log 2>&1

tile-final: $(TILE_FINAL)/gas_tile.gds runs/tile_routed.png

# ----------------------------------------------------------------------------
# Views for the engine
# ----------------------------------------------------------------------------
# Written from the final layout, the timing models on its extracted wires.
# The kit has one set of extraction rules, so one SPEF serves every corner.
TILE_VIEWS := $(TILE_DIR)/views/gas_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE_DIR)/views/gas_tile_$(corner).lib)

$(TILE_DIR)/views.stamp: tile-force $(TILE_FINAL)/gas_tile.odb
	@$(TILE_STAMP) $@ $(TILE_FINAL)/gas_tile.odb $(TILE_FINAL)/gas_tile.spef $(TILE_SETTINGS) $(TILE_SDC) \
	  flow/tile/views.tcl

$(TILE_DIR)/views/gas_tile.lef: $(TILE_DIR)/views.stamp
	TILE_DB=$(TILE_FINAL)/gas_tile.odb TILE_VIEW=lef TILE_VIEW_DIR=$(TILE_DIR)/views \
	  $(PNR) -log $(TILE_LOGS)/views_lef.log flow/tile/views.tcl > /dev/null

$(TILE_DIR)/views/gas_tile_%.lib: $(TILE_DIR)/views.stamp
	TILE_DB=$(TILE_FINAL)/gas_tile.odb TILE_SPEF=$(TILE_FINAL)/gas_tile.spef TILE_VIEW=$* \
	  TILE_VIEW_DIR=$(TILE_DIR)/views TILE_SDC=$(TILE_SDC) \
	  $(PNR) -log $(TILE_LOGS)/views_$*.log flow/tile/views.tcl > /dev/null

# One view a session and one session at a time, also under make -j.
$(TILE_DIR)/views/gas_tile_FF.lib: | $(TILE_DIR)/views/gas_tile_SS.lib
$(TILE_DIR)/views/gas_tile_TT.lib: | $(TILE_DIR)/views/gas_tile_FF.lib
$(TILE_DIR)/views/gas_tile.lef:    | $(TILE_DIR)/views/gas_tile_TT.lib

tile-views: $(TILE_VIEWS)

# ----------------------------------------------------------------------------
# CI: flow through placement, then checks
# ----------------------------------------------------------------------------
# Each check fails the target: constraints in both modes, macros and supplies;
# the floorplan, scan and abstract targets; the SLVT share; and equivalence of
# the placed netlist with the RTL. The abstract is drawn from the placed
# database, so CI stops at placement.
TILE_CI := $(TILE_DIR)/ci

$(TILE_CI)/gas_tile.lef: $(TILE_DIR)/place.odb flow/tile/views.tcl
	@mkdir -p $(TILE_CI)
	TILE_DB=$(TILE_DIR)/place.odb TILE_VIEW=lef TILE_VIEW_DIR=$(TILE_CI) \
	  $(PNR) -log $(TILE_LOGS)/ci_lef.log flow/tile/views.tcl > /dev/null

tile-ci: $(TILE_DIR)/place.odb $(TILE_CI)/gas_tile.lef
	@mkdir -p $(TILE_CI)
	CHECK_DB=$(TILE_DIR)/place.odb CHECK_SDC=$(TILE_SDC) CHECK_REPORT=$(TILE_CI)/constraints_func.txt \
	  $(PNR) -log $(TILE_LOGS)/ci_func.log flow/common/ci_checks.tcl > /dev/null
	CHECK_DB=$(TILE_DIR)/place.odb CHECK_SDC=$(TILE_SHIFT_SDC) CHECK_REPORT=$(TILE_CI)/constraints_shift.txt \
	  $(PNR) -log $(TILE_LOGS)/ci_shift.log flow/common/ci_checks.tcl > /dev/null
	python3 flow/common/check_floorplan.py --floorplan $(TILE_DIR)/floorplan.def --placed $(TILE_DIR)/place.def \
	  --settings flow/tile/settings.tcl --limits signoff/tile.limits.toml --chains $(TILE_DIR)/scan_chains.txt \
	  --abstract $(TILE_CI)/gas_tile.lef
	python3 flow/common/vt_share.py $(TILE_DIR)/place.def
	tools/equiv_tile.sh $(TILE_DIR)/place.v $(TILE_DIR)/synth $(TILE_DIR)/equiv $(TILE_THREADS)

# The sign-off command's early run takes the placed DEF.
TILE_EARLY_DB := $(TILE_DIR)/place.def
