# Late-read guard: a functional change in metal on a block's released routed database. Include after flow/eco.mk.
# The released source stays as it is; the change is a patch set applied to a copy.

LATE_ROUND = late_read
LATE_VARIANT = $(if $(BLOCK_SUFFIX),eco21,eco15)
LATE_LEVEL = $(DESIGN_TOP)_$(LATE_VARIANT)
LATE_BUILD ?= $(PROJECT_DIR)/build/late$(BLOCK_SUFFIX)
LATE_SOURCES = $(LATE_BUILD)/src
LATE_PATCHES = $(sort $(wildcard $(PROJECT_DIR)/eco/$(LATE_ROUND)/*.patch))
LATE_RESULTS = $(FLOW_BUILD)/orfs/results/ihp-sg13g2/$(DESIGN_TOP)/$(LATE_VARIANT)
LATE_REPORTS = $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/$(DESIGN_TOP)/$(LATE_VARIANT)
LATE_NETLIST = $(LATE_BUILD)/synth/$(DESIGN_TOP).v

# patched copy of the design, model and testbench
.PHONY: late-sources
late-sources: $(LATE_SOURCES)/design.json
$(LATE_SOURCES)/design.json: $(LATE_PATCHES) $(DESIGN_FILES) $(wildcard $(PROJECT_DIR)/model/* $(PROJECT_DIR)/tb/* \
    $(PROJECT_DIR)/tb/sram_models/* $(PROJECT_DIR)/doc/*.rst $(PROJECT_DIR)/constraints/*) $(DESIGN_JSON) \
    $(LAYOUT_DIR)/eco_design.py
	@test -n "$(LATE_PATCHES)" || { echo "no patches in eco/$(LATE_ROUND)"; exit 1; }
	rm -rf $(LATE_SOURCES) && mkdir -p $(LATE_SOURCES)
	cd $(PROJECT_DIR) && cp -r $(METAL_COPIED) $(LATE_SOURCES)/
	cp $(DESIGN_JSON) $(LATE_SOURCES)/design.json
	@for patch in $(LATE_PATCHES); do echo "applying $$(basename $$patch)"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(LATE_SOURCES) < $$patch || exit 1; done
	@! find $(LATE_SOURCES) -name '*.rej' -o -name '*.orig' | grep . || { echo "a patch did not apply cleanly"; exit 1; }
	$(PYTHON) $(LAYOUT_DIR)/eco_design.py $(LATE_SOURCES)/design.json $(PROJECT_DIR)

# synthesis of the patched design with the release's script, constraints and cell lists: the reference netlist
# of the change. The copy's files are read where make starts, so a fresh copy is synthesized in any case.
LATE_DESIGN_FILES = $(call project_path_of,$(call copied_design_files,$(LATE_SOURCES)/design.json))
$(LATE_BUILD)/stamps/synth.sha: $(LATE_SOURCES)/design.json $(wildcard $(LATE_SOURCES)/rtl/*.sv) $(FLOW_SDC) \
    $(TOOLS_DIR)/synth.tcl $(CELL_LIST_FILES) FORCE
	$(call content_stamp,late $(DESIGN_DEFINES) $(SYNTHESIS_VERSION))

$(LATE_NETLIST): $(LATE_BUILD)/stamps/synth.sha
	@mkdir -p $(@D)
	@printf '%s\n' $(DEFINE_LINES) $(LATE_DESIGN_FILES) > $(@D)/sources.f
	@echo "synthesis of the patched design: log in $(@D)/synth.log"
	@$(call synthesis_run,$(@D)/sources.f,$(FLOW_SDC),$(CELL_LISTS),$(@D)) || { tail -20 $(@D)/synth.log; exit 1; }

.PHONY: late-synth
late-synth: $(LATE_NETLIST)

include $(LAYOUT_DIR)/eco_late_guard.mk
include $(LAYOUT_DIR)/eco_late_checks.mk

# the revision's value and the names of the late registers, from the patched synthesis
$(LATE_BUILD)/bits.txt: $(LATE_NETLIST)
	@grep -oE '^ *sg13g2_tie(hi|lo) \\u_cfg\.gen_revision\[[0-9]+\][^ ]*' $< \
	  | sed -E 's/.*tie(hi|lo) .*\[([0-9]+)\].*/\2 \1/; s/ hi$$/ 1/; s/ lo$$/ 0/' | sort -n > $@.new
	@test "$$(wc -l < $@.new)" = 16 || { cat $@.new; echo "no 16 revision tie cells in $<"; exit 1; }
	@mv -f $@.new $@
$(LATE_BUILD)/registers.txt: $(LATE_NETLIST)
	@grep -oE '^ *sg13g2_[a-z0-9_]+ \\u_cfg\.(dl|ul)_late\$$[^ ]*' $< | sed -E 's/.*\\(u_cfg\.(dl|ul)_late.*)/\2 \1/' \
	  | sort > $@.new
	@test "$$(cut -d' ' -f1 $@.new | tr '\n' ' ')" = "dl ul " || { cat $@.new; echo "no dl_late and ul_late registers in $<"; exit 1; }
	@mv -f $@.new $@

# the stage on the released routed database: revision bit, the guard's cells, the late flip-flops on spares, every
# start cell where it was and only the touched nets routed again
LATE_LOGIC ?= $(LAYOUT_DIR)/eco_late_logic.tcl
LATE_GDS = $(LATE_RESULTS)/6_final.gds
LATE_DEF = $(LATE_RESULTS)/6_final.def
LATE_STAGE_INPUTS = $(FINAL_DB) $(LAYOUT_RESULTS)/6_final.sdc $(LAYOUT_RESULTS)/scan_chains.tsv \
  $(LAYOUT_REPORTS)/scan_chains.txt $(LATE_BUILD)/bits.txt $(LATE_BUILD)/registers.txt $(GUARD_NETLIST) $(LATE_LOGIC) \
  $(LAYOUT_DIR)/eco_late_read.tcl
# the repair's setup margin on the stage's estimates. At 0.5 ns the new paths of rp3mux_deep kept +0.23 ns on the
# extraction of sign-off's settings, where the global-route estimate read 0.28 ns more.
LATE_SETUP_MARGIN = 1.0
# the least setup slack of the new registers on extracted wires, below which the stage repairs once more after
# routing; the chip's fill took 0.31 ns from the guard's path on rp3mux_deep
LATE_ROUTED_MARGIN = 0.4
LATE_SETTINGS = LATE_SETUP_MARGIN=$(LATE_SETUP_MARGIN) LATE_ROUTED_MARGIN=$(LATE_ROUTED_MARGIN) LATE_RC_SCALE=$(RC_SLOW_SCALE) LATE_BITS=$(LATE_BUILD)/bits.txt LATE_REGISTERS=$(LATE_BUILD)/registers.txt LATE_LOGIC=$(LATE_LOGIC) \
  LATE_GUARD_NETLIST=$(GUARD_NETLIST) LAYOUT_DIR=$(LAYOUT_DIR) REVISION_TIES='$(REVISION_TIES)' SCAN_CHAIN_LIST=$(LAYOUT_REPORTS)/scan_chains.txt \
  SCAN_CHAIN_MEMBERS=$(LAYOUT_RESULTS)/scan_chains.tsv

$(LATE_BUILD)/stamps/stage.sha: $(LATE_STAGE_INPUTS) FORCE
	$(call content_stamp,$(LAYOUT_VERSION) $(LATE_SETTINGS) $(THREADS))
$(LATE_RESULTS)/6_1_fill.odb: $(LATE_BUILD)/stamps/stage.sha
	@mkdir -p $(LATE_RESULTS)
	rm -f $(LATE_RESULTS)/6_* $(LATE_RESULTS)/scan_chains.tsv
	cp $(FINAL_DB) $(LATE_RESULTS)/6_0_late_start.odb
	cp $(LAYOUT_RESULTS)/6_final.sdc $(LATE_RESULTS)/6_0_late_start.sdc
	@start=$$(date +%s); $(LAYOUT_MAKE) FLOW_VARIANT=$(LATE_VARIANT) RUN_SCRIPT=$(LAYOUT_DIR)/eco_late_read.tcl \
	  RUN_LOG_NAME_STEM=6_0_late $(LATE_SETTINGS) run > $(LATE_BUILD)/late_stage.log 2>&1 \
	  || { tail -30 $(LATE_BUILD)/late_stage.log; exit 1; }; echo "late-read stage took $$(( $$(date +%s) - start )) s"
	@test -f $@ || { tail -30 $(LATE_BUILD)/late_stage.log; echo "the late-read stage wrote no database"; exit 1; }
	cp $(LATE_RESULTS)/6_0_late_start.sdc $(LATE_RESULTS)/6_1_fill.sdc
	@cat $(LATE_REPORTS)/late_figures.txt

$(LATE_GDS): $(LATE_RESULTS)/6_1_fill.odb
	rm -f $(LATE_RESULTS)/6_final.* $(LATE_RESULTS)/6_1_merged.gds
	$(LAYOUT_MAKE) FLOW_VARIANT=$(LATE_VARIANT) do-6_report do-gds > $(LATE_BUILD)/late_final.log 2>&1 \
	  || { tail -30 $(LATE_BUILD)/late_final.log; exit 1; }
	@head -5 $(LATE_REPORTS)/route_figures.txt; grep "^router violations" $(LATE_REPORTS)/route_figures.txt

$(LATE_DEF): $(LATE_GDS)
	@test -f $@

.PHONY: eco-late-read
eco-late-read: $(LATE_GDS)

# picture of the change for the documents: the spares it uses (group 1), its new cells (2) and the nets it routes
# again (3)
.PHONY: eco-late-picture
eco-late-picture: $(PROJECT_DIR)/doc/eco_late$(BLOCK_SUFFIX).png
$(PROJECT_DIR)/doc/eco_late$(BLOCK_SUFFIX).png: $(LATE_DEF) $(LAYOUT_DIR)/eco_late_picture.tcl $(LAYOUT_DIR)/png_comment.py
	PICTURE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEFS)" PICTURE_DEF=$(LATE_DEF) PICTURE_STEM=$(LATE_BUILD)/eco_late \
	  PICTURE_WIDTH=1200 PICTURE_CELLS=$(LATE_REPORTS)/late_cells.txt \
	  PICTURE_NETS=$(LATE_REPORTS)/late_nets.txt QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) \
	  -exit $(LAYOUT_DIR)/eco_late_picture.tcl > $(LATE_BUILD)/eco_late_picture.log 2>&1 \
	  || { tail -5 $(LATE_BUILD)/eco_late_picture.log; exit 1; }
	$(PYTHON) $(LAYOUT_DIR)/png_comment.py $(LATE_BUILD)/eco_late.png $@ \
	  "Generated by 'make eco-late-picture' (flow/eco_late_picture.tcl) from the late-read round's routed DEF."
