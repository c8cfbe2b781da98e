# Own checks of the late-read guard's layout. Included by flow/eco_late.mk; the equivalence targets are in
# tools/. The layout is read where the stage left it and is never rebuilt from here. Stage margins are a figure
# of the released stages, which the change does not run again.

LATE_CHECKS = $(PROJECT_DIR)/build/late_checks$(BLOCK_SUFFIX)
LATE_DB = $(LATE_RESULTS)/6_final.odb
LATE_CELLS = $(LATE_REPORTS)/late_cells.txt
LATE_CHAIN_LIST = $(LATE_REPORTS)/scan_chains.txt
LATE_SIGNOFF_CONFIG = signoff/$(LATE_LEVEL).toml
LATE_TESTS = $(PROJECT_DIR)/tests

# $(call late_need,FILES,WHY) stops at the first missing file
late_need = @for file in $(1); do test -f $$file || { echo "no $$file: $(2)"; exit 1; }; done
late_need_layout = $(call late_need,$(1),the stage has not written it (make eco-late-read))

# the routed database's content: files made from it are made again when it changes
LATE_STAMP = $(LATE_CHECKS)/stamps/routed.sha
$(LATE_STAMP): FORCE
	$(call late_need_layout,$(LATE_DEF) $(LATE_DB))
	@mkdir -p $(@D)
	@sha256sum $(LATE_DEF) $(LATE_DB) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "the late-read layout changed"; fi

.PHONY: late-own-checks late-layout-check late-layout-check-case late-scan-sim late-scan-sim-case late-rc-check \
  late-rc-check-case late-fill-estimate late-drc-extra late-drc-density

# floorplan, scan and spare cells of the routed DEF, with the spares that the stage used held to their new
# connections; utilization is judged on the release's placed DEF, whose floorplan the change keeps
LATE_LAYOUT_CHECK = $(LAYOUT_CHECK) --placed $(PLACED_DEF) --spares '$(SPARE_CELLS)' --used-spares $(LATE_CELLS)
late-layout-check:
	$(call late_need_layout,$(LATE_DEF) $(LATE_CELLS))
	$(call late_need,$(PLACED_DEF),the release's placed DEF is missing (make place))
	$(LATE_LAYOUT_CHECK) --def $(LATE_DEF)

# one used spare's input back on the tie cell of its group
RETIED_FAILURE = FAIL used spare inputs: .* on the tie net
late-layout-check-case:
	$(call late_need_layout,$(LATE_DEF) $(LATE_CELLS))
	$(call late_need,$(PLACED_DEF),the release's placed DEF is missing (make place))
	@mkdir -p $(LATE_CHECKS)/cases
	$(PYTHON) $(LATE_TESTS)/cases/retied_spare.py $(LATE_DEF) $(LATE_CELLS) $(LATE_CHECKS)/cases/retied_spare.def
	$(call failing_check,$(LATE_LAYOUT_CHECK) --def $(LATE_CHECKS)/cases/retied_spare.def,$(LATE_CHECKS)/cases/retied_spare,$(RETIED_FAILURE))

# scan shift of the routed netlist through the chains that the stage lists. Against the release's chains, only
# the clk chains may grow, by one flip-flop for each late register in all.
LATE_FLOPS = 2
LATE_DFT = $(LATE_CHECKS)/dft
LATE_SIM_NETLIST = $(LATE_DFT)/$(DESIGN_TOP)_routed.v
late-scan-sim late-scan-sim-case: THREADS = 4

$(LATE_SIM_NETLIST): $(LATE_STAMP) $(LATE_TESTS)/write_netlist.tcl
	@mkdir -p $(@D)
	@NETLIST_DB=$(LATE_DB) NETLIST_OUT=$@.new $(call layout_run,$(LATE_TESTS)/write_netlist.tcl) \
	  > $(LATE_DFT)/routed_netlist.log 2>&1 || { tail -20 $(LATE_DFT)/routed_netlist.log; exit 1; }
	@mv -f $@.new $@

$(LATE_DFT)/grown_chains.txt: $(LATE_STAMP)
	$(call late_need_layout,$(LATE_CHAIN_LIST))
	$(call late_need,$(SCAN_CHAIN_LIST),the release's chain list is missing (make place))
	@awk 'FNR == NR { before[$$2] = $$6; clock[$$2] = $$4; next } \
	  { grown = $$6 - before[$$2]; total += grown; printf "chain %s on %s: %d -> %d\n", $$2, $$4, before[$$2], $$6 > "/dev/stderr"; \
	    if (grown < 0 || (grown > 0 && $$4 != "clk") || $$4 != clock[$$2]) wrong = wrong " " $$2; if (grown > 0) list = list " " $$2 } \
	  END { if (total != $(LATE_FLOPS) || wrong != "") { printf "chains grow by %d flip-flops, not $(LATE_FLOPS); wrong:%s\n", \
	    total, wrong > "/dev/stderr"; exit 1 } print substr(list, 2) }' $(SCAN_CHAIN_LIST) $(LATE_CHAIN_LIST) > $@.new
	@mv -f $@.new $@

late-scan-sim: $$(CELL_MODELS) $(LATE_SIM_NETLIST) $(LATE_DFT)/grown_chains.txt
	@$(call sim_sources,$(LATE_DFT)/scan_sim.f,$(CELL_MODELS) $(KIT_SRAM_MODELS) $(LATE_SIM_NETLIST) \
	  $(LATE_TESTS)/scan_shift_tb.sv)
	$(call judged_simulation,scan-sim,$(LATE_DFT)/scan_sim.f,scan_shift_tb,+chains=$(LATE_CHAIN_LIST) \
	  +margin=$(SCAN_MARGIN),$(LATE_DFT)/scan_sim.log)

# the release's chain lengths, which lack the late flip-flops: exactly the chains that grew must fail
late-scan-sim-case: $$(CELL_MODELS) $(LATE_SIM_NETLIST) $(LATE_DFT)/grown_chains.txt
	@$(call sim_sources,$(LATE_DFT)/scan_sim_case.f,$(CELL_MODELS) $(KIT_SRAM_MODELS) $(LATE_SIM_NETLIST) \
	  $(LATE_TESTS)/scan_shift_tb.sv)
	$(call failing_simulation,scan-sim,$(LATE_DFT)/scan_sim_case.f,scan_shift_tb,+chains=$(SCAN_CHAIN_LIST) \
	  +margin=$(SCAN_MARGIN),$(LATE_DFT)/scan_sim_case.log,FAIL: chains $$(cat $(LATE_DFT)/grown_chains.txt) wrong)

# layer RC against extraction, on the global routes held in the stage's database: the release's, and the stage's
# own for the nets that it routed again. Extraction and the timed reference are made as for the release.
LATE_RC = $(LATE_CHECKS)/rc
late-rc-check late-rc-check-case $(LATE_RC)/%: RC_FIT_DIR = $(LATE_RC)
late-rc-check late-rc-check-case $(LATE_RC)/%: GLOBAL_ROUTE_DB = $(LATE_DB)
late-rc-check late-rc-check-case $(LATE_RC)/%: THREADS = $(RC_FIT_THREADS)

$(LATE_RC)/reference.ends: $(LATE_STAMP) $(RC_INPUTS)
	$(call rc_run,extract,extracted,RC_FIT_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEFS)" RC_FIT_DEF=$(LATE_DEF) \
	  RC_FIT_OUT=$(LATE_RC)/extracted,openroad -no_init -threads $(THREADS) -exit $(LAYOUT_DIR)/rc_fit.tcl)
	$(call rc_run,reference,reference,RC_FIT_DB=$(LATE_DB) RC_FIT_SPEF=$(LATE_RC)/extracted.spef RC_FIT_OUT=$(LATE_RC)/reference)

# a net without global routes would be estimated without wire
$(LATE_RC)/guides.log: $(LATE_STAMP) $(LATE_TESTS)/late_guides.tcl
	@mkdir -p $(@D)
	@ROUTE_DB=$(LATE_DB) $(call layout_run,$(LATE_TESTS)/late_guides.tcl) > $@.new 2>&1 || { tail -5 $@.new; exit 1; }
	@grep "FLW-1022" $@.new
	@mv -f $@.new $@

late-rc-check: $(LATE_RC)/reference.ends $(LATE_RC)/guides.log $(RC_LAYERS) $(LAYOUT_DIR)/rc_compare.py
	$(call rc_measure,$(RC_LAYERS),$(LATE_RC)/committed,global_routing)
	@$(rc_compare) --estimate $(LATE_RC)/committed --name flow/layer_rc.tcl

# every layer's capacitance raised by a quarter
late-rc-check-case: $(LATE_RC)/reference.ends $(LATE_RC)/guides.log $(RC_LAYERS) $(LAYOUT_DIR)/rc_compare.py
	@mkdir -p $(LATE_RC)/cases
	$(PYTHON) $(LATE_TESTS)/cases/scaled_layer_rc.py $(RC_LAYERS) 1.25 $(LATE_RC)/cases/scaled_layer_rc.tcl
	$(call rc_measure,$(LATE_RC)/cases/scaled_layer_rc.tcl,$(LATE_RC)/cases/scaled_layer_rc,global_routing)
	$(call failing_check,$(rc_compare) --estimate $(LATE_RC)/cases/scaled_layer_rc --name scaled,$(LATE_RC)/cases/scaled_layer_rc_check,FAIL overall capacitance error)

# timing of the routed layout with metal fill, against the same run without it
LATE_FILL = $(LATE_CHECKS)/fill
LATE_FILL_INPUTS = $(LATE_STAMP) $(filter-out $(HANDOFF_STAMPS)/routed.sha,$(FILL_INPUTS))
late-fill-estimate $(LATE_FILL)/%: FILL_BUILD = $(LATE_FILL)
late-fill-estimate $(LATE_FILL)/%: FINAL_DEF = $(LATE_DEF)
.PRECIOUS: $(LATE_FILL)/none_%.tsv
late-fill-estimate: $(foreach corner,$(FILL_CORNERS),$(LATE_FILL)/fill_$(corner).txt)
	@for corner in $(FILL_CORNERS); do echo "$$corner:"; cat $(LATE_FILL)/fill_$$corner.txt; done

$(LATE_FILL)/none_%.tsv: $(LATE_FILL_INPUTS)
	$(call fill_session,$*,none,)

$(LATE_FILL)/fill_%.txt: $(LATE_FILL)/none_%.tsv
	$(call fill_session,$*,fill,$(LAYOUT_DIR)/fill_rules.json)

# the kit's extra DRC and density rules on the stage's GDS, each in a group run of its own as for the release
late-drc-extra:
	$(call late_need_layout,$(LATE_GDS))
	$(call drc_extra,$(LATE_SIGNOFF_CONFIG),$(LATE_LEVEL)_extra_drc)
	signoff run build/$(LATE_LEVEL)_extra_drc.toml --only drc --out $(SIGNOFF_OUT)/late_drc_extra

late-drc-density:
	$(call late_need_layout,$(LATE_GDS))
	$(call drc_density,$(LATE_SIGNOFF_CONFIG),$(LATE_LEVEL)_density_drc)
	signoff run build/$(LATE_LEVEL)_density_drc.toml --only drc --out $(SIGNOFF_OUT)/late_drc_density

# every check and its case, one after the other, so that no two equivalence jobs share the machine
LATE_CHECK_TARGETS = late-layout-check late-layout-check-case late-equiv late-equiv-case late-equiv-gate-case \
  late-scan-sim late-scan-sim-case late-rc-check late-rc-check-case late-fill-estimate late-read-mutants late-read-case
late-own-checks:
	$(MAKE) --no-print-directory -k -j1 $(LATE_CHECK_TARGETS)
