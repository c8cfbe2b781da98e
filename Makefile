# rp3mux and rp3mux_deep: every result is rebuilt from the committed files and the installed tools.
# BLOCK picks the block (make BLOCK=rp3mux_deep place); rp3mux is the default.
.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include flow/fill_estimate.mk
include flow/rc_fit.mk
include flow/stage_margins.mk
include tests/tests.mk
include tests/revision_mutants.mk
include tests/mutant27.mk

SIGNOFF_CONFIG := signoff/$(BLOCK).toml
SIGNOFF_OUT := build/signoff$(BLOCK_SUFFIX)

.PHONY: ci lint bench early signoff clean

# the landing checks: specification limits, design, bench and mutants, then the placed design
ci:
	$(PYTHON) scripts/ci_steps.py

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module $(DESIGN_TOP) $(DEFINE_LINES) \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(DESIGN_FILES)

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# the whole sign-off of a block: every stage to GDS, the hand-off views, the command, then the own checks
OWN_CHECKS = layout-check layout-check-case cell-check cell-check-case equiv-place equiv-place-case scan-sim \
  scan-sim-case xsim xsim-case throughput-sizes throughput-sizes-case handoff-check-case rc-check rc-check-case \
  stage-margins stage-margins-case mutant27-proof mutant27-proof-case

# proofs and faults that rp3mux alone has
ifeq ($(BLOCK),rp3mux)
OWN_CHECKS += mutant12-equiv mutant12-equiv-case revision-mutants revision-mutants-case
endif

# both blocks, rp3mux first; each goes on whatever the other gave
.PHONY: signoff-block
signoff:
	@status=0; $(MAKE) --no-print-directory BLOCK=rp3mux signoff-block || status=1; \
	  $(MAKE) --no-print-directory BLOCK=rp3mux_deep signoff-block || status=1; exit $$status

signoff-block: route handoff power-sources
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full
	$(MAKE) --no-print-directory -k $(OWN_CHECKS)

# the kit's extra DRC rules, which the whole run leaves out at this size, in a group run of their own
.PHONY: drc-extra
drc_extra = @mkdir -p build && sed 's/^extra_rules = false$$/extra_rules = true/' $(1) > build/$(2).toml \
  && { grep -q '^extra_rules = true$$' build/$(2).toml || { echo "no extra_rules setting in $(1)"; exit 1; }; }
drc-extra: $(FINAL_GDS)
	$(call drc_extra,$(SIGNOFF_CONFIG),$(DESIGN_TOP)_extra_drc)
	signoff run build/$(DESIGN_TOP)_extra_drc.toml --only drc --out $(SIGNOFF_OUT)/drc_extra

# the kit's density rules, which hold only after fill and which the whole run leaves out, in a group run of their own
.PHONY: drc-density
drc_density = @mkdir -p build && sed -e '/^density = /d' -e '/^\[decks\]$$/a density = true' $(1) > build/$(2).toml \
  && { grep -q '^density = true$$' build/$(2).toml || { echo "no [decks] table in $(1)"; exit 1; }; }
drc-density: $(FINAL_GDS)
	$(call drc_density,$(SIGNOFF_CONFIG),$(DESIGN_TOP)_density_drc)
	signoff run build/$(DESIGN_TOP)_density_drc.toml --only drc --out $(SIGNOFF_OUT)/drc_density

# where the power goes: sign-off's per-instance power and pin activity of the whole run, by kind, unit,
# flip-flop, clock gate and tree root
.PHONY: power-report
power-report:
	@test -f $(SIGNOFF_OUT)/full/power/instances.tsv || { echo "no power figures: run make signoff first"; exit 1; }
	$(PYTHON) $(LAYOUT_DIR)/power_breakdown.py --power $(SIGNOFF_OUT)/full/power/instances.tsv \
	  --activity $(SIGNOFF_OUT)/full/activity/activity.tcl --netlist $(FINAL_NETLIST) --json build/power.json > build/power.txt
	@head -20 build/power.txt

# the data buffers of the routed layout by the repair that made them, with their slack, transitions and power
.PHONY: buffer-report
buffer-report: $(FINAL_DEF)
	@test -f $(SIGNOFF_OUT)/full/power/instances.tsv || { echo "no power figures: run make signoff first"; exit 1; }
	BUFFER_DB=$(FINAL_DEF) BUFFER_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEFS)" \
	  BUFFER_SPEF=$(LAYOUT_RESULTS)/6_final.spef BUFFER_SDC=$(LAYOUT_RESULTS)/6_final.sdc BUFFER_LIBS="$(KIT_SLOW_LIBS)" \
	  BUFFER_OUT=build/buffers.tsv openroad -no_init -threads $(THREADS) -exit $(LAYOUT_DIR)/buffer_report.tcl \
	  > build/buffers.log 2>&1 || { tail -5 build/buffers.log; exit 1; }
	$(PYTHON) $(LAYOUT_DIR)/buffer_report.py --buffers build/buffers.tsv --power $(SIGNOFF_OUT)/full/power/instances.tsv \
	  --liberty $(KIT_CELL_LIB)_slow_1p08V_125C.lib | tee build/buffers.txt

# supply feed points of sign-off from the routed DEF; the generated file is committed. The TopMetal1 straps stand
# from the floorplan on, so a block not yet routed takes them from its placed DEF (POWER_SOURCES_DEF=...).
POWER_SOURCES = signoff/power_sources$(BLOCK_SUFFIX).toml
POWER_SOURCES_DEF ?= $(FINAL_DEF)
POWER_SOURCES_LAYOUT = $(if $(filter $(PLACED_DEF),$(POWER_SOURCES_DEF)),placed,routed)
.PHONY: power-sources
power-sources: $(POWER_SOURCES_DEF) signoff/power_sources.py
	$(PYTHON) signoff/power_sources.py --layout $(POWER_SOURCES_LAYOUT) $(POWER_SOURCES_DEF) $(POWER_SOURCES)
	@git diff --quiet -- $(POWER_SOURCES) 2>/dev/null || echo "$(POWER_SOURCES) changed: commit it with the layout"

clean:
	rm -rf build/*
