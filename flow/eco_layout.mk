# ----------------------------------------------------------------------------
# eco_layout.mk : logic patch on the routed engine, metal only
# ----------------------------------------------------------------------------
ifndef PNR
include tools/tools.mk
endif

ECO_DIR        ?= build/eco
ENGINE_DIR     ?= build/engine
ECO_START      ?= $(ENGINE_DIR)/final/gas_engine.odb
ECO_START_DEF  ?= $(ENGINE_DIR)/final/gas_engine.def
ECO_PATCH_JSON      ?= $(ECO_DIR)/patch/patch.json
ECO_TILE_VIEWS ?= build/tile/views
ECO_TILE_GDS   ?= build/tile/final/gas_tile.gds
ECO_LOGS       := $(ECO_DIR)/logs
ECO_REPORTS    := $(ECO_DIR)/reports
ECO_FINAL      := $(ECO_DIR)/final
ECO_SDC        := flow/sdc/engine_func.sdc
ECO_STAMP       = python3 flow/common/stamp.py

# Runs repeat only with the same thread count, so the stages pin it.
ECO_THREADS    := 4

# Routing and finish read the engine's own settings, corners and tile views.
ECO_ROUTING    := flow/engine/settings.tcl flow/engine/layout_settings.tcl flow/engine/corners.tcl \
                  flow/common/platform.tcl $(ECO_SDC) $(ECO_TILE_VIEWS)/gas_tile_SS.lib \
                  $(ECO_TILE_VIEWS)/gas_tile_FF.lib
ECO_STAGE       = ECO_OUT=$(ECO_DIR) ENGINE_SDC=$(ECO_SDC) TILE_VIEW_DIR=$(ECO_TILE_VIEWS) $(PNR)

.PHONY: eco-apply eco-route eco-final eco-picture
eco-force:

# ----------------------------------------------------------------------------
# Patch on the start database
# ----------------------------------------------------------------------------
$(ECO_DIR)/apply.stamp: eco-force $(ECO_START) $(ECO_PATCH_JSON)
	@$(ECO_STAMP) $@ $(ECO_START) $(ECO_PATCH_JSON) flow/eco/patch_table.py flow/eco/apply.tcl \
	  --text threads=$(ECO_THREADS)

$(ECO_DIR)/apply.odb: $(ECO_DIR)/apply.stamp
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	python3 flow/eco/patch_table.py $(ECO_PATCH_JSON) --output $(ECO_DIR)/patch_table.tsv
	ECO_OUT=$(ECO_DIR) ECO_START=$(ECO_START) ECO_PATCH_TABLE=$(ECO_DIR)/patch_table.tsv \
	  $(PNR) -log $(ECO_LOGS)/apply.log flow/eco/apply.tcl > /dev/null \
	  || { grep -h "^Error" $(ECO_LOGS)/apply.log; exit 1; }
	@grep -h "^eco_apply" $(ECO_LOGS)/apply.log

eco-apply: $(ECO_DIR)/apply.odb

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------
$(ECO_DIR)/route.stamp: eco-force $(ECO_DIR)/apply.odb
	@$(ECO_STAMP) $@ $(ECO_DIR)/apply.odb $(ECO_REPORTS)/apply_nets.txt $(ECO_ROUTING) flow/eco/route.tcl \
	  --text threads=$(ECO_THREADS)

$(ECO_DIR)/route.odb: $(ECO_DIR)/route.stamp
	$(ECO_STAGE) -log $(ECO_LOGS)/route.log flow/eco/route.tcl > /dev/null \
	  || { grep -h "^Error" $(ECO_LOGS)/route.log; exit 1; }
	@grep -h "^eco_route" $(ECO_LOGS)/route.log

eco-route: $(ECO_DIR)/route.odb

# ----------------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------------
$(ECO_DIR)/final.stamp: eco-force $(ECO_DIR)/route.odb
	@$(ECO_STAMP) $@ $(ECO_DIR)/route.odb $(ECO_ROUTING) flow/eco/finish.tcl --text threads=$(ECO_THREADS)

$(ECO_FINAL)/gas_engine.odb $(ECO_FINAL)/gas_engine.def $(ECO_FINAL)/gas_engine.v \
$(ECO_FINAL)/gas_engine.spef &: $(ECO_DIR)/final.stamp
	$(ECO_STAGE) -log $(ECO_LOGS)/finish.log flow/eco/finish.tcl > /dev/null \
	  || { grep -h "^Error" $(ECO_LOGS)/finish.log; exit 1; }
	@grep -h "^eco_final" $(ECO_LOGS)/finish.log

# Kit cells stay instances of the kit's own, the tile is its own GDS, and
# the SRAMs stay black boxes, as in the engine's GDS.
ENGINE_KIT       ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE       ?= python3
ENGINE_CELL_LEFS ?= $(ENGINE_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ENGINE_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef
ENGINE_CELL_GDS  ?= $(ENGINE_KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(ENGINE_KIT)/gds/asap7sc7p5t_28_R_220121a.gds
ENGINE_SRAM_LEFS ?= $(ENGINE_KIT)/lef/fakeregfile_128x64.lef $(ENGINE_KIT)/lef/fakeram_256x64.lef

$(ECO_FINAL)/gas_engine.gds: $(ECO_FINAL)/gas_engine.def flow/engine/gds.py flow/common/gds.py $(ECO_TILE_GDS)
	$(PYTHON_EXE) flow/engine/gds.py --def $< --top gas_engine --technology $(ENGINE_KIT)/KLayout/asap7.lyt \
	  --lef $(ENGINE_KIT)/lef/asap7_tech_1x_201209.lef $(ENGINE_CELL_LEFS) $(ENGINE_SRAM_LEFS) \
	  $(ECO_TILE_VIEWS)/gas_tile.lef \
	  --gds $(ENGINE_CELL_GDS) --block gas_tile=$(ECO_TILE_GDS) \
	  --black-box fakeregfile_128x64 fakeram_256x64 --output $@ > $(ECO_LOGS)/gds.log 2>&1
	@grep -h "^gds.py: " $(ECO_LOGS)/gds.log

# ----------------------------------------------------------------------------
# Timing in both modes at every corner
# ----------------------------------------------------------------------------
# The start is timed the same way, so that each line has its figure from
# before the patch. Both also give the worst paths through the patched nets.
ECO_MODES      := func shift
ECO_CORNERS    := SS TT FF
ECO_START_SPEF ?= $(ENGINE_DIR)/final/gas_engine.spef
ECO_TIMING     := flow/eco/timing.tcl flow/common/platform.tcl \
                  $(foreach mode,$(ECO_MODES),flow/sdc/engine_$(mode).sdc) \
                  $(foreach corner,$(ECO_CORNERS),$(ECO_TILE_VIEWS)/gas_tile_$(corner).lib)

# $(call eco_timing,DATABASE,SPEF,LABEL) times DATABASE in each mode and
# corner and writes the LABEL lines to the target.
define eco_timing
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@rm -f $@.new
	for mode in $(ECO_MODES); do \
	  for corner in $(ECO_CORNERS); do \
	    log=$(ECO_LOGS)/$(3)_$${mode}_$${corner}.log; \
	    ECO_OUT=$(ECO_DIR) ECO_MODE=$$mode ECO_CORNER=$$corner ECO_SDC=flow/sdc/engine_$$mode.sdc \
	      ECO_DB=$(1) ECO_SPEF=$(2) ECO_LABEL=$(3) ECO_NETS=$(ECO_REPORTS)/apply_nets.txt \
	      TILE_VIEW_DIR=$(ECO_TILE_VIEWS) \
	      $(PNR) -log $$log flow/eco/timing.tcl > /dev/null || { grep -h "^Error" $$log; exit 1; }; \
	    grep -h "^$(3): " $$log >> $@.new || exit 1; \
	  done; \
	done
	@mv $@.new $@
	@cat $@
endef

$(ECO_REPORTS)/timing.txt: $(ECO_FINAL)/gas_engine.odb $(ECO_FINAL)/gas_engine.spef $(ECO_TIMING)
	$(call eco_timing,$(ECO_FINAL)/gas_engine.odb,$(ECO_FINAL)/gas_engine.spef,eco_timing)

$(ECO_REPORTS)/timing_start.txt: $(ECO_START) $(ECO_START_SPEF) $(ECO_DIR)/apply.odb $(ECO_TIMING)
	$(call eco_timing,$(ECO_START),$(ECO_START_SPEF),start_timing)

eco-final: $(ECO_FINAL)/gas_engine.gds $(ECO_REPORTS)/timing.txt \
           $(ECO_REPORTS)/timing_start.txt

$(ECO_DIR)/eco_routed.png: $(ECO_FINAL)/gas_engine.def flow/engine/picture_routed.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ TILE_LEF=$(ECO_TILE_VIEWS)/gas_tile.lef \
	  openroad -no_splash -exit flow/engine/picture_routed.tcl > $(ECO_LOGS)/picture_routed.log 2>&1

eco-picture: $(ECO_DIR)/eco_routed.png

$(ECO_DIR)/apply.odb $(ECO_DIR)/route.odb $(ECO_FINAL)/gas_engine.odb $(ECO_REPORTS)/timing.txt \
$(ECO_REPORTS)/timing_start.txt: THREADS := $(ECO_THREADS)
