# The team's tools: gatesyn synthesizes, laypnr runs the stock flow's layout steps.
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)
LAYOUT_EXE := $(shell command -v laypnr)

# synthesis: $(1) is a file of sources, $(2) the constraints, $(3) the folder of cell lists,
# $(4) the output folder; the top, libraries and LEF files come from the variables named below
synthesis_run = SYNTH_TOP=$(DESIGN_TOP) SYNTH_SOURCES=$(1) SYNTH_SDC=$(2) SYNTH_CELLS=$(3) SYNTH_OUT=$(4) \
  SYNTH_LIBS="$(KIT_SLOW_LIBS)" SYNTH_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEFS)" \
  SYNTH_THREADS=$(THREADS) gatesyn --run-record $(4)/run.json $(TOOLS_DIR)/synth.tcl > $(4)/synth.log 2>&1

# the stock flow's steps run in laypnr, which takes OpenROAD's commands; its tree builder makes no copies of
# the design's clock gates, so that each gate drives a tree of its own that the gate stops too
LAYOUT_CTS_OPTIONS = -no_gate_clones
LAYOUT_TOOL_SETTINGS = OPENROAD_EXE=$(LAYOUT_EXE) LAYOUT_CTS_OPTIONS="$(LAYOUT_CTS_OPTIONS)"

# a layout script outside the stock flow: $(1) is the script
layout_run = $(LAYOUT_EXE) -threads $(THREADS) -exit $(1)

# the layout tool's crowding-aware global-route estimates, compared by make rc-crowding
RC_CROWDING_HOOK = $(TOOLS_DIR)/rc_crowding.tcl

# equivalence of the placed netlist with the RTL
include $(TOOLS_DIR)/eqcheck.mk
