# Synthesis and layout of a block up to placement. Include after tools/tools.mk.
# Each stage restarts only when the content of its inputs or settings changed.

LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LAYOUT_DIR)/..)
THREADS ?= 8
PYTHON ?= python3

# the block: rp3mux or rp3mux_deep, each with its settings in flow/blocks/
BLOCK ?= rp3mux
BLOCK_SETTINGS = $(LAYOUT_DIR)/blocks/$(BLOCK).mk
ifeq ($(wildcard $(BLOCK_SETTINGS)),)
$(error no settings for the block $(BLOCK) in $(LAYOUT_DIR)/blocks)
endif
include $(BLOCK_SETTINGS)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow$(BLOCK_SUFFIX)
DESIGN_JSON ?= $(PROJECT_DIR)/$(BLOCK_DESIGN)

include $(LAYOUT_DIR)/kit.mk

# design sources, from the design's description; relative paths count from the project's root
project_path = $(foreach file,$(1),$(if $(filter /%,$(file)),$(file),$(PROJECT_DIR)/$(file)))
design_field = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; print(value if isinstance(value, str) else " ".join(value))' $(DESIGN_JSON) $(1) 2>/dev/null)
DESIGN_TOP := $(or $(call design_field,top),$(BLOCK))
DESIGN_FILES := $(call project_path,$(call design_field,files))
DESIGN_INCLUDES := $(call project_path,$(call design_field,inc))

# defines of the RTL, as NAME or NAME=VALUE, and the lines that give them in a file of sources
DESIGN_DEFINES := $(shell $(PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1])).get("defines") or []; \
  value = [value] if isinstance(value, str) else value; \
  print(" ".join(f"{k}={v}" for k, v in value.items()) if isinstance(value, dict) else " ".join(value))' $(DESIGN_JSON) 2>/dev/null)
DEFINE_LINES = $(addprefix +define+,$(DESIGN_DEFINES))

FLOW_SDC = $(PROJECT_DIR)/constraints/rp3mux_flow.sdc
SDC_FILES = $(FLOW_SDC) $(PROJECT_DIR)/constraints/rp3mux_common.sdc /opt/signoff/sdc.tcl

STAMPS = $(FLOW_BUILD)/stamps
CELL_LISTS = $(FLOW_BUILD)/cells
SYNTH_DIR = $(FLOW_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v
LAYOUT_RESULTS = $(FLOW_BUILD)/orfs/results/ihp-sg13g2/$(DESIGN_TOP)/base
FLOORPLAN_DB = $(LAYOUT_RESULTS)/2_floorplan.odb
PLACE_DB = $(LAYOUT_RESULTS)/3_place.odb
PLACED_DEF = $(FLOW_BUILD)/$(DESIGN_TOP)_placed.def
LAYOUT_REPORTS = $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/$(DESIGN_TOP)/base
LAYOUT_LOGS = $(FLOW_BUILD)/orfs/logs/ihp-sg13g2/$(DESIGN_TOP)/base
CTS_DB = $(LAYOUT_RESULTS)/4_cts.odb
CTS_DEF = $(FLOW_BUILD)/$(DESIGN_TOP)_cts.def
FINAL_GDS = $(LAYOUT_RESULTS)/6_final.gds
FINAL_DEF = $(LAYOUT_RESULTS)/6_final.def
FINAL_NETLIST = $(LAYOUT_RESULTS)/6_final.v

# the estimate from global route on: the fitted layer values, then the forecast from the kit's extraction rules
# with every capacitance scaled as sign-off scales its slow corner
ESTIMATE = $(PROJECT_DIR)/tools/estimate.tcl
ESTIMATE_RULES = $(FLOW_BUILD)/estimate/slow.rules
RC_SLOW_SCALE = 1.12
ESTIMATE_INPUTS = $(ESTIMATE) $(LAYOUT_DIR)/layer_rc.tcl $(ESTIMATE_RULES)
$(ESTIMATE_RULES): $(KIT_PLATFORM)/rcx_patterns.rules $(LAYOUT_DIR)/rc_rules_scale.py
	@mkdir -p $(@D)
	$(PYTHON) $(LAYOUT_DIR)/rc_rules_scale.py $< $(RC_SLOW_SCALE) $@

LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(LAYOUT_DIR)/config.mk \
  BLOCK=$(BLOCK) DESIGN_TOP=$(DESIGN_TOP) FLOW_BUILD=$(FLOW_BUILD) WORK_HOME=$(FLOW_BUILD)/orfs NUM_CORES=$(THREADS) \
  ESTIMATE_RULES=$(ESTIMATE_RULES) $(LAYOUT_TOOL_SETTINGS)

.PHONY: synth floorplan place cts route layout-check layout-check-case layout-check-placed layout-check-placed-case \
  cell-check cell-check-case flow-clean FORCE
synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACED_DEF)
cts: $(CTS_DEF)
route: $(FINAL_GDS)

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
	$(call content_stamp,$(DESIGN_TOP) $(DESIGN_INCLUDES) $(DESIGN_DEFINES) $(SYNTHESIS_VERSION))
$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@test -n "$(DESIGN_FILES)" || { echo "no design sources: $(DESIGN_JSON) is missing or lists no files"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' $(DEFINE_LINES) $(DESIGN_FILES) $(addprefix +incdir+,$(DESIGN_INCLUDES)) > $(SYNTH_DIR)/sources.f
	@echo "synthesis of $(DESIGN_TOP): log in $(SYNTH_DIR)/synth.log"
	@start=$$(date +%s); $(call synthesis_run,$(SYNTH_DIR)/sources.f,$(FLOW_SDC),$(CELL_LISTS),$(SYNTH_DIR)) \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; echo "synthesis took $$(( $$(date +%s) - start )) s"
	@awk '$$3 ~ /^sg13g2_buf_/ { buffers += $$1 } $$3 ~ /^sg13g2_/ { cells += $$1; area += $$2 } $$3 ~ /^RM_/ { macros += $$1; macro_area += $$2 } \
	  END { printf "cells %d, without buffers %d; standard cell area %.0f um2; %d macros, %.0f um2\n", \
	  cells, cells - buffers, area, macros, macro_area }' $(SYNTH_DIR)/cell_usage.txt | tee $(SYNTH_DIR)/summary.txt

# floorplan: outline, pins, scan swap, macros, keep-outs and power grid
FLOORPLAN_INPUTS = $(addprefix $(LAYOUT_DIR)/,config.mk blocks/$(BLOCK).mk kit.mk floorplan.mk outline.tcl \
  floorplan_post.tcl pins.tcl scan_swap.tcl tracks.tcl fastroute.tcl macros.tcl keepouts.tcl pdn.tcl pdn_post.tcl) \
  $(TOOLS_DIR)/tools.mk
$(STAMPS)/floorplan.sha: $(SYNTH_NETLIST) $(SDC_FILES) $(FLOORPLAN_INPUTS) $(KIT_SRAM_LEFS) $(KIT_FAST_LIBS) FORCE
	$(call content_stamp,$(LAYOUT_VERSION))
$(FLOORPLAN_DB): $(STAMPS)/floorplan.sha
	@mkdir -p $(LAYOUT_RESULTS)
	rm -f $(LAYOUT_RESULTS)/[12]_*
	cp $(SYNTH_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	echo "source $(FLOW_SDC)" > $(LAYOUT_RESULTS)/1_2_yosys.sdc
	@start=$$(date +%s); $(LAYOUT_MAKE) do-1_synth do-floorplan && echo "floorplan took $$(( $$(date +%s) - start )) s"
	@! grep -E "not found|does nothing" $(LAYOUT_LOGS)/1_synth.log \
	  || { echo "a constraint matches nothing"; rm -f $@; exit 1; }

$(LAYOUT_RESULTS)/2_floorplan.sdc: $(FLOORPLAN_DB)
	@test -f $@

# placement: global placement, scan stitch, repair, detailed placement
PLACE_INPUTS = $(addprefix $(LAYOUT_DIR)/,config.mk blocks/$(BLOCK).mk kit.mk place.mk global_place_post.tcl \
  scan_stitch.tcl port_buffers.tcl place_reports.tcl place_clock.tcl place_repair.tcl resize_pre.tcl reset_tree.tcl \
  layer_rc.tcl) $(TOOLS_DIR)/tools.mk
$(STAMPS)/place.sha: $(FLOORPLAN_DB) $(LAYOUT_RESULTS)/2_floorplan.sdc $(PLACE_INPUTS) FORCE
	$(call content_stamp,$(LAYOUT_VERSION))
$(PLACED_DEF): $(STAMPS)/place.sha
	rm -f $(LAYOUT_RESULTS)/3_* $(PLACED_DEF)
	@start=$$(date +%s); $(LAYOUT_MAKE) do-place && echo "placement took $$(( $$(date +%s) - start )) s"
	@grep -A3 "worst slack\|^tns" $(LAYOUT_REPORTS)/place_figures.txt || true

$(PLACE_DB) $(LAYOUT_RESULTS)/3_place.sdc: $(PLACED_DEF)
	@test -f $@

# $(call layout_pictures,DEF,STEM) draws the layout and its estimated congestion as STEM.png and
# STEM_congestion.png
PICTURE_WIDTH ?= 800
layout_pictures = PICTURE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEFS)" PICTURE_DEF=$(1) PICTURE_STEM=$(2) \
  PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) \
  -exit $(LAYOUT_DIR)/picture.tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }

# clock tree: trees of both clocks, early memory clock, setup and hold repair at both corners
CTS_INPUTS = $(addprefix $(LAYOUT_DIR)/,config.mk blocks/$(BLOCK).mk kit.mk cts.mk cts_pre.tcl cts_post.tcl \
  macro_clock.tcl macro_hold.tcl stage_reports.tcl macro_timing.tcl picture.tcl layer_rc.tcl) $(TOOLS_DIR)/tools.mk
$(STAMPS)/cts.sha: $(PLACE_DB) $(LAYOUT_RESULTS)/3_place.sdc $(SDC_FILES) $(CELL_LIST_FILES) $(CTS_INPUTS) FORCE
	$(call content_stamp,$(LAYOUT_VERSION))
$(CTS_DEF): $(STAMPS)/cts.sha
	rm -f $(LAYOUT_RESULTS)/4_* $(CTS_DEF)
	@start=$$(date +%s); $(LAYOUT_MAKE) do-cts && echo "clock tree took $$(( $$(date +%s) - start )) s"
	$(call layout_pictures,$(CTS_DEF),$(LAYOUT_REPORTS)/cts)
	@head -5 $(LAYOUT_REPORTS)/cts_figures.txt; cat $(LAYOUT_REPORTS)/cts_macros.txt

$(CTS_DB) $(LAYOUT_RESULTS)/4_cts.sdc: $(CTS_DEF)
	@test -f $@

# routing: spare cells, global route with repair and antenna repair, detailed route, fill, final netlist, DEF, SDC
# and the merged GDS
ROUTE_INPUTS = $(addprefix $(LAYOUT_DIR)/,config.mk blocks/$(BLOCK).mk kit.mk cts.mk route.mk tracks.tcl fastroute.tcl \
  global_route_pre.tcl spares.tcl global_route_post.tcl macro_hold.tcl final_reports.tcl stage_reports.tcl \
  macro_timing.tcl picture.tcl) $(ESTIMATE_INPUTS) $(TOOLS_DIR)/global_route.tcl $(TOOLS_DIR)/tools.mk
$(STAMPS)/route.sha: $(CTS_DB) $(LAYOUT_RESULTS)/4_cts.sdc $(ROUTE_INPUTS) FORCE
	$(call content_stamp,$(LAYOUT_VERSION))
$(FINAL_GDS): $(STAMPS)/route.sha
	rm -f $(LAYOUT_RESULTS)/5_* $(LAYOUT_RESULTS)/6_* $(LAYOUT_RESULTS)/route.guide $(LAYOUT_REPORTS)/congestion*.rpt
	@start=$$(date +%s); $(LAYOUT_MAKE) do-route do-finish do-gds && echo "routing took $$(( $$(date +%s) - start )) s"
	$(call layout_pictures,$(FINAL_DEF),$(LAYOUT_REPORTS)/route)
	@head -5 $(LAYOUT_REPORTS)/global_route_figures.txt; grep "^overflow" $(LAYOUT_REPORTS)/global_route_figures.txt
	@head -5 $(LAYOUT_REPORTS)/route_figures.txt; grep "^router violations" $(LAYOUT_REPORTS)/route_figures.txt
	@cat $(LAYOUT_REPORTS)/route_macros.txt

$(FINAL_DEF) $(FINAL_NETLIST) $(LAYOUT_RESULTS)/6_final.sdc: $(FINAL_GDS)
	@test -f $@

# floorplan, scan and spare targets held against the routed design. Placement's utilization target is judged on
# the placed design, which has the same outline and no spare cells yet.
LAYOUT_CHECK = $(PYTHON) $(LAYOUT_DIR)/check_layout.py --config $(LAYOUT_DIR)/config.mk --block $(BLOCK) \
  --lef $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEFS)
SPARE_CELLS = spare_*
layout-check: $(FINAL_DEF) $(PLACED_DEF)
	$(LAYOUT_CHECK) --def $(FINAL_DEF) --placed $(PLACED_DEF) --spares '$(SPARE_CELLS)'

# floorplan and scan targets of the placed design alone, for the landing checks
layout-check-placed: $(PLACED_DEF)
	$(LAYOUT_CHECK) --def $(PLACED_DEF)

flow-clean:
	rm -rf $(FLOW_BUILD)

# the layout check must fail on the routed design with one buffer macro mirrored, and on one with a spare
# flip-flop clocked from a leaf of the clock tree
LAYOUT_CASES = $(FLOW_BUILD)/layout_cases
layout-check-case: $(FINAL_DEF) $(PLACED_DEF)
	@mkdir -p $(LAYOUT_CASES)
	$(PYTHON) $(PROJECT_DIR)/tests/cases/flipped_macro.py $(FINAL_DEF) $(LAYOUT_CASES)/flipped_macro.def
	$(call failing_check,$(LAYOUT_CHECK) --def $(LAYOUT_CASES)/flipped_macro.def --placed $(PLACED_DEF) \
	  --spares '$(SPARE_CELLS)',$(LAYOUT_CASES)/flipped_macro,FAIL macro orientation)
	$(PYTHON) $(PROJECT_DIR)/tests/cases/clocked_spare.py $(FINAL_DEF) $(LAYOUT_CASES)/clocked_spare.def
	$(call failing_check,$(LAYOUT_CHECK) --def $(LAYOUT_CASES)/clocked_spare.def --placed $(PLACED_DEF) \
	  --spares '$(SPARE_CELLS)',$(LAYOUT_CASES)/clocked_spare,FAIL spare flip-flops: .* CLK on .* clocked by clk)

# the placed check must fail on a placed design with one buffer macro mirrored
layout-check-placed-case: $(PLACED_DEF)
	$(PYTHON) $(PROJECT_DIR)/tests/cases/flipped_macro.py $(PLACED_DEF) $(FLOW_BUILD)/flipped_macro.def
	$(call failing_check,$(LAYOUT_CHECK) --def $(FLOW_BUILD)/flipped_macro.def,$(FLOW_BUILD)/flipped_macro,FAIL macro orientation)

# picture of the final layout for the documents
.PHONY: layout-picture
layout-picture: $(PROJECT_DIR)/doc/layout$(BLOCK_SUFFIX).png
$(PROJECT_DIR)/doc/layout$(BLOCK_SUFFIX).png: $(FINAL_DEF) $(LAYOUT_DIR)/picture.tcl $(LAYOUT_DIR)/png_comment.py
	$(call layout_pictures,$(FINAL_DEF),$(FLOW_BUILD)/layout)
	$(PYTHON) $(LAYOUT_DIR)/png_comment.py $(FLOW_BUILD)/layout.png $@ \
	  "Generated by 'make layout-picture' (flow/picture.tcl) from the routed DEF."

# picture of the power grid over the north-west corner of the uplink row and the band beneath it (window in um)
GRID_PICTURE_WINDOW_rp3mux = 900 780 1250 1000
GRID_PICTURE_WINDOW_rp3mux_deep = 350 850 700 1070
.PHONY: grid-picture
grid-picture: $(PROJECT_DIR)/doc/grid$(BLOCK_SUFFIX).png
$(PROJECT_DIR)/doc/grid$(BLOCK_SUFFIX).png: $(FINAL_DEF) $(LAYOUT_DIR)/grid_picture.tcl $(LAYOUT_DIR)/png_comment.py
	PICTURE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEFS)" PICTURE_DEF=$(FINAL_DEF) PICTURE_STEM=$(FLOW_BUILD)/grid \
	  PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_WINDOW="$(GRID_PICTURE_WINDOW_$(BLOCK))" QT_QPA_PLATFORM=offscreen openroad -no_init \
	  -threads $(THREADS) -exit $(LAYOUT_DIR)/grid_picture.tcl > $(FLOW_BUILD)/grid.log 2>&1 || { tail -5 $(FLOW_BUILD)/grid.log; exit 1; }
	$(PYTHON) $(LAYOUT_DIR)/png_comment.py $(FLOW_BUILD)/grid.png $@ \
	  "Generated by 'make grid-picture' (flow/grid_picture.tcl) from the routed DEF."

# the final netlist holds no cell that the platform or the flow bars
cell-check: $(FINAL_NETLIST) $(CELL_LISTS)/excluded.txt
	$(PYTHON) $(LAYOUT_DIR)/check_cells.py --netlist $(FINAL_NETLIST) --platform-config $(KIT_PLATFORM)/config.mk \
	  --excluded $(CELL_LISTS)/excluded.txt

# the cell check must fail on a copy of the final netlist with one sg13g2_lgcp_1
cell-check-case: $(FINAL_NETLIST) $(CELL_LISTS)/excluded.txt
	$(PYTHON) $(PROJECT_DIR)/tests/cases/barred_cell.py $(FINAL_NETLIST) $(FLOW_BUILD)/barred_cell.v
	@if $(PYTHON) $(LAYOUT_DIR)/check_cells.py --netlist $(FLOW_BUILD)/barred_cell.v --platform-config $(KIT_PLATFORM)/config.mk \
	  --excluded $(CELL_LISTS)/excluded.txt | grep "FAIL barred_clock_gate is sg13g2_lgcp_1"; then \
	  echo "cell check fails on the added sg13g2_lgcp_1, as it must"; else echo "cell check passed an sg13g2_lgcp_1"; exit 1; fi

# picture of the spare cells for the documents: the spare groups and revision spares (group 1) and the revision's
# own tie cells (2)
.PHONY: eco-picture
eco-picture: $(PROJECT_DIR)/doc/eco.png
$(PROJECT_DIR)/doc/eco.png: $(FINAL_DEF) $(LAYOUT_DIR)/eco_picture.tcl $(LAYOUT_DIR)/png_comment.py
	PICTURE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEFS)" PICTURE_DEF=$(FINAL_DEF) PICTURE_STEM=$(FLOW_BUILD)/spare_cells \
	  PICTURE_WIDTH=1200 PICTURE_GROUPS="spare_* 1 u_cfg.gen_revision* 2" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads $(THREADS) -exit $(LAYOUT_DIR)/eco_picture.tcl > $(FLOW_BUILD)/spare_cells.log 2>&1 \
	  || { tail -5 $(FLOW_BUILD)/spare_cells.log; exit 1; }
	$(PYTHON) $(LAYOUT_DIR)/png_comment.py $(FLOW_BUILD)/spare_cells.png $@ \
	  "Generated by 'make eco-picture' (flow/eco_picture.tcl) from the routed DEF."
