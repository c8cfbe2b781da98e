# Synthesis and layout of rp3mux up to placement. Include after tools/tools.mk.
# Each stage restarts only when the content of its inputs or settings changed.

LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LAYOUT_DIR)/..)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
DESIGN_JSON ?= $(PROJECT_DIR)/design.json
THREADS ?= 8
PYTHON ?= python3

include $(LAYOUT_DIR)/kit.mk

# design sources, from the design's description; relative paths count from its folder
DESIGN_ROOT = $(abspath $(dir $(DESIGN_JSON)))
project_path = $(foreach file,$(1),$(if $(filter /%,$(file)),$(file),$(DESIGN_ROOT)/$(file)))
design_field = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; print(value if isinstance(value, str) else " ".join(value))' $(DESIGN_JSON) $(1) 2>/dev/null)
DESIGN_TOP = $(or $(call design_field,top),rp3mux)
DESIGN_FILES = $(call project_path,$(call design_field,files))
DESIGN_INCLUDES = $(call project_path,$(call design_field,inc))

FLOW_SDC = $(PROJECT_DIR)/constraints/rp3mux_flow.sdc
SDC_FILES = $(FLOW_SDC) $(PROJECT_DIR)/constraints/rp3mux_common.sdc /opt/signoff/sdc.tcl

STAMPS = $(FLOW_BUILD)/stamps
CELL_LISTS = $(FLOW_BUILD)/cells
SYNTH_DIR = $(FLOW_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v
LAYOUT_RESULTS = $(FLOW_BUILD)/orfs/results/ihp-sg13g2/rp3mux/base
FLOORPLAN_DB = $(LAYOUT_RESULTS)/2_floorplan.odb
PLACE_DB = $(LAYOUT_RESULTS)/3_place.odb
PLACED_DEF = $(FLOW_BUILD)/rp3mux_placed.def

LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(LAYOUT_DIR)/config.mk \
  FLOW_BUILD=$(FLOW_BUILD) WORK_HOME=$(FLOW_BUILD)/orfs NUM_CORES=$(THREADS) $(LAYOUT_TOOL_SETTINGS)

.PHONY: synth floorplan place layout-check layout-check-case flow-clean FORCE
synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACED_DEF)

# $(call content_stamp,SETTINGS) writes the target from the contents of its prerequisites and a text of
# settings, and leaves its date alone unless these changed
define content_stamp
	@mkdir -p $(@D)
	@( echo '$(strip $(1))'; sha256sum $(sort $(filter-out FORCE,$^)) ) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

# cell lists
$(STAMPS)/cells.sha: $(LAYOUT_DIR)/cell_lists.py $(KIT_PLATFORM)/config.mk $(KIT_CELL_LIB)_slow_1p08V_125C.lib FORCE
	$(call content_stamp,cells)
$(CELL_LISTS)/excluded.txt: $(STAMPS)/cells.sha
	$(PYTHON) $(LAYOUT_DIR)/cell_lists.py $(KIT_PLATFORM)/config.mk $(KIT_CELL_LIB)_slow_1p08V_125C.lib $(CELL_LISTS)
CELL_LIST_FILES = $(CELL_LISTS)/excluded.txt

# synthesis
$(STAMPS)/synth.sha: $(DESIGN_FILES) $(wildcard $(DESIGN_JSON)) $(SDC_FILES) $(TOOLS_DIR)/synth.tcl $(KIT_SLOW_LIBS) \
    $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEFS) $(CELL_LIST_FILES) FORCE
	$(call content_stamp,$(DESIGN_TOP) $(DESIGN_INCLUDES) $(SYNTHESIS_VERSION))
$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@test -n "$(DESIGN_FILES)" || { echo "no design sources: $(DESIGN_JSON) is missing or lists no files"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' $(DESIGN_FILES) $(addprefix +incdir+,$(DESIGN_INCLUDES)) > $(SYNTH_DIR)/sources.f
	@echo "synthesis of $(DESIGN_TOP): log in $(SYNTH_DIR)/synth.log"
	@start=$$(date +%s); $(call synthesis_run,$(SYNTH_DIR)/sources.f,$(FLOW_SDC),$(CELL_LISTS),$(SYNTH_DIR)) \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; echo "synthesis took $$(( $$(date +%s) - start )) s"
	@awk '$$3 ~ /^sg13g2_buf_/ { buffers += $$1 } $$3 ~ /^sg13g2_/ { cells += $$1; area += $$2 } $$3 ~ /^RM_/ { macros += $$1; macro_area += $$2 } \
	  END { printf "cells %d, without buffers %d; standard cell area %.0f um2; %d macros, %.0f um2\n", \
	  cells, cells - buffers, area, macros, macro_area }' $(SYNTH_DIR)/cell_usage.txt | tee $(SYNTH_DIR)/summary.txt

# floorplan: outline, pins, scan swap, macros, keep-outs and power grid
FLOORPLAN_INPUTS = $(addprefix $(LAYOUT_DIR)/,config.mk kit.mk floorplan.mk outline.tcl floorplan_post.tcl pins.tcl \
  scan_swap.tcl tracks.tcl fastroute.tcl macros.tcl keepouts.tcl pdn.tcl) $(TOOLS_DIR)/tools.mk
$(STAMPS)/floorplan.sha: $(SYNTH_NETLIST) $(SDC_FILES) $(FLOORPLAN_INPUTS) $(KIT_SRAM_LEFS) $(KIT_FAST_LIBS) FORCE
	$(call content_stamp,$(LAYOUT_VERSION))
$(FLOORPLAN_DB): $(STAMPS)/floorplan.sha
	@mkdir -p $(LAYOUT_RESULTS)
	rm -f $(LAYOUT_RESULTS)/[123]_*
	cp $(SYNTH_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	echo "source $(FLOW_SDC)" > $(LAYOUT_RESULTS)/1_2_yosys.sdc
	@start=$$(date +%s); $(LAYOUT_MAKE) do-1_synth do-floorplan && echo "floorplan took $$(( $$(date +%s) - start )) s"
	@! grep -E "not found|does nothing" $(FLOW_BUILD)/orfs/logs/ihp-sg13g2/rp3mux/base/1_synth.log \
	  || { echo "a constraint matches nothing"; rm -f $@; exit 1; }

$(LAYOUT_RESULTS)/2_floorplan.sdc: $(FLOORPLAN_DB)
	@test -f $@

# placement: global placement, scan stitch, repair, detailed placement
PLACE_INPUTS = $(addprefix $(LAYOUT_DIR)/,config.mk kit.mk place.mk global_place_post.tcl scan_stitch.tcl port_buffers.tcl \
  place_reports.tcl) $(TOOLS_DIR)/tools.mk
$(STAMPS)/place.sha: $(FLOORPLAN_DB) $(LAYOUT_RESULTS)/2_floorplan.sdc $(PLACE_INPUTS) FORCE
	$(call content_stamp,$(LAYOUT_VERSION))
$(PLACED_DEF): $(STAMPS)/place.sha
	rm -f $(LAYOUT_RESULTS)/3_* $(PLACED_DEF)
	@start=$$(date +%s); $(LAYOUT_MAKE) do-place && echo "placement took $$(( $$(date +%s) - start )) s"
	@grep -A3 "worst slack\|^tns" $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/rp3mux/base/place_figures.txt || true

# floorplan and scan targets held against the placed design
layout-check: $(PLACED_DEF)
	$(PYTHON) $(LAYOUT_DIR)/check_layout.py --def $(PLACED_DEF) --config $(LAYOUT_DIR)/config.mk \
	  --lef $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEFS)

flow-clean:
	rm -rf $(FLOW_BUILD)

# the layout check must fail on a placed design with one buffer macro mirrored
layout-check-case: $(PLACED_DEF)
	$(PYTHON) $(PROJECT_DIR)/tests/cases/flipped_macro.py $(PLACED_DEF) $(FLOW_BUILD)/flipped_macro.def
	@if $(PYTHON) $(LAYOUT_DIR)/check_layout.py --def $(FLOW_BUILD)/flipped_macro.def --config $(LAYOUT_DIR)/config.mk \
	  --lef $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEFS) | grep "FAIL macro orientation"; then \
	  echo "layout check fails on the mirrored macro, as it must"; else echo "layout check passed a mirrored macro"; exit 1; fi
