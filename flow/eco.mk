# Metal-only round on a block's routed database. Include after flow/flow.mk and flow/handoff.mk.
# The design's own files stay as released; the round's value change is a patch applied to a copy.

METAL_ROUND = metal_1_5
METAL_VARIANT = metal15
METAL_BUILD ?= $(PROJECT_DIR)/build/metal$(BLOCK_SUFFIX)
METAL_SOURCES = $(METAL_BUILD)/src
METAL_PATCHES = $(sort $(wildcard $(PROJECT_DIR)/eco/$(METAL_ROUND)/*.patch))
METAL_COPIED = design.json rtl model tb doc constraints
METAL_RESULTS = $(FLOW_BUILD)/orfs/results/ihp-sg13g2/$(DESIGN_TOP)/$(METAL_VARIANT)
METAL_REPORTS = $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/$(DESIGN_TOP)/$(METAL_VARIANT)
METAL_GDS = $(METAL_RESULTS)/6_final.gds
METAL_NETLIST = $(METAL_BUILD)/synth/$(DESIGN_TOP).v
REVISION_TIES = u_cfg.gen_revision*

# patched copy of the design, model and testbench
.PHONY: metal-sources
metal-sources: $(METAL_SOURCES)/design.json
$(METAL_SOURCES)/design.json: $(METAL_PATCHES) $(DESIGN_FILES) $(wildcard $(PROJECT_DIR)/model/* $(PROJECT_DIR)/tb/* \
    $(PROJECT_DIR)/doc/*.rst $(PROJECT_DIR)/constraints/*) $(DESIGN_JSON) $(LAYOUT_DIR)/eco_design.py
	@test -n "$(METAL_PATCHES)" || { echo "no patches in eco/$(METAL_ROUND)"; exit 1; }
	rm -rf $(METAL_SOURCES) && mkdir -p $(METAL_SOURCES)
	cd $(PROJECT_DIR) && cp -r $(METAL_COPIED) $(METAL_SOURCES)/
	cp $(DESIGN_JSON) $(METAL_SOURCES)/design.json
	@for patch in $(METAL_PATCHES); do echo "applying $$(basename $$patch)"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(METAL_SOURCES) < $$patch || exit 1; done
	@! find $(METAL_SOURCES) -name '*.rej' -o -name '*.orig' | grep . || { echo "a patch did not apply cleanly"; exit 1; }
	$(PYTHON) $(LAYOUT_DIR)/eco_design.py $(METAL_SOURCES)/design.json $(PROJECT_DIR)

# synthesis of the patched design with the release's script, constraints and cell lists. The copy is made
# again whenever a document or the bench changes, so synthesis goes by the content of the copied design files.
project_path_of = $(foreach file,$(1),$(if $(filter /%,$(file)),$(file),$(PROJECT_DIR)/$(file)))
copied_design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
METAL_DESIGN_COPIES = $(patsubst $(PROJECT_DIR)/%,$(METAL_SOURCES)/%,$(DESIGN_FILES))
$(METAL_DESIGN_COPIES): $(METAL_SOURCES)/design.json
	@test -f $@ || { echo "$@ is not in the patched copy"; exit 1; }
$(METAL_BUILD)/stamps/synth.sha: $(METAL_SOURCES)/design.json $(METAL_DESIGN_COPIES) $(FLOW_SDC) $(TOOLS_DIR)/synth.tcl \
    $(CELL_LIST_FILES) FORCE
	$(call content_stamp,metal $(DESIGN_DEFINES) $(SYNTHESIS_VERSION))

$(METAL_NETLIST): $(METAL_BUILD)/stamps/synth.sha
	@mkdir -p $(@D)
	@printf '%s\n' $(DEFINE_LINES) $(call project_path_of,$(call copied_design_files,$(METAL_SOURCES)/design.json)) \
	  > $(@D)/sources.f
	@echo "synthesis of the patched design: log in $(@D)/synth.log"
	@$(call synthesis_run,$(@D)/sources.f,$(FLOW_SDC),$(CELL_LISTS),$(@D)) || { tail -20 $(@D)/synth.log; exit 1; }

# the revision's value bit by bit, from the tie cells of the patched synthesis
$(METAL_BUILD)/bits.txt: $(METAL_NETLIST)
	@grep -oE '^ *sg13g2_tie(hi|lo) \\u_cfg\.gen_revision\[[0-9]+\][^ ]*' $< \
	  | sed -E 's/.*tie(hi|lo) .*\[([0-9]+)\].*/\2 \1/; s/ hi$$/ 1/; s/ lo$$/ 0/' | sort -n > $@.new
	@test "$$(wc -l < $@.new)" = 16 || { cat $@.new; echo "no 16 revision tie cells in $<"; exit 1; }
	@mv -f $@.new $@

# the round on the release's routed database: the bits that the patch changes take their loads over to the
# spare tie cells beside their own, and only their nets are routed again
$(METAL_RESULTS)/6_1_fill.odb: $(FINAL_GDS) $(FINAL_DB) $(METAL_BUILD)/bits.txt $(LAYOUT_DIR)/eco_metal.tcl
	@mkdir -p $(METAL_RESULTS)
	rm -f $(METAL_RESULTS)/6_*
	cp $(FINAL_DB) $(METAL_RESULTS)/6_0_metal_start.odb
	cp $(LAYOUT_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_0_metal_start.sdc
	$(LAYOUT_MAKE) FLOW_VARIANT=$(METAL_VARIANT) RUN_SCRIPT=$(LAYOUT_DIR)/eco_metal.tcl RUN_LOG_NAME_STEM=6_0_metal \
	  METAL_BITS=$(METAL_BUILD)/bits.txt REVISION_TIES='$(REVISION_TIES)' run > $(METAL_BUILD)/metal_stage.log 2>&1 \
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
gds_layers = $(PYTHON) $(LAYOUT_DIR)/gds_layers.py $(1) $(2) --names $(KIT_PLATFORM)/sg13g2.map --allowed $(METAL_LAYERS)
.PHONY: eco-metal-layers eco-metal-layers-case
eco-metal-layers: $(METAL_GDS)
	@$(call gds_layers,$(FINAL_GDS),$(METAL_GDS)) > $(METAL_BUILD)/gds_layers.txt; status=$$?; \
	  cat $(METAL_BUILD)/gds_layers.txt; exit $$status

# the comparison must fail on a copy of the round's GDS with one cell moved by a site
MOVED_CELL_FAILURE = FAIL gds layers: [1-9][0-9]* cell placements differ
eco-metal-layers-case: $(METAL_GDS)
	@mkdir -p $(METAL_BUILD)/cases
	$(PYTHON) $(PROJECT_DIR)/tests/cases/moved_cell_gds.py $(METAL_GDS) $(METAL_BUILD)/cases/moved_cell.gds
	$(call failing_check,$(call gds_layers,$(FINAL_GDS),$(METAL_BUILD)/cases/moved_cell.gds),$(METAL_BUILD)/cases/moved_cell,$(MOVED_CELL_FAILURE))

