# Scan shift of the placed netlist and X simulation of the RTL. Include after flow/flow.mk.

TESTS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(TOOLS_DIR)/simulation.mk

DFT_BUILD ?= $(PROJECT_DIR)/build/dft$(BLOCK_SUFFIX)

# models: cells from the kit's Liberty for the netlist, the kit's Verilog for the cells that the RTL
# instantiates, and the memories' functional models
KIT_CELL_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAM_MODELS = $(KIT_SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach sram,$(KIT_SRAMS),$(KIT_SRAM_DIR)/verilog/$(sram).v)
CELL_MODELS = $(DFT_BUILD)/sg13g2_cells.v
PLACED_NETLIST = $(DFT_BUILD)/$(DESIGN_TOP)_placed.v
SCAN_CHAIN_LIST = $(LAYOUT_REPORTS)/scan_chains.txt
SCAN_CHAIN_MEMBERS = $(LAYOUT_RESULTS)/scan_chains.tsv
SCAN_MARGIN ?= 100
XSIM_CYCLES ?= 400

.PHONY: scan-sim scan-sim-case xsim xsim-case

# Flip-flops from Liberty are nonblocking processes, so a bit cannot race through a flip-flop whose clock
# comes later in the same time step, as it can with zero-delay primitives behind clock buffers.
$(CELL_MODELS): $(KIT_CELL_LIB)_slow_1p08V_125C.lib
	@mkdir -p $(@D)
	yosys -q -l $(DFT_BUILD)/cell_models.log -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@.new"
	@mv -f $@.new $@

$(PLACED_NETLIST): $(PLACED_DEF) $(TESTS_DIR)/write_netlist.tcl
	@mkdir -p $(@D)
	@NETLIST_DB=$(PLACE_DB) NETLIST_OUT=$@.new $(call layout_run,$(TESTS_DIR)/write_netlist.tcl) \
	  > $(DFT_BUILD)/placed_netlist.log 2>&1 || { tail -20 $(DFT_BUILD)/placed_netlist.log; exit 1; }
	@mv -f $@.new $@

# $(call sim_sources,FILE,NETLIST OR SOURCES) lists the models and the design for the simulator; the benches
# instantiate the block's top by DUT_TOP
sim_sources = printf '%s\n' +define+FUNCTIONAL +define+DUT_TOP=$(DESIGN_TOP) $(DEFINE_LINES) $(2) > $(1)

# $(call judged_simulation,CHECK,SOURCES,TOP,PLUSARGS,LOG) passes on exit 0 with the bench's PASS line, and
# fails on anything else: a FAIL line, an error, a crash or no verdict
define judged_simulation
	@start=$$(date +%s); $(call simulation_run,$(2),$(3),$(5),$(4)); status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); grep "^$(1)" $(5); \
	  if [ $$status = 0 ] && grep -q "^$(1) PASS" $(5); then echo "$(1) took $$seconds s, log in $(5)"; \
	  else grep -q "^$(1) FAIL" $(5) || { tail -20 $(5); echo "$(1) FAIL: exit $$status after $$seconds s, no verdict"; }; \
	  exit 1; fi
endef

# $(call failing_simulation,CHECK,SOURCES,TOP,PLUSARGS,LOG,EXPECTED) passes only if the check fails with
# the expected text in its FAIL line
define failing_simulation
	@start=$$(date +%s); $(call simulation_run,$(2),$(3),$(5),$(4)); status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); grep "^$(1)" $(5); \
	  if [ $$status != 0 ] && grep "^$(1) FAIL" $(5) | grep -q "$(6)"; then \
	    echo "$(1) fails on the bad input after $$seconds s, as it must"; \
	  else tail -5 $(5); echo "$(1) did not fail on the bad input as expected (exit $$status)"; exit 1; fi
endef

# scan shift through all eight chains of the placed design
scan-sim: $(CELL_MODELS) $(PLACED_NETLIST)
	@$(call sim_sources,$(DFT_BUILD)/scan_sim.f,$(CELL_MODELS) $(KIT_SRAM_MODELS) $(PLACED_NETLIST) \
	  $(TESTS_DIR)/scan_shift_tb.sv)
	$(call judged_simulation,scan-sim,$(DFT_BUILD)/scan_sim.f,scan_shift_tb,+chains=$(SCAN_CHAIN_LIST) \
	  +margin=$(SCAN_MARGIN),$(DFT_BUILD)/scan_sim.log)

# the scan inputs of position 100 of chain 2 and position 300 of chain 5 swapped
scan-sim-case: $(CELL_MODELS) $(PLACED_NETLIST)
	@$(PYTHON) $(TESTS_DIR)/cases/swapped_scan.py $(PLACED_NETLIST) $(SCAN_CHAIN_MEMBERS) \
	  $(DFT_BUILD)/$(DESIGN_TOP)_swapped_scan.v 2:100 5:300
	@$(call sim_sources,$(DFT_BUILD)/scan_sim_case.f,$(CELL_MODELS) $(KIT_SRAM_MODELS) \
	  $(DFT_BUILD)/$(DESIGN_TOP)_swapped_scan.v $(TESTS_DIR)/scan_shift_tb.sv)
	$(call failing_simulation,scan-sim,$(DFT_BUILD)/scan_sim_case.f,scan_shift_tb,+chains=$(SCAN_CHAIN_LIST) \
	  +margin=$(SCAN_MARGIN),$(DFT_BUILD)/scan_sim_case.log,chains 2 5 wrong)

# the RTL from an unknown state through both resets
XSIM_MODELS = $(KIT_CELL_VERILOG)/sg13g2_udp.v $(KIT_CELL_VERILOG)/sg13g2_stdcell.v $(KIT_SRAM_MODELS)
xsim_sources = $(call sim_sources,$(1),$(XSIM_MODELS) $(addprefix +incdir+,$(DESIGN_INCLUDES)) $(2) \
  $(TESTS_DIR)/xsim_tb.sv)

xsim:
	@test -n "$(DESIGN_FILES)" || { echo "xsim FAIL: no design sources in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(DFT_BUILD)
	@$(call xsim_sources,$(DFT_BUILD)/xsim.f,$(DESIGN_FILES))
	$(call judged_simulation,xsim,$(DFT_BUILD)/xsim.f,xsim_tb,+cycles=$(XSIM_CYCLES),$(DFT_BUILD)/xsim.log)

# the self-test's done register without its reset
XSIM_CASE_SOURCE = $(filter %/rtl/mbist.sv,$(DESIGN_FILES))
XSIM_CASE_COPY = $(DFT_BUILD)/cases/mbist.sv
xsim-case:
	@test -n "$(XSIM_CASE_SOURCE)" || { echo "no rtl/mbist.sv among the design sources"; exit 1; }
	@mkdir -p $(DFT_BUILD)/cases
	@$(PYTHON) $(TESTS_DIR)/cases/unreset_register.py $(XSIM_CASE_SOURCE) $(XSIM_CASE_COPY) done
	@$(call xsim_sources,$(DFT_BUILD)/xsim_case.f,$(patsubst $(XSIM_CASE_SOURCE),$(XSIM_CASE_COPY),$(DESIGN_FILES)))
	$(call failing_simulation,xsim,$(DFT_BUILD)/xsim_case.f,xsim_tb,+cycles=$(XSIM_CYCLES),$(DFT_BUILD)/xsim_case.log,bist_done)

# workload throughput at the smallest and largest table, from a copy of the top with the other default. The kit's
# models come last because their timescale directive would otherwise carry over into the bench, whose clocks then
# lose their picosecond offset.
SIZES_BUILD ?= $(PROJECT_DIR)/build/sizes$(BLOCK_SUFFIX)
TABLE_SIZES ?= 16 48
BENCH_FILES = $(PROJECT_DIR)/tb/mem_fault.sv $(PROJECT_DIR)/model/rp3mux_model.sv $(PROJECT_DIR)/tb/rp3mux_tb_pkg.sv $(PROJECT_DIR)/tb/rp3mux_tb.sv

.PHONY: throughput-sizes
throughput-sizes:
	@test -n "$(DESIGN_FILES)" || { echo "throughput-sizes FAIL: no design sources in $(DESIGN_JSON)"; exit 1; }
	@for size in $(TABLE_SIZES); do \
	  mkdir -p $(SIZES_BUILD)/$$size; \
	  sed -e "s/parameter int TABLE_ENTRIES = [0-9]*/parameter int TABLE_ENTRIES = $$size/" \
	    $(PROJECT_DIR)/rtl/rp3mux.sv > $(SIZES_BUILD)/$$size/rp3mux.sv; \
	  grep -q "TABLE_ENTRIES = $$size" $(SIZES_BUILD)/$$size/rp3mux.sv \
	    || { echo "throughput-sizes FAIL: no TABLE_ENTRIES default in rtl/rp3mux.sv"; exit 1; }; \
	  $(call sim_sources,$(SIZES_BUILD)/$$size/sources.f,+incdir+$(PROJECT_DIR)/model +incdir+$(PROJECT_DIR)/tb \
	    $(filter-out %/rp3mux.sv,$(DESIGN_FILES)) $(SIZES_BUILD)/$$size/rp3mux.sv $(BENCH_FILES) $(XSIM_MODELS)); \
	done
	@$(PYTHON) $(TESTS_DIR)/throughput_sizes.py --build $(SIZES_BUILD) --sizes $(TABLE_SIZES) \
	  --command '$(call simulation_run,SOURCES,rp3mux_tb,LOG,+test=workload +seed=1 +period_ns=8.138)'

# the throughput judge must fail a workload log whose downlink rate is over the bound
.PHONY: throughput-sizes-case
throughput-sizes-case:
	@mkdir -p $(SIZES_BUILD)
	@printf '%s\n' "FIGURE dl_cycles_per_msg 3.9000" "FIGURE ul_cycles_per_msg 3.8095" "FIGURE dl_lost_msgs 0" \
	  "FIGURE ul_lost_msgs 0" "FIGURE dl_latency_spread_cycles 0" "BENCH PASS" > $(SIZES_BUILD)/slow_workload.log
	@if $(PYTHON) $(TESTS_DIR)/throughput_sizes.py --build $(SIZES_BUILD) --sizes 0 --command true \
	  --log $(SIZES_BUILD)/slow_workload.log | grep "FAIL: dl_cycles_per_msg 3.9000 over 3.81"; then \
	  echo "throughput judge fails on a slow workload, as it must"; else echo "throughput judge passed a slow workload"; exit 1; fi

# earlier releases' RTL as patches on this rtl/, with their source lists, for the comparison of each with this
# source from reset; generated from the history. Release 1.3 is the commit that folded its revision register into
# rtl/ at 16'h0104, release 1.4 its design commit.
RELEASE13_RTL_COMMIT = 510d26d
RELEASE14_RTL_COMMIT = 955f62e

# $(call release_patch,NAME,RELEASE,COMMIT): the target NAME-patch
define release_patch
.PHONY: $(1)-patch
$(1)-patch:
	@mkdir -p $$(PROJECT_DIR)/tests/equiv
	@cd $$(PROJECT_DIR) && git diff --quiet HEAD -- rtl || { echo "rtl/ has changes that are not committed"; exit 1; }
	@{ echo "Generated by 'make $(1)-patch': rtl/ of this source to release $(2)'s RTL (commit $(3))."; \
	  echo "Applied by the equivalence check $(1)-equiv."; \
	  cd $$(PROJECT_DIR) && git diff --no-color --no-renames HEAD $(3) -- rtl; } > $$(PROJECT_DIR)/tests/equiv/release_$(subst .,_,$(2)).patch
	@{ echo "# Generated by 'make $(1)-patch': the sources of release $(2) (commit $(3)), in order"; \
	  cd $$(PROJECT_DIR) && git show $(3):design.json | $$(PYTHON) -c 'import json, sys; print("\n".join(json.load(sys.stdin)["files"]))'; } \
	  > $$(PROJECT_DIR)/tests/equiv/release_$(subst .,_,$(2)).files
	@grep -c '^diff --git' $$(PROJECT_DIR)/tests/equiv/release_$(subst .,_,$(2)).patch | sed 's/$$$$/ files differ/'
endef
$(eval $(call release_patch,release13,1.3,$(RELEASE13_RTL_COMMIT)))
$(eval $(call release_patch,release14,1.4,$(RELEASE14_RTL_COMMIT)))
