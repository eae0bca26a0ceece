# ----------------------------------------------------------------------------
# checks.mk : the project's own checks beside the sign-off command
# ----------------------------------------------------------------------------
ifndef PNR
include tools/tools.mk
endif

# SIM_NETLIST_RUN runs a bench on netlists in four states from X (tools/).
ifndef SIM_NETLIST_RUN
SIM_NETLIST_RUN = $(error SIM_NETLIST_RUN is not set, tools/tools.mk names the netlist simulation)
endif

CHECKS_DIR    := build/checks
CHECKS_PYTHON := python3

# ----------------------------------------------------------------------------
# Netlists and views
# ----------------------------------------------------------------------------
# The engine is judged on its signed-off database once it exists, else on
# the placed one: the ECO's where the release makes one, with the patched
# RTL and bench of its design description. Every tile instance is simulated
# as the routed tile.
ENGINE_SIGNED_DIR    ?= build/engine/final
ENGINE_SIGNED_DESIGN ?= design.json
CHECK_DESIGN         := $(if $(wildcard $(ENGINE_SIGNED_DESIGN)),$(ENGINE_SIGNED_DESIGN),design.json)
CHECK_TILE_NETLIST   := build/tile/final/gas_tile.v
CHECK_TILE_DEF       := build/tile/final/gas_tile.def
CHECK_TILE_SPEF      := build/tile/final/gas_tile.spef
CHECK_TILE_LEF       := build/tile/views/gas_tile.lef
CHECK_TILE_LIB_TT    := build/tile/views/gas_tile_TT.lib
CHECK_ENGINE_NETLIST ?= $(firstword $(wildcard $(ENGINE_SIGNED_DIR)/gas_engine.v) build/engine/place.v)
CHECK_ENGINE_DEF     ?= $(firstword $(wildcard $(ENGINE_SIGNED_DIR)/gas_engine.def) build/engine/place.def)
CHECK_ENGINE_SPEF    ?= $(wildcard $(ENGINE_SIGNED_DIR)/gas_engine.spef)
CHECK_MACRO_MODELS   := rtl/macros/fakeregfile_128x64.v rtl/macros/fakeram_256x64.v
CHECK_ENGINE_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["files"]))')
CHECK_BENCH          := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["bench"]["files"]))')
CHECK_CELLS          := $(CHECKS_DIR)/cells.v

# Control outputs that must be known once the resets have acted
CHECK_ENGINE_CONTROLS := edge_ready result_valid pready pslverr irq
CHECK_TILE_CONTROLS   := edge_ready result_valid xbar_out_valid upd_ready upd_written done \
                         sum0_ren sum0_wen sum1_ren sum1_wen rank_ce rank_we

# Data inputs driven unknown in those runs
CHECK_ENGINE_UNKNOWN  := edge_data pwdata paddr scan_in
CHECK_TILE_UNKNOWN    := cmd_op cfg_init_rank cfg_teleport cfg_damping edge_data upd_index upd_value \
                         rank_rdata sum0_rdata sum1_rdata scan_in

# Minimum reset lengths and clock periods of the interface specification
CHECK_CLOCKS  := clk=1.176 pclk=10
CHECK_RESETS  := rst_n=75.264 presetn=40

.PHONY: own-checks check-scan check-capture check-scan-faults check-xprop check-slvt check-power check-bist \
        check-flat-timing check-clocks check-engine-floorplan check-engine-floorplan-bad

own-checks: check-scan check-capture check-xprop check-slvt check-bist check-power check-flat-timing check-clocks

# ----------------------------------------------------------------------------
# Engine floorplan
# ----------------------------------------------------------------------------
# The placed and the final layout against the floorplan, pin, layer and grid
# targets. It needs no tool, so make signoff runs it before the sign-off
# command. The second target feeds the check broken copies of the same
# layout and passes only if it fails on each as expected.
CHECK_ENGINE_PLACED_DEF     := build/engine/place.def
CHECK_ENGINE_PLACED_NETLIST := build/engine/place.v
CHECK_ENGINE_FINAL_DEF      := $(ENGINE_SIGNED_DIR)/gas_engine.def
CHECK_ENGINE_FINAL_NETLIST  := $(ENGINE_SIGNED_DIR)/gas_engine.v
CHECK_KIT_LEF               := $(FLOW_HOME)/platforms/asap7/lef
CHECK_ENGINE_FLOORPLAN       = --placed $(CHECK_ENGINE_PLACED_DEF) --placed-netlist $(CHECK_ENGINE_PLACED_NETLIST) \
                               --final $(CHECK_ENGINE_FINAL_DEF) --final-netlist $(CHECK_ENGINE_FINAL_NETLIST) \
                               --lef $(CHECK_KIT_LEF)/asap7_tech_1x_201209.lef $(CHECK_TILE_LEF) \
                               $(CHECK_KIT_LEF)/fakeram_256x64.lef $(CHECK_KIT_LEF)/fakeregfile_128x64.lef \
                               --rtl rtl/top/gas_engine.sv --settings flow/engine/settings.tcl \
                               --limits signoff/engine.limits.toml --power signoff/engine_power.toml --plan doc/plan.rst

check-engine-floorplan:
	$(CHECKS_PYTHON) flow/common/check_engine_floorplan.py $(CHECK_ENGINE_FLOORPLAN)

check-engine-floorplan-bad:
	tests/unit/run_engine_floorplan_bad.sh $(CHECKS_DIR)/floorplan_bad $(CHECK_ENGINE_FLOORPLAN)

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
$(CHECK_CELLS): flow/checks/cell_models.py
	@mkdir -p $(CHECKS_DIR)
	$(CHECKS_PYTHON) flow/checks/cell_models.py --output $@

# ----------------------------------------------------------------------------
# Scan chain descriptions
# ----------------------------------------------------------------------------
# Traced from the final netlists, the engine's through every tile instance.
# A description names the netlists it was traced from by digest, and every
# scan check refuses other netlists.
SCAN_DIR           := $(CHECKS_DIR)/scan
SCAN_TILE_CHAINS   := $(SCAN_DIR)/gas_tile.chains
SCAN_ENGINE_CHAINS := $(SCAN_DIR)/gas_engine.chains
SCAN_LIBRARY       := $(CHECK_CELLS) $(CHECK_MACRO_MODELS)
SCAN_DESCRIBE      := $(CHECKS_PYTHON) flow/checks/scan_description.py

$(SCAN_TILE_CHAINS): $(CHECK_TILE_NETLIST) $(CHECK_CELLS) flow/checks/scan_description.py
	$(SCAN_DESCRIBE) --top gas_tile --netlists $(CHECK_TILE_NETLIST) --library $(SCAN_LIBRARY) --output $@

$(SCAN_ENGINE_CHAINS): $(CHECK_ENGINE_NETLIST) $(CHECK_TILE_NETLIST) $(CHECK_CELLS) flow/checks/scan_description.py
	$(SCAN_DESCRIBE) --top gas_engine --netlists $(CHECK_ENGINE_NETLIST) $(CHECK_TILE_NETLIST) \
	  --library $(SCAN_LIBRARY) --output $@

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
# At the engine the longest clk chain may exceed the mean clk chain by 5%.
SCAN_BALANCE_PCT := 5

check-scan: $(CHECK_CELLS) $(SCAN_TILE_CHAINS) $(SCAN_ENGINE_CHAINS)
	$(CHECKS_PYTHON) flow/checks/scan_shift.py --top gas_tile --netlist $(CHECK_TILE_NETLIST) \
	  --description $(SCAN_TILE_CHAINS) --clocks clk --models $(CHECK_CELLS) \
	  --simulator "$(SIM_NETLIST_RUN)" --work $(SCAN_DIR)/shift_tile
	$(CHECKS_PYTHON) flow/checks/scan_shift.py --top gas_engine --netlist $(CHECK_ENGINE_NETLIST) \
	  --blocks $(CHECK_TILE_NETLIST) --description $(SCAN_ENGINE_CHAINS) --clocks clk pclk \
	  --models $(CHECK_CELLS) $(CHECK_MACRO_MODELS) --balance clk --balance-limit-pct $(SCAN_BALANCE_PCT) \
	  --simulator "$(SIM_NETLIST_RUN)" --work $(SCAN_DIR)/shift_engine

# ----------------------------------------------------------------------------
# Capture through every chain
# ----------------------------------------------------------------------------
check-capture: $(CHECK_CELLS) $(SCAN_TILE_CHAINS) $(SCAN_ENGINE_CHAINS)
	$(CHECKS_PYTHON) flow/checks/scan_capture.py --top gas_tile --netlist $(CHECK_TILE_NETLIST) \
	  --description $(SCAN_TILE_CHAINS) --clocks clk --models $(CHECK_CELLS) \
	  --simulator "$(SIM_NETLIST_RUN)" --work $(SCAN_DIR)/capture_tile
	$(CHECKS_PYTHON) flow/checks/scan_capture.py --top gas_engine --netlist $(CHECK_ENGINE_NETLIST) \
	  --blocks $(CHECK_TILE_NETLIST) --description $(SCAN_ENGINE_CHAINS) --clocks clk pclk \
	  --models $(CHECK_CELLS) --memories $(CHECK_MACRO_MODELS) \
	  --simulator "$(SIM_NETLIST_RUN)" --work $(SCAN_DIR)/capture_engine

# The tracer, shift and capture checks on spoiled copies of the tile's
# netlist and description, and the tracer on an engine netlist with a chain
# of two clocks. Passes only if each check fails where it must.
check-scan-faults: $(CHECK_CELLS) $(CHECK_TILE_NETLIST) $(CHECK_ENGINE_NETLIST)
	tests/unit/run_scan_faults.sh --work $(SCAN_DIR)/faults --tile $(CHECK_TILE_NETLIST) \
	  --engine $(CHECK_ENGINE_NETLIST) --cells $(CHECK_CELLS) --macros "$(CHECK_MACRO_MODELS)" \
	  --simulator "$(SIM_NETLIST_RUN)"

# ----------------------------------------------------------------------------
# Unknown control outputs after reset
# ----------------------------------------------------------------------------
check-xprop: $(CHECK_CELLS) $(CHECK_TILE_NETLIST) $(CHECK_ENGINE_NETLIST)
	$(CHECKS_PYTHON) flow/checks/reset_x.py --top gas_engine --ports-from rtl/top/gas_engine.sv \
	  --files $(CHECK_CELLS) $(CHECK_MACRO_MODELS) $(CHECK_ENGINE_RTL) \
	  --clock $(CHECK_CLOCKS) --reset $(CHECK_RESETS) \
	  --outputs $(CHECK_ENGINE_CONTROLS) --unknown-inputs $(CHECK_ENGINE_UNKNOWN) \
	  --simulator "$(SIM_NETLIST_RUN)" --work $(CHECKS_DIR)/xprop_engine_rtl
	$(CHECKS_PYTHON) flow/checks/reset_x.py --top gas_tile --ports-from $(CHECK_TILE_NETLIST) \
	  --files $(CHECK_CELLS) $(CHECK_TILE_NETLIST) \
	  --clock $(filter clk=%,$(CHECK_CLOCKS)) --reset $(filter rst_n=%,$(CHECK_RESETS)) \
	  --outputs $(CHECK_TILE_CONTROLS) --unknown-inputs $(CHECK_TILE_UNKNOWN) \
	  --simulator "$(SIM_NETLIST_RUN)" --work $(CHECKS_DIR)/xprop_tile
	$(CHECKS_PYTHON) flow/checks/reset_x.py --top gas_engine --ports-from $(CHECK_ENGINE_NETLIST) \
	  --files $(CHECK_CELLS) $(CHECK_MACRO_MODELS) $(CHECK_TILE_NETLIST) $(CHECK_ENGINE_NETLIST) \
	  --clock $(CHECK_CLOCKS) --reset $(CHECK_RESETS) \
	  --outputs $(CHECK_ENGINE_CONTROLS) --unknown-inputs $(CHECK_ENGINE_UNKNOWN) \
	  --simulator "$(SIM_NETLIST_RUN)" --work $(CHECKS_DIR)/xprop_engine_netlist

# ----------------------------------------------------------------------------
# SLVT share at each level
# ----------------------------------------------------------------------------
check-slvt: $(CHECK_TILE_NETLIST) $(CHECK_ENGINE_NETLIST)
	$(CHECKS_PYTHON) flow/common/vt_share.py $(CHECK_TILE_NETLIST)
	$(CHECKS_PYTHON) flow/common/vt_share.py $(CHECK_ENGINE_NETLIST)

# ----------------------------------------------------------------------------
# Power ratios
# ----------------------------------------------------------------------------
# Two simulations or power sessions run side by side on one thread each. A
# simulation's build takes a second core of its own.
CHECKS_POWER_JOBS := 2
CHECKS_POWER_PNR   = $(let THREADS,1,$(PNR))

check-power: $(CHECK_CELLS) $(CHECK_TILE_NETLIST) $(CHECK_ENGINE_NETLIST) $(CHECK_TILE_LEF) $(CHECK_TILE_LIB_TT)
	$(CHECKS_PYTHON) flow/checks/power_ratios.py \
	  --sim-files $(CHECK_CELLS) $(CHECK_MACRO_MODELS) $(CHECK_TILE_NETLIST) $(CHECK_ENGINE_NETLIST) $(CHECK_BENCH) \
	  --engine-netlist $(CHECK_ENGINE_NETLIST) --engine-def $(CHECK_ENGINE_DEF) --engine-sdc flow/sdc/engine_func.sdc \
	  $(if $(CHECK_ENGINE_SPEF),--engine-spef $(CHECK_ENGINE_SPEF)) \
	  --tile-netlist $(CHECK_TILE_NETLIST) --tile-def $(CHECK_TILE_DEF) --tile-spef $(CHECK_TILE_SPEF) \
	  --tile-sdc flow/sdc/tile_func.sdc --tile-lef $(CHECK_TILE_LEF) --tile-lib $(CHECK_TILE_LIB_TT) \
	  --simulator "$(SIM_NETLIST_RUN)" --pnr "$(CHECKS_POWER_PNR)" --jobs $(CHECKS_POWER_JOBS) \
	  --work $(CHECKS_DIR)/power --output $(CHECKS_DIR)/power.txt

# ----------------------------------------------------------------------------
# Memory BIST on the netlist
# ----------------------------------------------------------------------------
check-bist: $(CHECK_CELLS) $(CHECK_TILE_NETLIST) $(CHECK_ENGINE_NETLIST)
	$(CHECKS_PYTHON) flow/checks/bist_netlist.py \
	  --files $(CHECK_CELLS) $(CHECK_MACRO_MODELS) $(CHECK_TILE_NETLIST) $(CHECK_ENGINE_NETLIST) $(CHECK_BENCH) \
	  --simulator "$(SIM_NETLIST_RUN)" --work $(CHECKS_DIR)/bist

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------
# Each mode and corner is a session of its own, with every tile instance
# linked to the routed tile's netlist and parasitics. Only the final engine
# netlist and SPEF can pass. For a trial before the engine is routed, name
# another engine netlist (and optionally its SPEF) in FLAT_SCRATCH_NETLIST
# and FLAT_SCRATCH_SPEF in the environment. Such a run always fails.
FLAT_DIR               := $(CHECKS_DIR)/flat_timing
FLAT_RUNS              := func_SS func_FF shift_SS shift_FF
FLAT_ENGINE_NETLIST    := $(ENGINE_SIGNED_DIR)/gas_engine.v
FLAT_ENGINE_SPEF       := $(ENGINE_SIGNED_DIR)/gas_engine.spef
FLAT_MIN_ANNOTATED_PCT := 99.5

# $(call FLAT_SESSION,MODE,CORNER,REPORT,LOG) times one mode at one corner.
FLAT_SESSION = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=flow/sdc/engine_$(1).sdc FLAT_REPORT=$(3) \
               FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) FLAT_ENGINE_SPEF=$(FLAT_ENGINE_SPEF) \
               FLAT_TILE_NETLIST=$(CHECK_TILE_NETLIST) FLAT_TILE_SPEF=$(CHECK_TILE_SPEF) \
               FLAT_MIN_ANNOTATED_PCT=$(FLAT_MIN_ANNOTATED_PCT) \
               $(PNR) -log $(4) flow/checks/flat_timing.tcl > /dev/null

# Every run goes to its end, and the target fails if one did. A session
# that ends without its report has failed too.
check-flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/summary.txt
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  rm -f $(FLAT_DIR)/$$run.txt; \
	  $(call FLAT_SESSION,$$mode,$$corner,$(FLAT_DIR)/$$run.txt,$(FLAT_DIR)/$$run.log) || failed=1; \
	  if [ -s $(FLAT_DIR)/$$run.txt ]; then \
	    head -n 1 $(FLAT_DIR)/$$run.txt >> $(FLAT_DIR)/summary.txt; \
	    head -n 1 $(FLAT_DIR)/$$run.txt | grep -q ': PASS ' || failed=1; \
	  else \
	    echo "flat_timing $$mode $$corner: FAIL, no report ($(FLAT_DIR)/$$run.log)" >> $(FLAT_DIR)/summary.txt; \
	    failed=1; \
	  fi; \
	done; \
	cat $(FLAT_DIR)/summary.txt; \
	exit $$failed

# ----------------------------------------------------------------------------
# Hold buffers by launch and capture
# ----------------------------------------------------------------------------
# A report, not a check of own-checks: every hold buffer of the top is
# traced in one flat session at SS and FF and classed by its launch and
# capture, with the clock arrival at both ends. HOLD_BUILD names another
# build folder (a release run, say), HOLD_SDC its constraints and HOLD_DIR
# the report's folder.
# HOLD_FAULT_DISCONNECT=NAME cuts that buffer's input, where it must fail.
HOLD_BUILD  ?= build
HOLD_SDC    ?= flow/sdc/engine_func.sdc
HOLD_DIR    ?= $(CHECKS_DIR)/hold_groups
HOLD_REPORT := $(HOLD_DIR)/hold_groups.txt
HOLD_ENGINE_DIR ?= $(HOLD_BUILD)/$(patsubst build/%,%,$(ENGINE_SIGNED_DIR))

.PHONY: report-hold-groups

report-hold-groups:
	@mkdir -p $(HOLD_DIR)
	HOLD_SDC=$(HOLD_SDC) HOLD_REPORT=$(HOLD_REPORT) \
	  HOLD_ENGINE_NETLIST=$(HOLD_ENGINE_DIR)/gas_engine.v HOLD_ENGINE_SPEF=$(HOLD_ENGINE_DIR)/gas_engine.spef \
	  HOLD_TILE_NETLIST=$(HOLD_BUILD)/tile/final/gas_tile.v HOLD_TILE_SPEF=$(HOLD_BUILD)/tile/final/gas_tile.spef \
	  HOLD_TILE_LIB_SS=$(HOLD_BUILD)/tile/views/gas_tile_SS.lib HOLD_TILE_LIB_FF=$(HOLD_BUILD)/tile/views/gas_tile_FF.lib \
	  $(PNR) -log $(HOLD_DIR)/hold_groups.log flow/checks/hold_groups.tcl > /dev/null || \
	  { grep '^hold_groups:' $(HOLD_DIR)/hold_groups.log; exit 1; }
	@test -s $(HOLD_REPORT) || { echo "hold_groups: FAIL, no report ($(HOLD_DIR)/hold_groups.log)"; exit 1; }
	@cat $(HOLD_REPORT)

# ----------------------------------------------------------------------------
# Worst setup paths beside the spares
# ----------------------------------------------------------------------------
# A report for the spare cells record, not a check: the ten worst setup
# paths of each level at SS on the flow's own extraction, each with the
# spare group nearest to any of its cells.
SPARE_PATHS_DIR := $(CHECKS_DIR)/spare_paths

.PHONY: report-spare-paths

report-spare-paths:
	@mkdir -p $(SPARE_PATHS_DIR)
	SPARE_LEVEL=tile SPARE_DB=build/tile/final/gas_tile.odb SPARE_SPEF=$(CHECK_TILE_SPEF) \
	  SPARE_SDC=flow/sdc/tile_func.sdc SPARE_GROUPS=build/tile/spares.txt SPARE_REPORT=$(SPARE_PATHS_DIR)/tile.txt \
	  $(PNR) -log $(SPARE_PATHS_DIR)/tile.log flow/checks/spare_paths.tcl > /dev/null
	SPARE_LEVEL=engine SPARE_DB=$(ENGINE_SIGNED_DIR)/gas_engine.odb SPARE_SPEF=$(ENGINE_SIGNED_DIR)/gas_engine.spef \
	  SPARE_SDC=flow/sdc/engine_func.sdc SPARE_GROUPS=build/engine/spares.txt SPARE_REPORT=$(SPARE_PATHS_DIR)/engine.txt \
	  TILE_LIB=$(CHECK_TILE_LIB_SS) $(PNR) -log $(SPARE_PATHS_DIR)/engine.log flow/checks/spare_paths.tcl > /dev/null
	@cat $(SPARE_PATHS_DIR)/tile.txt $(SPARE_PATHS_DIR)/engine.txt

# ----------------------------------------------------------------------------
# Utilization, clock skew and insertion delay
# ----------------------------------------------------------------------------
# The tile from its own final layout, the engine with the tile's SS timing
# model as its stages load it, and the latency at the tiles' own registers
# from a flat session at SS. The flat session's slack does not count here.
# CLOCK_SCRATCH_DB and CLOCK_SCRATCH_SPEF in the environment name another
# engine database for a trial, which always fails.
CLOCKS_DIR         := $(CHECKS_DIR)/clocks
CLOCKS_REPORT      := $(CHECKS_DIR)/clocks.txt
CHECK_TILE_ODB     := build/tile/final/gas_tile.odb
CHECK_TILE_LIB_SS  := build/tile/views/gas_tile_SS.lib
CLOCK_ENGINE_ODB   := $(ENGINE_SIGNED_DIR)/gas_engine.odb

check-clocks:
	@mkdir -p $(CLOCKS_DIR)
	@rm -f $(CLOCKS_DIR)/tile.txt $(CLOCKS_DIR)/engine.txt $(CLOCKS_DIR)/flat_latency.txt $(CLOCKS_REPORT)
	@failed=0; \
	CLOCK_LEVEL=tile CLOCK_DB=$(CHECK_TILE_ODB) CLOCK_SPEF=$(CHECK_TILE_SPEF) CLOCK_SDC=flow/sdc/tile_func.sdc \
	  CLOCK_REPORT=$(CLOCKS_DIR)/tile.txt \
	  $(PNR) -log $(CLOCKS_DIR)/tile.log flow/checks/clock_report.tcl > /dev/null || failed=1; \
	CLOCK_LEVEL=engine CLOCK_DB=$(CLOCK_ENGINE_ODB) CLOCK_SPEF=$(FLAT_ENGINE_SPEF) CLOCK_SDC=flow/sdc/engine_func.sdc \
	  CLOCK_REPORT=$(CLOCKS_DIR)/engine.txt TILE_LIB=$(CHECK_TILE_LIB_SS) \
	  $(PNR) -log $(CLOCKS_DIR)/engine.log flow/checks/clock_report.tcl > /dev/null || failed=1; \
	FLAT_LATENCY=$(CLOCKS_DIR)/flat_latency.txt \
	  $(call FLAT_SESSION,func,SS,$(CLOCKS_DIR)/flat_func_SS.txt,$(CLOCKS_DIR)/flat_func_SS.log) || true; \
	for part in tile engine; do \
	  if [ -s $(CLOCKS_DIR)/$$part.txt ]; then cat $(CLOCKS_DIR)/$$part.txt >> $(CLOCKS_REPORT); \
	  else echo "clocks $$part: FAIL, no figures ($(CLOCKS_DIR)/$$part.log)" >> $(CLOCKS_REPORT); failed=1; fi; \
	  echo >> $(CLOCKS_REPORT); \
	done; \
	if [ -s $(CLOCKS_DIR)/flat_latency.txt ]; then \
	  echo "clocks flat: engine with every tile's own netlist, func at SS" >> $(CLOCKS_REPORT); \
	  cat $(CLOCKS_DIR)/flat_latency.txt >> $(CLOCKS_REPORT); \
	  if grep -q '^inputs: .*scratch' $(CLOCKS_DIR)/flat_latency.txt; then failed=1; fi; \
	else \
	  echo "clocks flat: FAIL, no latency figures ($(CLOCKS_DIR)/flat_func_SS.log)" >> $(CLOCKS_REPORT); failed=1; \
	fi; \
	grep '^clocks ' $(CLOCKS_REPORT); \
	exit $$failed
