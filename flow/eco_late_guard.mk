# Late-read guard on its own: the gates that the stage places for each buffer's guard, and the spare map that
# compares the patch with the spare cells near its cones. Included by flow/eco_late.mk.

GUARD_BUILD = $(LATE_BUILD)/guard
GUARD_NETLIST = $(GUARD_BUILD)/read_guard.v
GUARD_SOURCES = $(LATE_SOURCES)/rtl/rp3mux_pkg.sv $(LATE_SOURCES)/rtl/read_guard.sv

# The block's constraints name ports that the guard lacks, so the guard is timed on a virtual clock of the
# block's period. Its inputs arrive about 3.8 ns after the edge at slow (2.0 ns of clock insertion, the staging
# flip-flop and the newest-sequence mux), and its output passes three gates to the late flip-flop and the void
# register. With 2.0 and 2.5 ns here the placed guard took 9.7 ns at slow on rp3mux_deep; 3.0 and 3.0 ns leave
# the guard 1.9 ns in synthesis, and the stage sizes its cells after placement.
GUARD_SDC = $(GUARD_BUILD)/read_guard.sdc
GUARD_INPUT_DELAY = 3.0
GUARD_OUTPUT_DELAY = 3.0
define GUARD_CONSTRAINTS
create_clock -name clk -period $(BLOCK_PERIOD)
set_clock_uncertainty -setup 0.25 [all_clocks]
set_input_delay -clock clk -max $(GUARD_INPUT_DELAY) [all_inputs]
set_input_delay -clock clk -min 0.0 [all_inputs]
set_output_delay -clock clk -max $(GUARD_OUTPUT_DELAY) [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_1 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
endef
export GUARD_CONSTRAINTS
BLOCK_PERIOD = $(shell sed -n 's/^set period \([0-9.]*\)$$/\1/p' $(FLOW_SDC))

$(GUARD_SDC): $(FLOW_SDC) $(LAYOUT_DIR)/eco_late_guard.mk FORCE
	@test -n "$(BLOCK_PERIOD)" || { echo "no period in $(FLOW_SDC)"; exit 1; }
	@mkdir -p $(@D)
	@printf '%s\n' "$$GUARD_CONSTRAINTS" > $@

# the patched copy's guard with the block's define, through the release's synthesis script and cell lists
$(GUARD_SOURCES): $(LATE_SOURCES)/design.json
	@test -f $@ || { echo "$@ is not in the patched copy"; exit 1; }
$(GUARD_BUILD)/stamps/synth.sha: $(GUARD_SOURCES) $(GUARD_SDC) $(TOOLS_DIR)/synth.tcl $(CELL_LIST_FILES) FORCE
	$(call content_stamp,guard $(DESIGN_DEFINES) $(SYNTHESIS_VERSION))

$(GUARD_NETLIST): private DESIGN_TOP = read_guard
$(GUARD_NETLIST): $(GUARD_BUILD)/stamps/synth.sha
	@mkdir -p $(@D)
	@printf '%s\n' $(DEFINE_LINES) $(GUARD_SOURCES) > $(@D)/sources.f
	@echo "synthesis of the late-read guard: log in $(@D)/synth.log"
	@$(call synthesis_run,$(@D)/sources.f,$(GUARD_SDC),$(CELL_LISTS),$(@D)) || { tail -20 $(@D)/synth.log; exit 1; }
	@test -s $@ || { echo "no netlist $@"; exit 1; }

.PHONY: late-guard
late-guard: $(GUARD_NETLIST)

# spare map: the patch's cells by cone and kind against the spare groups within reach of each cone
SPARE_MAP = $(GUARD_BUILD)/spare_map.txt
$(SPARE_MAP): $(GUARD_NETLIST) $(FINAL_DEF) $(LAYOUT_RESULTS)/6_final.sdc $(LAYOUT_DIR)/eco_late_logic.tcl \
    $(LAYOUT_DIR)/eco_late_spares.tcl
	SPARE_LIBS="$(KIT_SLOW_LIBS)" SPARE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEFS)" SPARE_DEF=$(FINAL_DEF) \
	  SPARE_SDC=$(LAYOUT_RESULTS)/6_final.sdc SPARE_LOGIC=$(LAYOUT_DIR)/eco_late_logic.tcl SPARE_REPORT=$@.new \
	  LATE_GUARD_NETLIST=$(GUARD_NETLIST) $(call layout_run,$(LAYOUT_DIR)/eco_late_spares.tcl) > $(GUARD_BUILD)/spare_map.log 2>&1 \
	  || { tail -20 $(GUARD_BUILD)/spare_map.log; exit 1; }
	@mv -f $@.new $@

.PHONY: eco-late-spares
eco-late-spares: $(SPARE_MAP)
	@cat $<
