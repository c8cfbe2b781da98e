# Hand-off views of the routed block for the chip. Include after flow/flow.mk.
# Each view restarts only when the content of its inputs or settings changed.

HANDOFF_DIR ?= $(PROJECT_DIR)/build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_STAMPS = $(HANDOFF_WORK)/stamps
HANDOFF_LOGS = $(HANDOFF_WORK)/logs
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
FINAL_DB = $(LAYOUT_RESULTS)/6_final.odb

$(FINAL_DB): $(FINAL_GDS)
	@test -f $@

# corners: the kit's libraries, and the platform's one set of extraction rules, which the flow's final
# extraction applies at every corner
HANDOFF_LIBS_slow = $(KIT_SLOW_LIBS)
HANDOFF_LIBS_typical = $(KIT_CELL_LIB)_typ_1p20V_25C.lib \
  $(foreach sram,$(KIT_SRAMS),$(KIT_SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
HANDOFF_LIBS_fast = $(KIT_FAST_LIBS)
HANDOFF_RULES_slow = $(KIT_PLATFORM)/rcx_patterns.rules
HANDOFF_RULES_typical = $(KIT_PLATFORM)/rcx_patterns.rules
HANDOFF_RULES_fast = $(KIT_PLATFORM)/rcx_patterns.rules

HANDOFF_SDC = $(HANDOFF_WORK)/rp3mux_views.sdc
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/rp3mux,.gds .lef .v) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rp3mux_$(corner).lib $(HANDOFF_DIR)/rp3mux_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/rp3mux_$(mode).sdc) $(HANDOFF_DIR)/rp3mux_common.sdc
HANDOFF_CHECKS = $(HANDOFF_WORK)/lef_check.txt $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/lib_check_$(corner).txt)

.PHONY: handoff handoff-check-case
handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@cat $(HANDOFF_CHECKS)

# $(call handoff_run,SCRIPT,LOG,SETTINGS) runs a layout script on the routed design and shows the end of
# its log if it fails
handoff_run = @mkdir -p $(HANDOFF_LOGS); start=$$(date +%s); \
  $(3) $(call layout_run,$(1)) > $(HANDOFF_LOGS)/$(2).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(2).log; exit 1; }; \
  echo "$(2) took $$(( $$(date +%s) - start )) s"

# copies: merged GDS, final netlist, and the mode constraints with the file that they source
define handoff_copy
$(HANDOFF_STAMPS)/$(notdir $(2)).sha: $(1) FORCE
	$$(call content_stamp,copy)
$(2): $(HANDOFF_STAMPS)/$(notdir $(2)).sha
	cp $(1) $$@.new
	@mv -f $$@.new $$@
endef
$(eval $(call handoff_copy,$(FINAL_GDS),$(HANDOFF_DIR)/rp3mux.gds))
$(eval $(call handoff_copy,$(FINAL_NETLIST),$(HANDOFF_DIR)/rp3mux.v))
$(foreach sdc,$(HANDOFF_MODES) common,$(eval $(call handoff_copy,$(PROJECT_DIR)/constraints/rp3mux_$(sdc).sdc,$(HANDOFF_DIR)/rp3mux_$(sdc).sdc)))

# abstract
$(HANDOFF_STAMPS)/lef.sha: $(FINAL_DB) $(LAYOUT_DIR)/handoff_lef.tcl $(TOOLS_DIR)/tools.mk FORCE
	$(call content_stamp,$(LAYOUT_VERSION))
$(HANDOFF_DIR)/rp3mux.lef: $(HANDOFF_STAMPS)/lef.sha
	$(call handoff_run,$(LAYOUT_DIR)/handoff_lef.tcl,lef,HANDOFF_DB=$(FINAL_DB) HANDOFF_LEF=$@.new)
	@mv -f $@.new $@

# constraints of the timing views: the flow's functional constraints without the outside driver and the
# clock uncertainty, which the chip's own constraints give
$(HANDOFF_STAMPS)/views_sdc.sha: $(LAYOUT_DIR)/views_sdc.py $(SDC_FILES) FORCE
	$(call content_stamp,views)
$(HANDOFF_SDC): $(HANDOFF_STAMPS)/views_sdc.sha
	$(PYTHON) $(LAYOUT_DIR)/views_sdc.py $(FLOW_SDC) $@

# parasitics and timing view of each corner, each in a session of its own: with several corners loaded,
# a view can take another corner's clock-to-output
define handoff_corner
$(HANDOFF_STAMPS)/spef_$(1).sha: $(FINAL_DB) $(LAYOUT_DIR)/handoff_spef.tcl $(HANDOFF_RULES_$(1)) $(TOOLS_DIR)/tools.mk FORCE
	$$(call content_stamp,$(1) $(LAYOUT_VERSION))
$(HANDOFF_DIR)/rp3mux_$(1).spef: $(HANDOFF_STAMPS)/spef_$(1).sha
	$$(call handoff_run,$(LAYOUT_DIR)/handoff_spef.tcl,spef_$(1),HANDOFF_DB=$(FINAL_DB) HANDOFF_CORNER=$(1) \
	  HANDOFF_RULES=$(HANDOFF_RULES_$(1)) HANDOFF_SPEF=$$@.new)
	@mv -f $$@.new $$@

$(HANDOFF_STAMPS)/lib_$(1).sha: $(FINAL_DB) $(HANDOFF_DIR)/rp3mux_$(1).spef $(HANDOFF_SDC) $(HANDOFF_LIBS_$(1)) \
    $(LAYOUT_DIR)/handoff_lib.tcl /opt/signoff/sdc.tcl $(TOOLS_DIR)/tools.mk FORCE
	$$(call content_stamp,$(1) $(LAYOUT_VERSION))
$(HANDOFF_DIR)/rp3mux_$(1).lib: $(HANDOFF_STAMPS)/lib_$(1).sha
	$$(call handoff_run,$(LAYOUT_DIR)/handoff_lib.tcl,lib_$(1),HANDOFF_DB=$(FINAL_DB) HANDOFF_CORNER=$(1) \
	  HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" HANDOFF_SPEF=$(HANDOFF_DIR)/rp3mux_$(1).spef HANDOFF_SDC=$(HANDOFF_SDC) \
	  HANDOFF_SDC_READ=$(HANDOFF_WORK)/rp3mux_$(1)_read.sdc.new HANDOFF_LIB=$$@.new)
	@mv -f $(HANDOFF_WORK)/rp3mux_$(1)_read.sdc.new $(HANDOFF_WORK)/rp3mux_$(1)_read.sdc
	@mv -f $$@.new $$@

$(HANDOFF_WORK)/rp3mux_$(1)_read.sdc: $(HANDOFF_DIR)/rp3mux_$(1).lib
	@test -f $$@

$(HANDOFF_WORK)/lib_check_$(1).txt: $(HANDOFF_DIR)/rp3mux_$(1).lib $(HANDOFF_WORK)/rp3mux_$(1)_read.sdc \
    $(HANDOFF_DIR)/rp3mux.v $(LAYOUT_DIR)/handoff_lib_ports.tcl $(LAYOUT_DIR)/check_handoff.py
	$$(call kept_check,$$(call lib_check_run,$$<,$$(word 2,$$^),$$(basename $$@)))
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

# checks: the abstract as OpenROAD reads it with the technology LEF, and each timing view as OpenSTA reads
# it, against the ports of the final netlist; $(call lef_check_run,LEF,STEM) and
# $(call lib_check_run,LIB,SDC,STEM) fail on any fault
lef_check_run = { CHECK_TECH_LEF=$(KIT_TECH_LEF) CHECK_LEF=$(1) CHECK_CELL=rp3mux CHECK_PINS=$(2).pins \
  openroad -no_init -threads 1 -exit $(LAYOUT_DIR)/handoff_lef_pins.tcl > $(2).log 2>&1 \
  || { tail -5 $(2).log; echo "FAIL lef check: OpenROAD could not read $(1)"; false; }; } \
  && $(PYTHON) $(LAYOUT_DIR)/check_handoff.py lef --netlist $(HANDOFF_DIR)/rp3mux.v --pins $(2).pins \
  --supply-layer TopMetal1 --name $(notdir $(1))
lib_check_run = { CHECK_LIB=$(1) CHECK_CELL=rp3mux CHECK_PORTS=$(3).ports \
  sta -no_init -exit $(LAYOUT_DIR)/handoff_lib_ports.tcl > $(3).log 2>&1 \
  || { tail -5 $(3).log; echo "FAIL lib check: OpenSTA could not read $(1)"; false; }; } \
  && $(PYTHON) $(LAYOUT_DIR)/check_handoff.py lib --netlist $(HANDOFF_DIR)/rp3mux.v --ports $(3).ports --sdc $(2) \
  --name $(notdir $(1))

# $(call kept_check,COMMAND) keeps the target only if the check passes, and shows why it failed
kept_check = @{ $(1); } > $@.new; if [ $$? = 0 ]; then mv -f $@.new $@; else cat $@.new; exit 1; fi

$(HANDOFF_WORK)/lef_check.txt: $(HANDOFF_DIR)/rp3mux.lef $(HANDOFF_DIR)/rp3mux.v $(KIT_TECH_LEF) \
    $(LAYOUT_DIR)/handoff_lef_pins.tcl $(LAYOUT_DIR)/check_handoff.py
	$(call kept_check,$(call lef_check_run,$<,$(basename $@)))

# $(call failing_check,COMMAND,STEM,EXPECTED) passes only if the check fails with the expected FAIL line
define failing_check
	@if { $(1); } > $(2).txt; then cat $(2).txt; echo "the check passed the bad input"; exit 1; \
	  elif grep "$(3)" $(2).txt; then echo "the check fails on the bad input, as it must"; \
	  else cat $(2).txt; echo "the check did not fail on the bad input as expected"; exit 1; fi
endef

# the checks must fail on an abstract without the pin frm_rx and on a slow view whose input up_rx_valid
# lost its arcs
DROPPED_PIN = $(HANDOFF_WORK)/cases/dropped_pin
UNTIMED_PORT = $(HANDOFF_WORK)/cases/untimed_port
handoff-check-case: $(HANDOFF_DIR)/rp3mux.lef $(HANDOFF_DIR)/rp3mux_slow.lib $(HANDOFF_WORK)/rp3mux_slow_read.sdc \
    $(HANDOFF_DIR)/rp3mux.v
	@mkdir -p $(dir $(DROPPED_PIN))
	$(PYTHON) $(PROJECT_DIR)/tests/cases/dropped_pin.py $(HANDOFF_DIR)/rp3mux.lef frm_rx $(DROPPED_PIN).lef
	$(call failing_check,$(call lef_check_run,$(DROPPED_PIN).lef,$(DROPPED_PIN)),$(DROPPED_PIN),FAIL port frm_rx)
	$(PYTHON) $(PROJECT_DIR)/tests/cases/untimed_port.py $(HANDOFF_DIR)/rp3mux_slow.lib up_rx_valid $(UNTIMED_PORT).lib
	$(call failing_check,$(call lib_check_run,$(UNTIMED_PORT).lib,$(HANDOFF_WORK)/rp3mux_slow_read.sdc,$(UNTIMED_PORT)),$(UNTIMED_PORT),FAIL input up_rx_valid)
