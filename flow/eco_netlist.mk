# ----------------------------------------------------------------------------
# eco_netlist.mk : synthesis of the changed RTL and its spare-cell patch
# ----------------------------------------------------------------------------
ifndef SYNTH
include tools/tools.mk
endif

ECO_DIR       ?= build/eco
ECO_DESIGN    ?= $(ECO_DIR)/src/design.json
ECO_STAMP      = python3 flow/common/stamp.py
ECO_RTL        = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                   $(ECO_DESIGN) 2>/dev/null)

# The patch is judged against the engine's own synthesis, so every setting
# below is the engine's: script, SDC, tile view and thread count.
ECO_THREADS   := 4
ECO_SYNTH_SDC := flow/sdc/engine_func.sdc
ECO_TILE_VIEW ?= $(if $(wildcard build/tile/views/gas_tile.lef),build/tile/views,build/engine/standin)

.PHONY: eco-synth eco-patch eco-patch-fault eco-force
eco-force:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The design description comes from the eco-source target, whose rule the
# top Makefile holds when it includes both fragments.
$(ECO_DIR)/synth.stamp: eco-force $(ECO_DESIGN)
	@$(ECO_STAMP) $@ $(ECO_DESIGN) $(ECO_RTL) $(ECO_SYNTH_SDC) tools/synth.tcl tools/tools.mk \
	  $(ECO_TILE_VIEW)/gas_tile.lef $(ECO_TILE_VIEW)/gas_tile_SS.lib --text threads=$(ECO_THREADS)

$(ECO_DIR)/synth/gas_engine.v: $(ECO_DIR)/synth.stamp
	@mkdir -p $(ECO_DIR)/synth $(ECO_DIR)/logs
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN) \
	  > $(ECO_DIR)/synth.f
	SYNTH_SDC_DIR=/opt/signoff SYNTH_TILE_LEF=$(ECO_TILE_VIEW)/gas_tile.lef \
	  $(SYNTH) engine gas_engine $(ECO_DIR)/synth.f $(ECO_SYNTH_SDC) $(ECO_DIR)/synth $(ECO_TILE_VIEW)/gas_tile_SS.lib \
	  > $(ECO_DIR)/logs/synth.log 2>&1

eco-synth: $(ECO_DIR)/synth/gas_engine.v

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# The old netlist and DEF are release 1.3's routed engine, spares included.
# Address decodes compare ten address bits against the mapped words, so the
# patch's simulation draws paddr mostly among them.
ECO_OLD_NETLIST   ?= build/engine/final/gas_engine.v
ECO_OLD_DEF       ?= build/engine/final/gas_engine.def
ECO_KIT_LIB       := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY       := $(foreach vt,LVT RVT SLVT,$(ECO_KIT_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*) \
                     $(ECO_KIT_LIB)/fakeregfile_128x64.lib $(ECO_KIT_LIB)/fakeram_256x64.lib \
                     $(ECO_TILE_VIEW)/gas_tile_SS.lib
ECO_BIAS          ?= paddr[11:2]=0:10@0.85
ECO_NETLIST_CODE  := flow/eco/eco_patch.py flow/eco/eco_design.py flow/eco/eco_netlist.py flow/eco/eco_resub.py \
                     flow/eco/spare_kinds.genlib
ECO_NETLIST_PATCH  = python3 flow/eco/eco_patch.py --old $(ECO_OLD_NETLIST) --def $(ECO_OLD_DEF) \
                     --new $(ECO_DIR)/synth/gas_engine.v $(foreach lib,$(ECO_LIBERTY),--liberty '$(lib)') \
                     --hold scan_en=0 --ignore-output scan_out --bias '$(ECO_BIAS)' \
                     --genlib flow/eco/spare_kinds.genlib

$(ECO_DIR)/patch.stamp: eco-force $(ECO_DIR)/synth/gas_engine.v
	@$(ECO_STAMP) $@ $(ECO_OLD_NETLIST) $(ECO_OLD_DEF) $(ECO_DIR)/synth/gas_engine.v $(ECO_NETLIST_CODE) \
	  $(ECO_TILE_VIEW)/gas_tile_SS.lib tools/equiv_eco.sh --text "bias=$(ECO_BIAS)"

# patch.json is written only once the patched netlist is proved equal to
# the new synthesized one, so the layout never starts from an unproved patch.
$(ECO_DIR)/patch/patch.json: $(ECO_DIR)/patch.stamp
	@mkdir -p $(ECO_DIR)/patch $(ECO_DIR)/logs
	rm -f $@
	$(ECO_NETLIST_PATCH) --out $(ECO_DIR)/patch > $(ECO_DIR)/logs/patch.log 2>&1 \
	  || { tail -5 $(ECO_DIR)/logs/patch.log; exit 1; }
	@grep -A20 "changed points" $(ECO_DIR)/patch/summary.txt | grep -v "^reused nets"
	tools/equiv_eco.sh $(ECO_DIR)/synth $(ECO_DIR)/patch/gas_engine_patched.v $(ECO_DIR)/patch/equiv $(ECO_THREADS)
	cp $(ECO_DIR)/patch/candidate.json $@

eco-patch: $(ECO_DIR)/patch/patch.json

# One connection swapped on purpose: the proof must find the difference.
eco-patch-fault: $(ECO_DIR)/synth/gas_engine.v
	@mkdir -p $(ECO_DIR)/patch_fault $(ECO_DIR)/logs
	$(ECO_NETLIST_PATCH) --fault swap --out $(ECO_DIR)/patch_fault > $(ECO_DIR)/logs/patch_fault.log 2>&1 \
	  || { tail -5 $(ECO_DIR)/logs/patch_fault.log; exit 1; }
	@grep "^eco_patch: fault" $(ECO_DIR)/logs/patch_fault.log
	status=0; tools/equiv_eco.sh $(ECO_DIR)/synth $(ECO_DIR)/patch_fault/gas_engine_patched.v \
	  $(ECO_DIR)/patch_fault/equiv $(ECO_THREADS) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "eco-patch-fault: the proof ended with $$status, not 1 (a difference)"; exit 1; fi; \
	echo "eco-patch-fault: the spoiled patch fails its proof, as it must"

$(ECO_DIR)/synth/gas_engine.v $(ECO_DIR)/patch/patch.json eco-patch-fault: THREADS := $(ECO_THREADS)
