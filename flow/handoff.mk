# ----------------------------------------------------------------------------
# handoff.mk : hand-off views from the final databases
# ----------------------------------------------------------------------------
# Run from the repository's root as make -f flow/handoff.mk, which the
# Makefile's handoff target does. The layout's own rules are not read here,
# so the final databases are plain sources and no layout stage can rerun.
ifndef PNR
include tools/tools.mk
endif

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := handoff
.DELETE_ON_ERROR:

HANDOFF_DIR     := build/handoff
HANDOFF_WORK    := build/handoff_work
HANDOFF_LOGS    := $(HANDOFF_WORK)/logs
HANDOFF_KIT     := $(FLOW_HOME)/platforms/asap7
HANDOFF_CORNERS := SS TT FF
PYTHON_EXE      ?= python3
STA             ?= sta

# ----------------------------------------------------------------------------
# Final databases
# ----------------------------------------------------------------------------
# The last stage's outputs of both levels (the engine's ECO where the release
# makes one), and the tile views that the engine was laid out with and that
# its sign-off configuration names.
ENGINE_SIGNED_DIR ?= build/engine/final
TILE_FINAL    := build/tile/final
ENGINE_FINAL  := $(ENGINE_SIGNED_DIR)
SIGNED_VIEWS  := build/tile/views
FEED_POINTS   := signoff/engine_power.toml
FINAL_FILES   := $(foreach kind,odb def v spef gds,$(TILE_FINAL)/gas_tile.$(kind) $(ENGINE_FINAL)/gas_engine.$(kind))
MODE_SDC      := $(wildcard flow/sdc/*.sdc)

# ----------------------------------------------------------------------------
# Copies: GDS, netlists, SPEF and constraints
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so the flow's SPEF of each level
# serves every corner (the manifest says so).
HANDOFF_COPIES := $(HANDOFF_DIR)/gds/gas_tile.gds $(HANDOFF_DIR)/gds/gas_engine.gds \
                  $(HANDOFF_DIR)/netlist/gas_tile.v $(HANDOFF_DIR)/netlist/gas_engine.v \
                  $(HANDOFF_DIR)/spef/gas_tile.spef $(HANDOFF_DIR)/spef/gas_engine.spef \
                  $(patsubst flow/sdc/%,$(HANDOFF_DIR)/sdc/%,$(MODE_SDC))
COPY            = @mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/gds/gas_tile.gds:       $(TILE_FINAL)/gas_tile.gds     ; $(COPY)
$(HANDOFF_DIR)/gds/gas_engine.gds:     $(ENGINE_FINAL)/gas_engine.gds ; $(COPY)
$(HANDOFF_DIR)/netlist/gas_tile.v:     $(TILE_FINAL)/gas_tile.v       ; $(COPY)
$(HANDOFF_DIR)/netlist/gas_engine.v:   $(ENGINE_FINAL)/gas_engine.v   ; $(COPY)
$(HANDOFF_DIR)/spef/gas_tile.spef:     $(TILE_FINAL)/gas_tile.spef    ; $(COPY)
$(HANDOFF_DIR)/spef/gas_engine.spef:   $(ENGINE_FINAL)/gas_engine.spef; $(COPY)
$(HANDOFF_DIR)/sdc/%.sdc:              flow/sdc/%.sdc                 ; $(COPY)

# ----------------------------------------------------------------------------
# Abstracts and timing models
# ----------------------------------------------------------------------------
# Each view is written in a layout session of its own, and one session runs
# at a time, also under make -j. An engine model loads the tile model of its
# own corner.
TILE_LEF      := $(HANDOFF_DIR)/lef/gas_tile.lef
ENGINE_LEF    := $(HANDOFF_DIR)/lef/gas_engine.lef
TILE_MODELS   := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/gas_tile_$(corner).lib)
ENGINE_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/gas_engine_$(corner).lib)
TILE_SCRIPTS  := flow/tile/views.tcl flow/tile/settings.tcl flow/common/platform.tcl flow/sdc/tile_func.sdc
ENGINE_SCRIPTS := flow/handoff/engine_views.tcl flow/handoff/helpers.tcl flow/engine/views.tcl \
                  flow/engine/settings.tcl flow/common/platform.tcl flow/sdc/engine_func.sdc

$(HANDOFF_DIR)/lib/gas_tile_%.lib: $(TILE_FINAL)/gas_tile.odb $(TILE_FINAL)/gas_tile.spef $(TILE_SCRIPTS)
	@mkdir -p $(HANDOFF_LOGS)
	TILE_DB=$(TILE_FINAL)/gas_tile.odb TILE_SPEF=$(TILE_FINAL)/gas_tile.spef TILE_VIEW=$* \
	  TILE_VIEW_DIR=$(@D) TILE_SDC=flow/sdc/tile_func.sdc \
	  $(PNR) -log $(HANDOFF_LOGS)/tile_$*.log flow/tile/views.tcl > /dev/null

$(TILE_LEF): $(TILE_FINAL)/gas_tile.odb $(TILE_SCRIPTS)
	@mkdir -p $(HANDOFF_LOGS)
	TILE_DB=$(TILE_FINAL)/gas_tile.odb TILE_VIEW=lef TILE_VIEW_DIR=$(@D) \
	  $(PNR) -log $(HANDOFF_LOGS)/tile_lef.log flow/tile/views.tcl > /dev/null

$(HANDOFF_DIR)/lib/gas_engine_%.lib: $(ENGINE_FINAL)/gas_engine.odb $(ENGINE_FINAL)/gas_engine.spef \
  $(HANDOFF_DIR)/lib/gas_tile_%.lib $(ENGINE_SCRIPTS)
	@mkdir -p $(HANDOFF_LOGS)
	ENGINE_DB=$(ENGINE_FINAL)/gas_engine.odb ENGINE_SPEF=$(ENGINE_FINAL)/gas_engine.spef ENGINE_VIEW=$* \
	  ENGINE_VIEW_DIR=$(@D) ENGINE_WORK_DIR=$(HANDOFF_WORK) ENGINE_SDC=flow/sdc/engine_func.sdc \
	  TILE_LIB=$(HANDOFF_DIR)/lib/gas_tile_$*.lib \
	  $(PNR) -log $(HANDOFF_LOGS)/engine_$*.log flow/handoff/engine_views.tcl > /dev/null

$(ENGINE_LEF): $(ENGINE_FINAL)/gas_engine.odb $(ENGINE_SCRIPTS)
	@mkdir -p $(HANDOFF_LOGS)
	ENGINE_DB=$(ENGINE_FINAL)/gas_engine.odb ENGINE_VIEW=lef ENGINE_VIEW_DIR=$(@D) ENGINE_WORK_DIR=$(HANDOFF_WORK) \
	  $(PNR) -log $(HANDOFF_LOGS)/engine_lef.log flow/handoff/engine_views.tcl > /dev/null
	@grep -h "^engine_views: " $(HANDOFF_LOGS)/engine_lef.log

$(HANDOFF_DIR)/lib/gas_tile_FF.lib:   | $(HANDOFF_DIR)/lib/gas_tile_SS.lib
$(HANDOFF_DIR)/lib/gas_tile_TT.lib:   | $(HANDOFF_DIR)/lib/gas_tile_FF.lib
$(TILE_LEF):                          | $(HANDOFF_DIR)/lib/gas_tile_TT.lib
$(HANDOFF_DIR)/lib/gas_engine_SS.lib: | $(TILE_LEF)
$(HANDOFF_DIR)/lib/gas_engine_FF.lib: | $(HANDOFF_DIR)/lib/gas_engine_SS.lib
$(HANDOFF_DIR)/lib/gas_engine_TT.lib: | $(HANDOFF_DIR)/lib/gas_engine_FF.lib
$(ENGINE_LEF):                        | $(HANDOFF_DIR)/lib/gas_engine_TT.lib

HANDOFF_VIEWS := $(TILE_LEF) $(ENGINE_LEF) $(TILE_MODELS) $(ENGINE_MODELS)

# ----------------------------------------------------------------------------
# Scan chain descriptions
# ----------------------------------------------------------------------------
# Traced from the netlist copies in the folder itself, so that each names
# its netlists by their paths there.
HANDOFF_CELLS  := $(HANDOFF_WORK)/cells.v
HANDOFF_SCAN   := $(HANDOFF_DIR)/scan/gas_tile.chains $(HANDOFF_DIR)/scan/gas_engine.chains
HANDOFF_MODELS := $(abspath $(HANDOFF_CELLS) rtl/macros/fakeregfile_128x64.v rtl/macros/fakeram_256x64.v)
DESCRIBE        = cd $(HANDOFF_DIR) && python3 $(abspath flow/checks/scan_description.py) --library $(HANDOFF_MODELS)

$(HANDOFF_CELLS): flow/checks/cell_models.py
	@mkdir -p $(@D)
	python3 flow/checks/cell_models.py --output $@

$(HANDOFF_DIR)/scan/gas_tile.chains: $(HANDOFF_DIR)/netlist/gas_tile.v $(HANDOFF_CELLS) flow/checks/scan_description.py
	@mkdir -p $(@D)
	$(DESCRIBE) --top gas_tile --netlists netlist/gas_tile.v --output scan/gas_tile.chains

$(HANDOFF_DIR)/scan/gas_engine.chains: $(HANDOFF_DIR)/netlist/gas_engine.v $(HANDOFF_DIR)/netlist/gas_tile.v \
  $(HANDOFF_CELLS) flow/checks/scan_description.py
	@mkdir -p $(@D)
	$(DESCRIBE) --top gas_engine --netlists netlist/gas_engine.v netlist/gas_tile.v --output scan/gas_engine.chains

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Each check writes its report to the work folder, and the report is copied
# to reports/ only when the check passes.
HANDOFF_REPORTS := $(HANDOFF_DIR)/reports/tile_views.txt $(HANDOFF_DIR)/reports/readback_lef.txt \
                   $(HANDOFF_DIR)/reports/readback_gds.txt $(HANDOFF_DIR)/reports/readback_timing.txt \
                   $(HANDOFF_DIR)/reports/model_vs_flat.txt

# Tile views equal to the signed-off ones
$(HANDOFF_DIR)/reports/tile_views.txt: $(TILE_LEF) $(TILE_MODELS)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@for view in $^; do \
	  signed=$(SIGNED_VIEWS)/$$(basename $$view); \
	  if cmp -s $$signed $$view; then echo "$$view equals $$signed"; \
	  else echo "$$view differs from $$signed, which the engine was laid out and signed off with" >&2; exit 1; fi; \
	done > $(HANDOFF_WORK)/tile_views.txt
	sed -i '1i tile_views: PASS' $(HANDOFF_WORK)/tile_views.txt
	cp $(HANDOFF_WORK)/tile_views.txt $@

# Abstracts in the layout tool
READBACK_LEF = READBACK_TECH_LEF=$(HANDOFF_KIT)/lef/asap7_tech_1x_201209.lef \
               READBACK_TILE_DEF=$(TILE_FINAL)/gas_tile.def READBACK_ENGINE_DEF=$(ENGINE_FINAL)/gas_engine.def \
               READBACK_TILE_NETLIST=$(HANDOFF_DIR)/netlist/gas_tile.v \
               READBACK_ENGINE_NETLIST=$(HANDOFF_DIR)/netlist/gas_engine.v \
               READBACK_TILE_LEF=$(TILE_LEF) READBACK_ENGINE_LEF=$(ENGINE_LEF) READBACK_FEEDS=$(FEED_POINTS)

$(HANDOFF_DIR)/reports/readback_lef.txt: $(TILE_LEF) $(ENGINE_LEF) $(FEED_POINTS) flow/handoff/readback_lef.tcl \
  flow/handoff/helpers.tcl $(TILE_FINAL)/gas_tile.def $(ENGINE_FINAL)/gas_engine.def \
  $(HANDOFF_DIR)/netlist/gas_tile.v $(HANDOFF_DIR)/netlist/gas_engine.v
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(READBACK_LEF) READBACK_REPORT=$(HANDOFF_WORK)/readback_lef.txt \
	  $(PNR) -log $(HANDOFF_LOGS)/readback_lef.log flow/handoff/readback_lef.tcl > /dev/null
	cp $(HANDOFF_WORK)/readback_lef.txt $@

# GDS in KLayout
READBACK_GDS = $(PYTHON_EXE) flow/handoff/readback_gds.py

$(HANDOFF_DIR)/reports/readback_gds.txt: $(HANDOFF_DIR)/gds/gas_tile.gds $(HANDOFF_DIR)/gds/gas_engine.gds \
  flow/handoff/readback_gds.py $(TILE_FINAL)/gas_tile.def $(ENGINE_FINAL)/gas_engine.def
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(READBACK_GDS) --gds $(HANDOFF_DIR)/gds/gas_tile.gds --top gas_tile --def $(TILE_FINAL)/gas_tile.def \
	  --report $(HANDOFF_WORK)/readback_gds_tile.txt
	$(READBACK_GDS) --gds $(HANDOFF_DIR)/gds/gas_engine.gds --top gas_engine --def $(ENGINE_FINAL)/gas_engine.def \
	  --block gas_tile=$(HANDOFF_DIR)/gds/gas_tile.gds --black-box fakeregfile_128x64 fakeram_256x64 \
	  --report $(HANDOFF_WORK)/readback_gds_engine.txt
	cat $(HANDOFF_WORK)/readback_gds_tile.txt $(HANDOFF_WORK)/readback_gds_engine.txt > $@

# Liberty, netlists, SPEF and constraints in the timer: the models of both
# levels in one session, then each level's netlist and SPEF with each of its
# modes. Every session runs to its end.
READBACK_MODELS  = READBACK_KIT_LIBS=$(HANDOFF_KIT)/lib/NLDM \
                   READBACK_TILE_NETLIST=$(HANDOFF_DIR)/netlist/gas_tile.v \
                   READBACK_ENGINE_NETLIST=$(HANDOFF_DIR)/netlist/gas_engine.v \
                   READBACK_TILE_MODELS="$(TILE_MODELS)" READBACK_ENGINE_MODELS="$(ENGINE_MODELS)" \
                   READBACK_TILE_MODEL=$(HANDOFF_DIR)/lib/gas_tile_SS.lib
READBACK_TIMING  = $(STA) -no_splash -exit flow/handoff/readback_timing.tcl
TIMING_SESSIONS := liberty tile_func tile_shift engine_func engine_shift

$(HANDOFF_DIR)/reports/readback_timing.txt: $(TILE_MODELS) $(ENGINE_MODELS) $(MODE_SDC) \
  $(HANDOFF_DIR)/netlist/gas_tile.v $(HANDOFF_DIR)/netlist/gas_engine.v \
  $(HANDOFF_DIR)/spef/gas_tile.spef $(HANDOFF_DIR)/spef/gas_engine.spef \
  flow/handoff/readback_timing.tcl flow/handoff/helpers.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@failed=0; \
	for session in $(TIMING_SESSIONS); do \
	  level=$${session%_*}; \
	  rm -f $(HANDOFF_WORK)/readback_$$session.txt; \
	  READBACK_STEP=$$level READBACK_REPORT=$(HANDOFF_WORK)/readback_$$session.txt \
	    READBACK_NETLIST=$(HANDOFF_DIR)/netlist/gas_$$level.v READBACK_SPEF=$(HANDOFF_DIR)/spef/gas_$$level.spef \
	    READBACK_SDC=flow/sdc/$$session.sdc $(READBACK_MODELS) \
	    $(READBACK_TIMING) > $(HANDOFF_LOGS)/readback_$$session.log 2>&1 || failed=1; \
	  if [ -s $(HANDOFF_WORK)/readback_$$session.txt ]; then head -n 1 $(HANDOFF_WORK)/readback_$$session.txt; \
	  else echo "readback_timing $$session: FAIL, no report ($(HANDOFF_LOGS)/readback_$$session.log)"; failed=1; fi; \
	done; \
	exit $$failed
	cat $(foreach session,$(TIMING_SESSIONS),$(HANDOFF_WORK)/readback_$(session).txt) > $@

# Model against flat timing at the engine's ports, each corner and view a
# session. The tolerance stays under half the engine's worst hold slack at
# sign-off, so that the model's error alone can never take that margin.
HANDOFF_TOLERANCE_PS := 3
COMPARE_MODEL = python3 flow/handoff/compare_model.py --tolerance $(HANDOFF_TOLERANCE_PS)
PORT_FIGURES := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/ports/flat_$(corner).tsv $(HANDOFF_WORK)/ports/model_$(corner).tsv)
PORT_SESSION  = PORT_CORNER=$* PORT_SDC=flow/sdc/engine_func.sdc PORT_WORK_DIR=$(HANDOFF_WORK)/ports \
                PORT_REPORT=$@ PORT_ENGINE_NETLIST=$(HANDOFF_DIR)/netlist/gas_engine.v

$(HANDOFF_WORK)/ports/flat_%.tsv: $(HANDOFF_DIR)/netlist/gas_engine.v $(HANDOFF_DIR)/spef/gas_engine.spef \
  $(HANDOFF_DIR)/netlist/gas_tile.v $(HANDOFF_DIR)/spef/gas_tile.spef flow/sdc/engine_func.sdc \
  flow/handoff/port_timing.tcl flow/handoff/helpers.tcl flow/common/platform.tcl
	@mkdir -p $(HANDOFF_LOGS)
	$(PORT_SESSION) PORT_VIEW=flat PORT_ENGINE_SPEF=$(HANDOFF_DIR)/spef/gas_engine.spef \
	  PORT_TILE_NETLIST=$(HANDOFF_DIR)/netlist/gas_tile.v PORT_TILE_SPEF=$(HANDOFF_DIR)/spef/gas_tile.spef \
	  $(PNR) -log $(HANDOFF_LOGS)/flat_$*.log flow/handoff/port_timing.tcl > /dev/null

$(HANDOFF_WORK)/ports/model_%.tsv: $(HANDOFF_DIR)/lib/gas_engine_%.lib $(HANDOFF_DIR)/netlist/gas_engine.v \
  flow/sdc/engine_func.sdc flow/handoff/port_timing.tcl flow/handoff/helpers.tcl
	@mkdir -p $(HANDOFF_LOGS)
	$(PORT_SESSION) PORT_VIEW=model PORT_MODEL_LIB=$(HANDOFF_DIR)/lib/gas_engine_$*.lib \
	  $(PNR) -log $(HANDOFF_LOGS)/model_$*.log flow/handoff/port_timing.tcl > /dev/null

$(HANDOFF_DIR)/reports/model_vs_flat.txt: $(PORT_FIGURES) flow/handoff/compare_model.py
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(COMPARE_MODEL) --output $(HANDOFF_WORK)/model_vs_flat.txt \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF_WORK)/ports/flat_$(corner).tsv \
	    $(HANDOFF_WORK)/ports/model_$(corner).tsv)
	cp $(HANDOFF_WORK)/model_vs_flat.txt $@

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
# Written afresh on every run, because the commit can change while the
# files stay as they are.
.PHONY: handoff handoff-force
handoff-force:

$(HANDOFF_DIR)/MANIFEST.txt: handoff-force $(HANDOFF_COPIES) $(HANDOFF_VIEWS) $(HANDOFF_SCAN) $(HANDOFF_REPORTS) \
  flow/handoff/manifest.py
	python3 flow/handoff/manifest.py --folder $(HANDOFF_DIR) --sources $(FINAL_FILES) \
	  --rules $(HANDOFF_KIT)/rcx_patterns.rules --scan $(HANDOFF_SCAN) --output $@

handoff: $(HANDOFF_DIR)/MANIFEST.txt
	@grep -h -E '^[a-z_]+( [a-z_]+)*: (PASS|FAIL)' $(HANDOFF_REPORTS)

# ----------------------------------------------------------------------------
# Checks on bad inputs
# ----------------------------------------------------------------------------
# Each check runs once on a spoiled copy of a view and must come to its
# verdict FAIL there, in its report FAULT_DIR/NAME.txt; the target fails if
# one of them passes or ends without a verdict.
FAULT_DIR   := $(HANDOFF_WORK)/faults
EXPECT_FAIL  = if $(2) > $(FAULT_DIR)/$(1).log 2>&1; then echo "handoff-faults: $(1) passed a bad input" >&2; exit 1; \
               elif ! head -n 1 $(FAULT_DIR)/$(1).txt 2>/dev/null | grep -q ': FAIL'; then \
                 echo "handoff-faults: $(1) ended without its verdict ($(FAULT_DIR)/$(1).log)" >&2; exit 1; \
               else echo "handoff-faults: $(1) failed as it must: $$(grep -m 1 '^fault: ' $(FAULT_DIR)/$(1).txt)"; fi
SPOILED      = cmp -s $(1) $(2) && { echo "handoff-faults: $(2) is not spoiled" >&2; exit 1; } || true
STALE_DIGEST := 0000000000000000000000000000000000000000000000000000000000000000

.PHONY: handoff-faults
handoff-faults: $(HANDOFF_DIR)/MANIFEST.txt
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)
	@head -c 100000 $(ENGINE_LEF) > $(FAULT_DIR)/truncated.lef
	@$(call EXPECT_FAIL,lef_truncated,$(READBACK_LEF) READBACK_ENGINE_LEF=$(FAULT_DIR)/truncated.lef \
	  READBACK_REPORT=$(FAULT_DIR)/lef_truncated.txt $(PNR) flow/handoff/readback_lef.tcl)
	@sed '/^  OBS/,/^  END/{/LAYER M3 ;/{N;d}}' $(TILE_LEF) > $(FAULT_DIR)/open_keepout.lef
	@$(call SPOILED,$(TILE_LEF),$(FAULT_DIR)/open_keepout.lef)
	@$(call EXPECT_FAIL,lef_open_keepout,$(READBACK_LEF) READBACK_TILE_LEF=$(FAULT_DIR)/open_keepout.lef \
	  READBACK_REPORT=$(FAULT_DIR)/lef_open_keepout.txt $(PNR) flow/handoff/readback_lef.tcl)
	@sed 's/\["M9", 30.000, 2.660\]/["M9", 32.000, 2.660]/' $(FEED_POINTS) > $(FAULT_DIR)/moved_feed.toml
	@$(call SPOILED,$(FEED_POINTS),$(FAULT_DIR)/moved_feed.toml)
	@$(call EXPECT_FAIL,lef_moved_feed,$(READBACK_LEF) READBACK_FEEDS=$(FAULT_DIR)/moved_feed.toml \
	  READBACK_REPORT=$(FAULT_DIR)/lef_moved_feed.txt $(PNR) flow/handoff/readback_lef.tcl)
	@head -c 10000000 $(HANDOFF_DIR)/gds/gas_tile.gds > $(FAULT_DIR)/truncated.gds
	@$(call EXPECT_FAIL,gds_truncated,$(READBACK_GDS) --gds $(FAULT_DIR)/truncated.gds --top gas_tile \
	  --def $(TILE_FINAL)/gas_tile.def --report $(FAULT_DIR)/gds_truncated.txt)
	@head -c 1000000 $(HANDOFF_DIR)/lib/gas_engine_SS.lib > $(FAULT_DIR)/gas_engine_SS.lib
	@$(call EXPECT_FAIL,liberty_truncated,READBACK_STEP=liberty READBACK_REPORT=$(FAULT_DIR)/liberty_truncated.txt \
	  $(READBACK_MODELS) READBACK_ENGINE_MODELS=$(FAULT_DIR)/gas_engine_SS.lib $(READBACK_TIMING))
	@awk '/^\*D_NET/ && ++nets > 1000 {exit} {print}' $(HANDOFF_DIR)/spef/gas_tile.spef > $(FAULT_DIR)/short.spef
	@$(call EXPECT_FAIL,spef_short,READBACK_STEP=tile READBACK_REPORT=$(FAULT_DIR)/spef_short.txt \
	  READBACK_NETLIST=$(HANDOFF_DIR)/netlist/gas_tile.v READBACK_SPEF=$(FAULT_DIR)/short.spef \
	  READBACK_SDC=flow/sdc/tile_func.sdc $(READBACK_MODELS) $(READBACK_TIMING))
	@$(call EXPECT_FAIL,model_other_corner,$(COMPARE_MODEL) --output $(FAULT_DIR)/model_other_corner.txt \
	  --corner SS $(HANDOFF_WORK)/ports/flat_SS.tsv $(HANDOFF_WORK)/ports/model_FF.tsv)
	@sed -E 's/^(# netlist )[0-9a-f]{64}/\1$(STALE_DIGEST)/' $(HANDOFF_DIR)/scan/gas_tile.chains > $(FAULT_DIR)/stale.chains
	@$(call SPOILED,$(HANDOFF_DIR)/scan/gas_tile.chains,$(FAULT_DIR)/stale.chains)
	@if python3 flow/handoff/manifest.py --folder $(HANDOFF_DIR) --sources $(FINAL_FILES) \
	  --rules $(HANDOFF_KIT)/rcx_patterns.rules --scan $(FAULT_DIR)/stale.chains \
	  --output $(FAULT_DIR)/MANIFEST.txt > $(FAULT_DIR)/scan_stale.log 2>&1; then \
	  echo "handoff-faults: scan_stale passed a bad input" >&2; exit 1; \
	else echo "handoff-faults: scan_stale failed as it must: $$(tail -n 1 $(FAULT_DIR)/scan_stale.log)"; fi
