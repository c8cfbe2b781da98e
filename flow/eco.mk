# Functional ECO on the routed database of release 1.1. Include after flow/flow.mk and flow/handoff.mk.
# The design's own files stay as released; the ECO's changes are patches applied to a copy.

ECO_BUILD ?= $(PROJECT_DIR)/build/eco
ECO_SOURCES = $(ECO_BUILD)/src
ECO_RELEASE = release_1_3
ECO_PATCHES = $(sort $(wildcard $(PROJECT_DIR)/eco/$(ECO_RELEASE)/*.patch))
ECO_COPIED = design.json rtl model tb doc constraints

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/design.json

# patched copy of the design, model and testbench
$(ECO_SOURCES)/design.json: $(ECO_PATCHES) $(DESIGN_FILES) $(wildcard $(PROJECT_DIR)/model/* $(PROJECT_DIR)/tb/* \
    $(PROJECT_DIR)/doc/*.rst $(PROJECT_DIR)/constraints/*) $(DESIGN_JSON)
	@test -n "$(ECO_PATCHES)" || { echo "no patches in eco/$(ECO_RELEASE)"; exit 1; }
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cd $(PROJECT_DIR) && cp -r $(ECO_COPIED) $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do echo "applying $$(basename $$patch)"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch || exit 1; done
	@! find $(ECO_SOURCES) -name '*.rej' -o -name '*.orig' | grep . || { echo "a patch did not apply cleanly"; exit 1; }
	$(PYTHON) $(LAYOUT_DIR)/eco_design.py $(ECO_SOURCES)/design.json $(PROJECT_DIR)

# synthesis of the patched design, with the script, constraints and cell lists of the release
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
project_path_of = $(foreach file,$(1),$(if $(filter /%,$(file)),$(file),$(PROJECT_DIR)/$(file)))
ECO_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
eco_design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# the copy is made again whenever a document or the bench changes, so synthesis goes by the content of the
# copied design files
ECO_DESIGN_COPIES = $(patsubst $(PROJECT_DIR)/%,$(ECO_SOURCES)/%,$(DESIGN_FILES))
$(ECO_DESIGN_COPIES): $(ECO_SOURCES)/design.json
	@test -f $@ || { echo "$@ is not in the patched copy"; exit 1; }
$(ECO_BUILD)/stamps/synth.sha: $(ECO_SOURCES)/design.json $(ECO_DESIGN_COPIES) $(SYNTH_NETLIST) $(FLOW_SDC) \
    $(TOOLS_DIR)/synth.tcl $(CELL_LIST_FILES) FORCE
	$(call content_stamp,eco $(SYNTHESIS_VERSION))

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO_BUILD)/stamps/synth.sha
	@mkdir -p $(ECO_SYNTH_DIR)
	@printf '%s\n' $(call project_path_of,$(call eco_design_files,$(ECO_SOURCES)/design.json)) > $(ECO_SYNTH_DIR)/sources.f
	@echo "synthesis of the patched design: log in $(ECO_SYNTH_DIR)/synth.log"
	@$(call synthesis_run,$(ECO_SYNTH_DIR)/sources.f,$(FLOW_SDC),$(CELL_LISTS),$(ECO_SYNTH_DIR)) \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@awk '$$3 ~ /^sg13g2_buf_/ { buffers += $$1 } $$3 ~ /^sg13g2_/ { cells += $$1 } \
	  END { printf "cells %d, without buffers %d\n", cells, cells - buffers }' $(ECO_SYNTH_DIR)/cell_usage.txt

# the revision's value bit by bit, from the tie cells of a synthesis of the patched RTL
revision_bits = grep -oE '^ *sg13g2_tie(hi|lo) \\u_cfg\.gen_revision\[[0-9]+\][^ ]*' $(1) \
  | sed -E 's/.*tie(hi|lo) .*\[([0-9]+)\].*/\2 \1/; s/ hi$$/ 1/; s/ lo$$/ 0/' | sort -n > $(2).new \
  && { test "$$(wc -l < $(2).new)" = 16 || { cat $(2).new; echo "no 16 revision tie cells in $(1)"; exit 1; }; } \
  && mv -f $(2).new $(2)
ECO_BITS = $(ECO_BUILD)/bits.txt
$(ECO_BITS): $(ECO_NETLIST)
	@$(call revision_bits,$<,$@)

# the patch, and the screen that names the changed endpoints: those of another function on random patterns or
# behind cells that the patched RTL instantiates
ECO_VARIANT = eco13
ECO_PREFIX = eco13_
ECO_RESULTS = $(FLOW_BUILD)/orfs/results/ihp-sg13g2/rp3mux/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/rp3mux/$(ECO_VARIANT)
ECO_PATCH_TCL = $(LAYOUT_DIR)/eco_revision.tcl
ECO_CONES = $(ECO_BUILD)/cones.json
ECO_LIBERTY = $(KIT_CELL_LIB)_slow_1p08V_125C.lib $(foreach sram,$(KIT_SRAMS),$(KIT_SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

$(ECO_CONES): $(ECO_NETLIST) $(SYNTH_NETLIST) $(LAYOUT_DIR)/eco_cones.py
	$(PYTHON) $(LAYOUT_DIR)/eco_cones.py --old $(SYNTH_NETLIST) --new $(ECO_NETLIST) --liberty $(ECO_LIBERTY) \
	  --out $@.new | tee $(ECO_BUILD)/cones.txt
	@mv -f $@.new $@

# the patch must reach exactly the endpoints of the screen
.PHONY: eco-screen eco-screen-case
eco-screen: $(ECO_CONES) $(ECO_RESULTS)/6_1_fill.odb
	$(PYTHON) $(LAYOUT_DIR)/eco_screen.py $(ECO_CONES) $(ECO_REPORTS)/eco_endpoints.txt

# a patch that leaves out the first endpoint
eco-screen-case: $(ECO_CONES) $(ECO_RESULTS)/6_1_fill.odb
	@mkdir -p $(ECO_BUILD)/cases
	tail -n +2 $(ECO_REPORTS)/eco_endpoints.txt > $(ECO_BUILD)/cases/missed_endpoint.endpoints
	$(call failing_check,$(PYTHON) $(LAYOUT_DIR)/eco_screen.py $(ECO_CONES) $(ECO_BUILD)/cases/missed_endpoint.endpoints,$(ECO_BUILD)/cases/missed_endpoint,FAIL eco screen: 32 changed endpoints. 31 patched. 1 missed)

# spares: about 1% of the logic cells, in groups of the block's own cell kinds, by the density of the logic
ECO_SETUP_MARGIN ?= 0.1
ECO_PLACE_PASSES ?= 30
ECO_SETTINGS = ECO_PATCH=$(ECO_PATCH_TCL) ECO_REVISION_BITS=$(ECO_BITS) ECO_PREFIX=$(ECO_PREFIX) ECO_SPARE_SHARE=0.01 ECO_SPARE_BINS_X=8 \
  ECO_SPARE_BINS_Y=4 ECO_REVISION_TIES='u_cfg.gen_revision*' ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_PLACE_PASSES=$(ECO_PLACE_PASSES)

# the ECO stage on the released routed database; every start cell stays where it is
ECO_START = $(ECO_RESULTS)/6_0_eco_start.odb
$(ECO_RESULTS)/6_1_fill.odb: $(FINAL_GDS) $(FINAL_DB) $(ECO_PATCH_TCL) $(ECO_BITS) $(addprefix $(LAYOUT_DIR)/,eco_functional.tcl eco_spares.tcl)
	@mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_*
	cp $(FINAL_DB) $(ECO_START)
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_eco_start.sdc
	@start=$$(date +%s); $(LAYOUT_MAKE) FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(LAYOUT_DIR)/eco_functional.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco $(ECO_SETTINGS) run > $(ECO_BUILD)/eco_stage.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/eco_stage.log; exit 1; }; echo "ECO stage took $$(( $$(date +%s) - start )) s"
	@test -f $@ || { tail -30 $(ECO_BUILD)/eco_stage.log; echo "the ECO stage wrote no database"; exit 1; }
	cp $(ECO_RESULTS)/6_0_eco_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	@cat $(ECO_REPORTS)/eco_figures.txt

ECO_GDS = $(ECO_RESULTS)/6_final.gds
ECO_DEF = $(ECO_RESULTS)/6_final.def
$(ECO_GDS): $(ECO_RESULTS)/6_1_fill.odb
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds
	$(LAYOUT_MAKE) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds > $(ECO_BUILD)/eco_final.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/eco_final.log; exit 1; }
	$(call layout_pictures,$(ECO_DEF),$(ECO_REPORTS)/eco)
	@head -5 $(ECO_REPORTS)/route_figures.txt

.PHONY: eco
eco: $(ECO_GDS) eco-screen

# a metal-only round on the ECO's database: the revision bits that the second patch changes take their loads
# over to the spare tie cells beside them
METAL_BUILD ?= $(PROJECT_DIR)/build/eco_metal
METAL_SOURCES = $(METAL_BUILD)/src
METAL_PATCHES = $(sort $(wildcard $(PROJECT_DIR)/eco/metal_1_4/*.patch))
METAL_NETLIST = $(METAL_BUILD)/synth/$(DESIGN_TOP).v
METAL_VARIANT = metal14
METAL_RESULTS = $(FLOW_BUILD)/orfs/results/ihp-sg13g2/rp3mux/$(METAL_VARIANT)
METAL_REPORTS = $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/rp3mux/$(METAL_VARIANT)
METAL_GDS = $(METAL_RESULTS)/6_final.gds

$(METAL_SOURCES)/design.json: $(ECO_SOURCES)/design.json $(METAL_PATCHES)
	@test -n "$(METAL_PATCHES)" || { echo "no patches in eco/metal_1_4"; exit 1; }
	rm -rf $(METAL_SOURCES) && mkdir -p $(METAL_BUILD) && cp -r $(ECO_SOURCES) $(METAL_SOURCES)
	@for patch in $(METAL_PATCHES); do echo "applying $$(basename $$patch)"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(METAL_SOURCES) < $$patch || exit 1; done
	@! find $(METAL_SOURCES) -name '*.rej' -o -name '*.orig' | grep . || { echo "a patch did not apply cleanly"; exit 1; }
	cp $(DESIGN_JSON) $(METAL_SOURCES)/design.json
	$(PYTHON) $(LAYOUT_DIR)/eco_design.py $(METAL_SOURCES)/design.json $(PROJECT_DIR)

METAL_DESIGN_COPIES = $(patsubst $(PROJECT_DIR)/%,$(METAL_SOURCES)/%,$(DESIGN_FILES))
$(METAL_DESIGN_COPIES): $(METAL_SOURCES)/design.json
	@test -f $@ || { echo "$@ is not in the patched copy"; exit 1; }
$(METAL_BUILD)/stamps/synth.sha: $(METAL_SOURCES)/design.json $(METAL_DESIGN_COPIES) $(SYNTH_NETLIST) $(FLOW_SDC) \
    $(TOOLS_DIR)/synth.tcl $(CELL_LIST_FILES) FORCE
	$(call content_stamp,metal $(SYNTHESIS_VERSION))

$(METAL_NETLIST): $(METAL_BUILD)/stamps/synth.sha
	@mkdir -p $(@D)
	@printf '%s\n' $(call project_path_of,$(call eco_design_files,$(METAL_SOURCES)/design.json)) > $(@D)/sources.f
	@$(call synthesis_run,$(@D)/sources.f,$(FLOW_SDC),$(CELL_LISTS),$(@D)) || { tail -20 $(@D)/synth.log; exit 1; }

$(METAL_BUILD)/bits.txt: $(METAL_NETLIST)
	@$(call revision_bits,$<,$@)

$(METAL_RESULTS)/6_1_fill.odb: $(ECO_GDS) $(METAL_BUILD)/bits.txt $(LAYOUT_DIR)/eco_metal.tcl
	@mkdir -p $(METAL_RESULTS)
	rm -f $(METAL_RESULTS)/6_*
	cp $(ECO_RESULTS)/6_final.odb $(METAL_RESULTS)/6_0_metal_start.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_0_metal_start.sdc
	$(LAYOUT_MAKE) FLOW_VARIANT=$(METAL_VARIANT) RUN_SCRIPT=$(LAYOUT_DIR)/eco_metal.tcl RUN_LOG_NAME_STEM=6_0_metal \
	  METAL_BITS=$(METAL_BUILD)/bits.txt ECO_REVISION_TIES='u_cfg.gen_revision*' run > $(METAL_BUILD)/metal_stage.log 2>&1 \
	  || { tail -30 $(METAL_BUILD)/metal_stage.log; exit 1; }
	cp $(METAL_RESULTS)/6_0_metal_start.sdc $(METAL_RESULTS)/6_1_fill.sdc
	@cat $(METAL_REPORTS)/metal_figures.txt

$(METAL_GDS): $(METAL_RESULTS)/6_1_fill.odb
	rm -f $(METAL_RESULTS)/6_final.* $(METAL_RESULTS)/6_1_merged.gds
	$(LAYOUT_MAKE) FLOW_VARIANT=$(METAL_VARIANT) do-6_report do-gds > $(METAL_BUILD)/metal_final.log 2>&1 \
	  || { tail -30 $(METAL_BUILD)/metal_final.log; exit 1; }

.PHONY: eco-metal
eco-metal: $(METAL_GDS)

# the round changes metal and vias alone: every cell placement and every layer below Metal1 stay
METAL_LAYERS = Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
.PHONY: eco-metal-layers
eco-metal-layers: $(METAL_GDS)
	$(PYTHON) $(LAYOUT_DIR)/gds_layers.py $(ECO_GDS) $(METAL_GDS) --names $(KIT_PLATFORM)/sg13g2.map \
	  --allowed $(METAL_LAYERS) | tee $(METAL_BUILD)/gds_layers.txt

# picture of the ECO's cells for the documents: the patch (group 0), spares (1) and the revision's tie cells (2)
.PHONY: eco-picture
eco-picture: $(PROJECT_DIR)/doc/eco.png
$(PROJECT_DIR)/doc/eco.png: $(ECO_DEF) $(LAYOUT_DIR)/eco_picture.tcl $(LAYOUT_DIR)/png_comment.py
	PICTURE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEFS)" PICTURE_DEF=$(ECO_DEF) PICTURE_STEM=$(ECO_BUILD)/eco_cells \
	  PICTURE_WIDTH=1200 PICTURE_GROUPS="$(ECO_PREFIX)* 0 spare_* 1 u_cfg.gen_revision* 2" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads $(THREADS) -exit $(LAYOUT_DIR)/eco_picture.tcl > $(ECO_BUILD)/eco_cells.log 2>&1 \
	  || { tail -5 $(ECO_BUILD)/eco_cells.log; exit 1; }
	$(PYTHON) $(LAYOUT_DIR)/png_comment.py $(ECO_BUILD)/eco_cells.png $@ \
	  "Generated by 'make eco-picture' (flow/eco_picture.tcl) from the ECO's routed DEF."

# hand-off views of the ECO's database, made and read back by the release's rules; the ECO's layout is read
# where the stage left it and is never rebuilt from there
ECO_HANDOFF_DIR = $(PROJECT_DIR)/build/handoff_eco
ECO_FINAL_FILES = $(addprefix $(ECO_RESULTS)/,6_final.gds 6_final.odb 6_final.def 6_final.v 6_final.sdc)
.PHONY: eco-handoff
eco-handoff: $(ECO_GDS)
	$(MAKE) --no-print-directory handoff LAYOUT_RESULTS=$(ECO_RESULTS) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	  HANDOFF_RUN="$(addprefix $(ECO_RESULTS)/,6_0_eco_start.odb 6_1_fill.odb 6_final.odb)" $(addprefix -o ,$(ECO_FINAL_FILES))

# the comparison must fail on the functional ECO, which places cells
.PHONY: eco-metal-layers-case
eco-metal-layers-case: $(ECO_GDS)
	@if $(PYTHON) $(LAYOUT_DIR)/gds_layers.py $(FINAL_GDS) $(ECO_GDS) --names $(KIT_PLATFORM)/sg13g2.map \
	  --allowed $(METAL_LAYERS) > $(ECO_BUILD)/gds_layers_case.txt; then cat $(ECO_BUILD)/gds_layers_case.txt; \
	  echo "the layer comparison passed the functional ECO"; exit 1; \
	  elif grep "FAIL gds layers: [1-9][0-9]* cell placements differ" $(ECO_BUILD)/gds_layers_case.txt; then \
	  echo "the layer comparison fails on cells placed by the functional ECO, as it must"; \
	  else cat $(ECO_BUILD)/gds_layers_case.txt; echo "the layer comparison did not fail as expected"; exit 1; fi
