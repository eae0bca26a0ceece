# ----------------------------------------------------------------------------
# tools.mk : commands for synthesis, layout, simulation and equivalence
# ----------------------------------------------------------------------------
TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
THREADS   ?= 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(SYNTH) LEVEL TOP FILELIST SDC OUTDIR [TILE_LIB]
# OUTDIR receives TOP.v, cells.txt, stages/, reference.v and equiv.yaml.
SYNTH_EFFORT   ?= medium
SYNTH_FLAVOURS ?= LVT RVT
SYNTH           = SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
                  SYNTH_FLAVOURS="$(SYNTH_FLAVOURS)" gatesyn $(TOOLS_DIR)/synth.tcl

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# $(PNR) -log LOG SCRIPT.tcl runs an OpenROAD script.
# PNR_EXE is the binary that the stock flow takes as OPENROAD_EXE.
# LAYOUT_TOOL_SETUP names the settings of this tool beyond OpenROAD's
# commands, which a layout script sources once the design is loaded.
PNR_EXE := $(shell command -v laypnr)
PNR      = env LAYOUT_TOOL_SETUP=$(TOOLS_DIR)/layout_setup.tcl $(PNR_EXE) -no_splash -exit -threads $(THREADS)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# $(SIM) FILES.. $(SIM_TOP) tb $(SIM_SEED) N runs in four states and exits
# with 1 on $error or a failed assertion.
SIM          = poppy sim --timescale 1ns/1ps
SIM_TOP      = --top
SIM_SEED     = --seed
SIM_NETLIST  = -nospecify
SIM_VCD      = -vcd

# $(SIM) .. $(call SIM_RANDOM_START,SEED,MODULE) starts MODULE from drawn values.
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)

# $(SIM_NETLIST_RUN) runs a netlist or RTL bench in four states with the
# kit's cell models and no timing checks; the project's checks call it.
SIM_NETLIST_RUN = $(TOOLS_DIR)/sim_netlist.sh

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(call EQUIV,FOLDER,JOB) proves a netlist against its reference, with JOB
# one folder below FOLDER. The checker refuses paths through links, so it
# runs in the real folder. Only exit 0 is a pass.
EQUIV = cd $(realpath $(1)) && eqcheck --config $(2)
