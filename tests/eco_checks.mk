# The release's own checks on the ECO's routed database. Include after flow/eco.mk.
# The layout is read where the ECO stage left it and is never rebuilt from here.

ECO_TESTS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_CHECKS = $(ECO_BUILD)/checks
ECO_DB = $(ECO_RESULTS)/6_final.odb
ECO_ROUTED_NETLIST = $(ECO_RESULTS)/6_final.v
ECO_SPARES ?= spare_*

# $(call eco_need,FILES,WHY) stops at the first missing file
eco_need = @for file in $(1); do test -f $$file || { echo "no $$file: $(2)"; exit 1; }; done
eco_need_layout = $(call eco_need,$(1),the ECO stage has not written it (make eco))
eco_need_sources = $(call eco_need,$(ECO_SOURCES)/design.json,the patched sources are missing (make eco-sources))

# the routed database's content: files made from it are made again when it changes
ECO_STAMP = $(ECO_CHECKS)/stamps/routed.sha
$(ECO_STAMP): FORCE
	$(call eco_need_layout,$(ECO_DEF) $(ECO_DB))
	@mkdir -p $(@D)
	@sha256sum $(ECO_DEF) $(ECO_DB) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "the ECO's routed database changed"; fi

.PHONY: eco-own-checks eco-layout-check eco-layout-check-case eco-cell-check eco-cell-check-case eco-scan-sim \
  eco-scan-sim-case eco-xsim eco-xsim-case eco-rc-check eco-rc-check-case

# floorplan, scan and spare cells of the routed DEF. Placement's utilization target is judged on the
# release's placed DEF, since the ECO keeps its floorplan; the routed figure is only reported.
ECO_LAYOUT_CHECK = $(PYTHON) $(LAYOUT_DIR)/check_layout.py --config $(LAYOUT_DIR)/config.mk \
  --lef $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEFS) --spares '$(ECO_SPARES)' --placed $(PLACED_DEF)
eco-layout-check:
	$(call eco_need_layout,$(ECO_DEF))
	$(call eco_need,$(PLACED_DEF),the release's placed DEF is missing (make place))
	$(ECO_LAYOUT_CHECK) --def $(ECO_DEF)

# one spare flip-flop clocked from a leaf of the clock tree
eco-layout-check-case:
	$(call eco_need_layout,$(ECO_DEF))
	$(call eco_need,$(PLACED_DEF),the release's placed DEF is missing (make place))
	@mkdir -p $(ECO_CHECKS)/cases
	$(PYTHON) $(ECO_TESTS_DIR)/cases/clocked_spare.py $(ECO_DEF) $(ECO_CHECKS)/cases/clocked_spare.def
	$(call failing_check,$(ECO_LAYOUT_CHECK) --def $(ECO_CHECKS)/cases/clocked_spare.def,$(ECO_CHECKS)/cases/clocked_spare,FAIL spare flip-flops: .* CLK on .* clocked by clk)

# barred cells in the ECO's final netlist
ECO_CELL_CHECK = $(PYTHON) $(LAYOUT_DIR)/check_cells.py --platform-config $(KIT_PLATFORM)/config.mk \
  --excluded $(CELL_LISTS)/excluded.txt
eco-cell-check: $(CELL_LISTS)/excluded.txt
	$(call eco_need_layout,$(ECO_ROUTED_NETLIST))
	$(ECO_CELL_CHECK) --netlist $(ECO_ROUTED_NETLIST)

eco-cell-check-case: $(CELL_LISTS)/excluded.txt
	$(call eco_need_layout,$(ECO_ROUTED_NETLIST))
	@mkdir -p $(ECO_CHECKS)/cases
	$(PYTHON) $(ECO_TESTS_DIR)/cases/barred_cell.py $(ECO_ROUTED_NETLIST) $(ECO_CHECKS)/cases/barred_cell.v
	$(call failing_check,$(ECO_CELL_CHECK) --netlist $(ECO_CHECKS)/cases/barred_cell.v,$(ECO_CHECKS)/cases/barred_cell,FAIL barred_clock_gate is sg13g2_lgcp_1)

# scan shift of the routed netlist through the chains of the release's placement, which the ECO keeps.
# The cell models are the release's.
ECO_DFT = $(ECO_CHECKS)/dft
ECO_SIM_NETLIST = $(ECO_DFT)/rp3mux_routed.v
$(ECO_SIM_NETLIST): $(ECO_STAMP) $(ECO_TESTS_DIR)/write_netlist.tcl
	@mkdir -p $(@D)
	@NETLIST_DB=$(ECO_DB) NETLIST_OUT=$@.new $(call layout_run,$(ECO_TESTS_DIR)/write_netlist.tcl) \
	  > $(ECO_DFT)/routed_netlist.log 2>&1 || { tail -20 $(ECO_DFT)/routed_netlist.log; exit 1; }
	@mv -f $@.new $@

eco-scan-sim: $(ECO_SIM_NETLIST)
	$(call eco_need,$(SCAN_CHAIN_LIST),the release's chain list is missing (make place))
	@$(MAKE) --no-print-directory $(CELL_MODELS)
	@$(call sim_sources,$(ECO_DFT)/scan_sim.f,$(CELL_MODELS) $(KIT_SRAM_MODELS) $(ECO_SIM_NETLIST) \
	  $(TESTS_DIR)/scan_shift_tb.sv)
	$(call judged_simulation,scan-sim,$(ECO_DFT)/scan_sim.f,scan_shift_tb,+chains=$(SCAN_CHAIN_LIST) \
	  +margin=$(SCAN_MARGIN),$(ECO_DFT)/scan_sim.log)

# the scan inputs of position 100 of chain 2 and position 300 of chain 5 swapped
eco-scan-sim-case: $(ECO_SIM_NETLIST)
	$(call eco_need,$(SCAN_CHAIN_LIST) $(SCAN_CHAIN_MEMBERS),the release's chain lists are missing (make place))
	@$(MAKE) --no-print-directory $(CELL_MODELS)
	@$(PYTHON) $(TESTS_DIR)/cases/swapped_scan.py $(ECO_SIM_NETLIST) $(SCAN_CHAIN_MEMBERS) \
	  $(ECO_DFT)/rp3mux_swapped_scan.v 2:100 5:300
	@$(call sim_sources,$(ECO_DFT)/scan_sim_case.f,$(CELL_MODELS) $(KIT_SRAM_MODELS) \
	  $(ECO_DFT)/rp3mux_swapped_scan.v $(TESTS_DIR)/scan_shift_tb.sv)
	$(call failing_simulation,scan-sim,$(ECO_DFT)/scan_sim_case.f,scan_shift_tb,+chains=$(SCAN_CHAIN_LIST) \
	  +margin=$(SCAN_MARGIN),$(ECO_DFT)/scan_sim_case.log,chains 2 5 wrong)

# X simulation of the patched RTL; the design's files and includes come from the patched description
eco-xsim eco-xsim-case: DESIGN_JSON = $(ECO_SOURCES)/design.json
# the copy's design.json names its files from the project's root, as sign-off reads them
eco-xsim eco-xsim-case: DESIGN_ROOT = $(PROJECT_DIR)
eco-xsim:
	$(eco_need_sources)
	@test -n "$(DESIGN_FILES)" || { echo "xsim FAIL: no design sources in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(ECO_DFT)
	@$(call xsim_sources,$(ECO_DFT)/xsim.f,$(DESIGN_FILES))
	$(call judged_simulation,xsim,$(ECO_DFT)/xsim.f,xsim_tb,+cycles=$(XSIM_CYCLES),$(ECO_DFT)/xsim.log)

# the self-test's done register of the patched RTL without its reset
eco-xsim-case:
	$(eco_need_sources)
	@test -n "$(XSIM_CASE_SOURCE)" || { echo "no rtl/mbist.sv among the design sources of $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(ECO_DFT)/cases
	@$(PYTHON) $(TESTS_DIR)/cases/unreset_register.py $(XSIM_CASE_SOURCE) $(ECO_DFT)/cases/mbist.sv done
	@$(call xsim_sources,$(ECO_DFT)/xsim_case.f,$(patsubst $(XSIM_CASE_SOURCE),$(ECO_DFT)/cases/mbist.sv,$(DESIGN_FILES)))
	$(call failing_simulation,xsim,$(ECO_DFT)/xsim_case.f,xsim_tb,+cycles=$(XSIM_CYCLES),$(ECO_DFT)/xsim_case.log,bist_done)

# layer RC against extraction, on the global routes that the ECO stage stored in its database: those of
# the release, and the stage's own for the nets that it routed again. The estimate from a fresh global
# route of the same placement is shown beside it. Extraction and the timed reference are made as for the
# release.
ECO_RC = $(ECO_CHECKS)/rc
ECO_RC_ROUTES = $(ECO_RC)/global_route.odb
eco-rc-check eco-rc-check-case $(ECO_RC)/%: RC_FIT_DIR = $(ECO_RC)
eco-rc-check eco-rc-check-case $(ECO_RC)/%: GLOBAL_ROUTE_DB = $(ECO_DB)
eco-rc-check eco-rc-check-case $(ECO_RC)/%: THREADS = $(RC_FIT_THREADS)

$(ECO_RC)/reference.ends: $(ECO_STAMP) $(RC_INPUTS)
	$(call rc_run,extract,extracted,RC_FIT_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEFS)" RC_FIT_DEF=$(ECO_DEF) \
	  RC_FIT_OUT=$(ECO_RC)/extracted,openroad -no_init -threads $(THREADS) -exit $(LAYOUT_DIR)/rc_fit.tcl)
	$(call rc_run,reference,reference,RC_FIT_DB=$(ECO_DB) RC_FIT_SPEF=$(ECO_RC)/extracted.spef RC_FIT_OUT=$(ECO_RC)/reference)

# fails on a signal net without stored global routes
$(ECO_RC_ROUTES): $(ECO_STAMP) $(ECO_TESTS_DIR)/eco_global_route.tcl
	@mkdir -p $(@D)
	@start=$$(date +%s); ROUTE_DB=$(ECO_DB) ROUTE_OUT=$(@D)/global_route_new.odb \
	  $(call layout_run,$(ECO_TESTS_DIR)/eco_global_route.tcl) > $(@D)/global_route.log 2>&1 \
	  || { tail -20 $(@D)/global_route.log; exit 1; }; echo "global route took $$(( $$(date +%s) - start )) s"
	@grep "FLW-102[01]" $(@D)/global_route.log
	@mv -f $(@D)/global_route_new.odb $@

eco-rc-check: $(ECO_RC)/reference.ends $(ECO_RC_ROUTES) $(RC_LAYERS) $(LAYOUT_DIR)/rc_compare.py
	$(call rc_measure,$(RC_LAYERS),$(ECO_RC)/fresh,global_routing,RC_FIT_DB=$(ECO_RC_ROUTES))
	-@$(rc_compare) --estimate $(ECO_RC)/fresh --name "fresh global route, not judged"
	$(call rc_measure,$(RC_LAYERS),$(ECO_RC)/committed,global_routing)
	@$(rc_compare) --estimate $(ECO_RC)/committed --name flow/layer_rc.tcl

# every layer's capacitance raised by a quarter
eco-rc-check-case: $(ECO_RC)/reference.ends $(ECO_RC_ROUTES) $(RC_LAYERS) $(LAYOUT_DIR)/rc_compare.py
	@mkdir -p $(ECO_RC)/cases
	$(PYTHON) $(ECO_TESTS_DIR)/cases/scaled_layer_rc.py $(RC_LAYERS) 1.25 $(ECO_RC)/cases/scaled_layer_rc.tcl
	$(call rc_measure,$(ECO_RC)/cases/scaled_layer_rc.tcl,$(ECO_RC)/cases/scaled_layer_rc,global_routing)
	$(call failing_check,$(rc_compare) --estimate $(ECO_RC)/cases/scaled_layer_rc --name scaled,$(ECO_RC)/cases/scaled_layer_rc_check,FAIL overall capacitance error)

# every check and its case, one after the other, so that no two equivalence jobs share the machine
ECO_CHECK_TARGETS = eco-screen eco-screen-case eco-layout-check eco-layout-check-case eco-cell-check eco-cell-check-case eco-equiv eco-equiv-case \
  eco-scan-sim eco-scan-sim-case eco-xsim eco-xsim-case eco-rc-check eco-rc-check-case
eco-own-checks:
	$(MAKE) --no-print-directory -k -j1 $(ECO_CHECK_TARGETS)
