# Hand-off views of the routed block for the chip. Include after flow/flow.mk.
# The routed layout is read where the flow left it and never rebuilt from here. Each view restarts only when
# the content of its inputs or settings changed, and `make handoff` runs up to HANDOFF_JOBS sessions at once,
# each on one thread.

HANDOFF_DIR ?= $(PROJECT_DIR)/build/handoff$(BLOCK_SUFFIX)
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_STAMPS = $(HANDOFF_WORK)/stamps
HANDOFF_LOGS = $(HANDOFF_WORK)/logs
HANDOFF_JOBS ?= 4
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
FINAL_DB = $(LAYOUT_RESULTS)/6_final.odb

$(FINAL_DB): $(FINAL_GDS)
	@test -f $@

# the routed layout, and the stage databases of its run
HANDOFF_ROUTED = $(FINAL_DB) $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST)
HANDOFF_RUN = $(addprefix $(LAYOUT_RESULTS)/,1_synth.odb 2_floorplan.odb 3_place.odb 4_cts.odb 5_route.odb 6_final.odb)

# corners: the kit's libraries, and the extraction rules that sign-off also takes, with the capacitance
# scaled at slow and fast as sign-off scales it; resistance stays nominal at every corner
HANDOFF_LIBS_slow = $(KIT_SLOW_LIBS)
HANDOFF_LIBS_typical = $(KIT_CELL_LIB)_typ_1p20V_25C.lib \
  $(foreach sram,$(KIT_SRAMS),$(KIT_SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
HANDOFF_LIBS_fast = $(KIT_FAST_LIBS)
HANDOFF_SCALE_slow = 1.12
HANDOFF_SCALE_typical = 1.0
HANDOFF_SCALE_fast = 0.88
HANDOFF_RULES = $(KIT_PLATFORM)/rcx_patterns.rules
HANDOFF_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEFS)

# tolerances of the read-backs: a hand-off SDC against the mode's constraints and a timing model against flat
# timing in ns, each corner's parasitics against the typical ones times the corner's scale as a share
HANDOFF_SDC_TOLERANCE = 0.001
HANDOFF_MODEL_TOLERANCE = 0.010
HANDOFF_SPEF_TOLERANCE = 0.001

# technology set-up, cell lists, layer RC of the flow and the stage margin table
# the fitted layer values under the stages' estimates, for tools without the forecast from extraction rules
HANDOFF_LAYER_RC = $(or $(FLOW_LAYER_RC),$(LAYOUT_DIR)/layer_rc.tcl)
HANDOFF_MARGINS = $(PROJECT_DIR)/build/margins$(BLOCK_SUFFIX)/margins.txt
HANDOFF_TECH = $(KIT_TECH_LEF) $(HANDOFF_RULES) $(LAYOUT_DIR)/tracks.tcl
HANDOFF_CELL_LISTS = $(addprefix $(CELL_LISTS)/,excluded.txt clock_tree.txt hold_fix.txt)

HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).spef)
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(DESIGN_TOP),.gds .lef .v) $(HANDOFF_SPEFS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).lib \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(mode)_$(corner).sdc)) \
  $(HANDOFF_STAMPS)/copied.done
HANDOFF_CHECKS = $(HANDOFF_WORK)/lef_check.txt $(HANDOFF_WORK)/spef_check.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/lib_check_$(corner).txt $(HANDOFF_WORK)/model_check_$(corner).txt \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/sdc_check_$(mode)_$(corner).txt))
HANDOFF_MANIFEST = $(HANDOFF_DIR)/MANIFEST.txt

OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)
openroad_run = openroad -no_init -no_splash -threads 1 -exit $(1)
sta_run = sta -no_init -exit $(1)

.PHONY: handoff handoff-views handoff-check-case
handoff-views handoff-check-case: THREADS = 1
handoff:
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) THREADS=1 handoff-views

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@$(PYTHON) $(LAYOUT_DIR)/handoff_manifest.py --out $(HANDOFF_MANIFEST) --project $(PROJECT_DIR) \
	  --cell $(DESIGN_TOP) --run $(HANDOFF_RUN) --views $(HANDOFF_DIR) --checks $(HANDOFF_CHECKS) --margins $(HANDOFF_MARGINS)
	@cat $(HANDOFF_CHECKS)

# $(call handoff_stamp,SETTINGS,FILES) writes the target from the contents of FILES, which are read where they
# lie and never made from here, of its other prerequisites and of a text of settings, and leaves its date
# alone unless these changed
define handoff_stamp
	@mkdir -p $(@D)
	@for file in $(2); do test -f $$file || { echo "no $$file: the routed layout must be there first"; exit 1; }; done
	@( echo '$(strip $(1))'; sha256sum $(sort $(2) $(filter-out FORCE,$^)) ) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

# $(call handoff_session,COMMAND,LOG,SETTINGS) runs a tool's session and shows the end of its log if it fails
handoff_session = @mkdir -p $(HANDOFF_LOGS); start=$$(date +%s); \
  $(3) $(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(2).log; exit 1; }; \
  echo "$(2) took $$(( $$(date +%s) - start )) s"

$(HANDOFF_STAMPS)/routed.sha: FORCE
	$(call handoff_stamp,routed,$(HANDOFF_ROUTED))

# copies: merged GDS and final netlist
$(HANDOFF_DIR)/$(DESIGN_TOP).gds: $(HANDOFF_STAMPS)/routed.sha
	cp $(FINAL_GDS) $@.new
	@mv -f $@.new $@
$(HANDOFF_DIR)/$(DESIGN_TOP).v: $(HANDOFF_STAMPS)/routed.sha
	cp $(FINAL_NETLIST) $@.new
	@mv -f $@.new $@

# technology set-up, cell lists, layer RC and the stage margin table, which is left out where it is missing
$(HANDOFF_STAMPS)/copied.sha: $(HANDOFF_STAMPS)/routed.sha FORCE
	$(call handoff_stamp,$(HANDOFF_LAYER_RC) $(wildcard $(HANDOFF_MARGINS)),$(HANDOFF_TECH) $(HANDOFF_CELL_LISTS) \
	  $(HANDOFF_LAYER_RC) $(wildcard $(HANDOFF_MARGINS)))
$(HANDOFF_STAMPS)/copied.done: $(HANDOFF_STAMPS)/copied.sha
	@mkdir -p $(HANDOFF_DIR)/tech $(HANDOFF_DIR)/cells
	cp -L $(HANDOFF_TECH) $(HANDOFF_DIR)/tech/
	cp $(HANDOFF_CELL_LISTS) $(HANDOFF_DIR)/cells/
	cp $(HANDOFF_LAYER_RC) $(HANDOFF_DIR)/layer_rc.tcl
	@rm -f $(HANDOFF_DIR)/margins.txt
	$(if $(wildcard $(HANDOFF_MARGINS)),cp $(HANDOFF_MARGINS) $(HANDOFF_DIR)/margins.txt,@echo "no $(HANDOFF_MARGINS): the manifest says so")
	@touch $@

# abstract
$(HANDOFF_STAMPS)/lef.sha: $(HANDOFF_STAMPS)/routed.sha $(LAYOUT_DIR)/handoff_lef.tcl $(TOOLS_DIR)/tools.mk FORCE
	$(call handoff_stamp,$(LAYOUT_VERSION))
$(HANDOFF_DIR)/$(DESIGN_TOP).lef: $(HANDOFF_STAMPS)/lef.sha
	$(call handoff_session,$(call layout_run,$(LAYOUT_DIR)/handoff_lef.tcl),lef,HANDOFF_DB=$(FINAL_DB) HANDOFF_LEF=$@.new)
	@mv -f $@.new $@

# parasitics of the three corners from one extraction, read from the routed DEF because OpenROAD cannot read the
# flow's database
$(HANDOFF_STAMPS)/spef.sha: $(HANDOFF_STAMPS)/routed.sha $(LAYOUT_DIR)/handoff_spef.tcl $(HANDOFF_RULES) $(HANDOFF_LEFS) FORCE
	$(call handoff_stamp,$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_SCALE_$(corner))) $(OPENROAD_VERSION))
$(HANDOFF_SPEFS) &: $(HANDOFF_STAMPS)/spef.sha
	$(call handoff_session,$(call openroad_run,$(LAYOUT_DIR)/handoff_spef.tcl),spef,HANDOFF_LEFS="$(HANDOFF_LEFS)" \
	  HANDOFF_DEF=$(FINAL_DEF) HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_OUT=$(HANDOFF_DIR)/$(DESIGN_TOP) \
	  HANDOFF_SCALES="$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_SCALE_$(corner)))")
	@for spef in $(HANDOFF_SPEFS); do mv -f $$spef.new $$spef; done

# $(call handoff_constraints,NAME,CORNER,SDC,OUT): the budgets from the mean clock arrival as sign-off reads
# them on the routed block at the corner, and a copy of the constraints with those budgets written out
define handoff_constraints
$(HANDOFF_STAMPS)/sdc_$(1)_$(2).sha: $(HANDOFF_STAMPS)/routed.sha $(HANDOFF_DIR)/$(DESIGN_TOP)_$(2).spef $(3) \
    $(PROJECT_DIR)/constraints/rp3mux_common.sdc /opt/signoff/sdc.tcl $(HANDOFF_LIBS_$(2)) $(HANDOFF_LEFS) \
    $(LAYOUT_DIR)/handoff_sdc.tcl $(LAYOUT_DIR)/handoff_sdc_ports.tcl FORCE
	$$(call handoff_stamp,$(OPENROAD_VERSION))
$(HANDOFF_WORK)/sdc_$(1)_$(2).references: $(HANDOFF_STAMPS)/sdc_$(1)_$(2).sha
	$$(call handoff_session,$$(call openroad_run,$(LAYOUT_DIR)/handoff_sdc.tcl),sdc_$(1)_$(2),HANDOFF_LIBS="$(HANDOFF_LIBS_$(2))" \
	  HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DEF=$(FINAL_DEF) HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN_TOP)_$(2).spef \
	  HANDOFF_MODE_SDC=$(3) HANDOFF_APPLIED=$(HANDOFF_WORK)/sdc_$(1)_$(2)_mode.sdc \
	  HANDOFF_PORTS=$(HANDOFF_WORK)/sdc_$(1)_$(2)_mode.ports HANDOFF_REFERENCES=$$@.new)
	@mv -f $$@.new $$@
$(4): $(HANDOFF_WORK)/sdc_$(1)_$(2).references $(LAYOUT_DIR)/views_sdc.py
	$(PYTHON) $(LAYOUT_DIR)/views_sdc.py $(3) $$< $(2) $$@.new
	@mv -f $$@.new $$@
endef
handoff_mode_sdc = $(PROJECT_DIR)/constraints/rp3mux_$(1).sdc
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,$(mode),$(corner),$(call \
  handoff_mode_sdc,$(mode)),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(mode)_$(corner).sdc))))

# constraints of the timing views: the flow's, whose scan enable is free so that the scan paths get arcs, without
# the outside driver, the clock uncertainty and the derates, which the chip's own constraints give. Their budgets
# take the functional mode's reference registers, because holding the scan enable leaves the clock tree alone.
define handoff_views_sdc
$(HANDOFF_WORK)/$(DESIGN_TOP)_views_$(1).sdc: $(HANDOFF_WORK)/sdc_func_$(1).references $(FLOW_SDC) $(LAYOUT_DIR)/views_sdc.py
	$(PYTHON) $(LAYOUT_DIR)/views_sdc.py $(FLOW_SDC) $$< $(1) $$@.new --views
	@mv -f $$@.new $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_views_sdc,$(corner))))

# timing view of each corner, each in a session of its own: with several corners loaded, a view can take
# another corner's clock-to-output
define handoff_corner
$(HANDOFF_STAMPS)/lib_$(1).sha: $(HANDOFF_STAMPS)/routed.sha $(HANDOFF_DIR)/$(DESIGN_TOP)_$(1).spef \
    $(HANDOFF_WORK)/$(DESIGN_TOP)_views_$(1).sdc $(HANDOFF_LIBS_$(1)) $(LAYOUT_DIR)/handoff_lib.tcl $(TOOLS_DIR)/tools.mk FORCE
	$$(call handoff_stamp,$(1) $(LAYOUT_VERSION))
$(HANDOFF_DIR)/$(DESIGN_TOP)_$(1).lib: $(HANDOFF_STAMPS)/lib_$(1).sha
	$$(call handoff_session,$$(call layout_run,$(LAYOUT_DIR)/handoff_lib.tcl),lib_$(1),HANDOFF_DB=$(FINAL_DB) \
	  HANDOFF_CELL=$(DESIGN_TOP) HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN_TOP)_$(1).spef \
	  HANDOFF_SDC=$(HANDOFF_WORK)/$(DESIGN_TOP)_views_$(1).sdc HANDOFF_SDC_READ=$(HANDOFF_WORK)/$(DESIGN_TOP)_views_$(1)_read.sdc.new \
	  HANDOFF_LIB=$$@.new)
	@mv -f $(HANDOFF_WORK)/$(DESIGN_TOP)_views_$(1)_read.sdc.new $(HANDOFF_WORK)/$(DESIGN_TOP)_views_$(1)_read.sdc
	@mv -f $$@.new $$@

$(HANDOFF_WORK)/$(DESIGN_TOP)_views_$(1)_read.sdc: $(HANDOFF_DIR)/$(DESIGN_TOP)_$(1).lib
	@test -f $$@

$(HANDOFF_WORK)/lib_check_$(1).txt: $(HANDOFF_DIR)/$(DESIGN_TOP)_$(1).lib $(HANDOFF_WORK)/$(DESIGN_TOP)_views_$(1)_read.sdc \
    $(HANDOFF_DIR)/$(DESIGN_TOP).v $(LAYOUT_DIR)/handoff_lib_ports.tcl $(LAYOUT_DIR)/check_handoff.py
	$$(call kept_check,$$(call lib_check_run,$$<,$$(word 2,$$^),$$(basename $$@)))

# flat timing of the block at the corner, from the netlist and the corner's parasitics
$(HANDOFF_WORK)/flat_$(1).ports: $(HANDOFF_DIR)/$(DESIGN_TOP).v $(HANDOFF_DIR)/$(DESIGN_TOP)_$(1).spef \
    $(HANDOFF_WORK)/$(DESIGN_TOP)_views_$(1).sdc $(LAYOUT_DIR)/check_handoff_sdc.tcl $(LAYOUT_DIR)/handoff_sdc_ports.tcl
	$$(call handoff_session,$$(call sta_run,$(LAYOUT_DIR)/check_handoff_sdc.tcl),flat_$(1),CHECK_LIBS="$(HANDOFF_LIBS_$(1))" \
	  CHECK_NETLIST=$(HANDOFF_DIR)/$(DESIGN_TOP).v CHECK_CELL=$(DESIGN_TOP) CHECK_SPEF=$(HANDOFF_DIR)/$(DESIGN_TOP)_$(1).spef \
	  CHECK_SDC=$(HANDOFF_WORK)/$(DESIGN_TOP)_views_$(1).sdc CHECK_APPLIED=$(HANDOFF_WORK)/flat_$(1).sdc CHECK_PORTS=$$@.new)
	@mv -f $$@.new $$@

$(HANDOFF_WORK)/model_check_$(1).txt: $(HANDOFF_DIR)/$(DESIGN_TOP)_$(1).lib $(HANDOFF_WORK)/flat_$(1).ports \
    $(HANDOFF_WORK)/$(DESIGN_TOP)_chip.v $(LAYOUT_DIR)/check_handoff_sdc.tcl $(LAYOUT_DIR)/check_handoff.py
	$$(call kept_check,$$(call model_check_run,$$<,$(1),$$(basename $$@)))
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

# $(call handoff_sdc_check,MODE,CORNER)
define handoff_sdc_check
$(HANDOFF_WORK)/sdc_check_$(1)_$(2).txt: $(HANDOFF_DIR)/$(DESIGN_TOP)_$(1)_$(2).sdc $(HANDOFF_WORK)/sdc_$(1)_$(2).references \
    $(HANDOFF_DIR)/$(DESIGN_TOP).v $(HANDOFF_DIR)/$(DESIGN_TOP)_$(2).spef $(LAYOUT_DIR)/check_handoff_sdc.tcl \
    $(LAYOUT_DIR)/handoff_sdc_ports.tcl $(LAYOUT_DIR)/check_handoff.py
	$$(call kept_check,$$(call sdc_check_run,$$<,$(1),$(2),$$(basename $$@)))
endef
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_check,$(mode),$(corner)))))

# the block as one instance, for its timing model read as a black box
$(HANDOFF_WORK)/$(DESIGN_TOP)_chip.v: $(HANDOFF_DIR)/$(DESIGN_TOP).v $(LAYOUT_DIR)/check_handoff.py
	$(PYTHON) $(LAYOUT_DIR)/check_handoff.py wrapper --top $(DESIGN_TOP) --wrapper-top $(DESIGN_TOP)_chip --netlist $< --out $@

# checks, each read by another tool than the one that wrote the view. $(call lef_check_run,LEF,STEM): OpenROAD
# reads the abstract beside the technology LEF, and the abstract is parsed against the routed DEF's pins.
# $(call lib_check_run,LIB,SDC,STEM): OpenSTA reads the timing view, against the netlist's ports.
# $(call model_check_run,LIB,CORNER,STEM): OpenSTA times the timing view as a black box, against flat timing.
# $(call sdc_check_run,SDC,MODE,CORNER,STEM): OpenSTA reads a hand-off SDC, against the mode's constraints with
# sign-off's budgets. Each fails on any fault.
lef_check_run = { CHECK_TECH_LEF=$(KIT_TECH_LEF) CHECK_LEF=$(1) CHECK_CELL=$(DESIGN_TOP) CHECK_PINS=$(2).pins \
  openroad -no_init -threads 1 -exit $(LAYOUT_DIR)/handoff_lef_pins.tcl > $(2).log 2>&1 \
  || { tail -5 $(2).log; echo "FAIL lef check: OpenROAD could not read $(1)"; false; }; } \
  && $(PYTHON) $(LAYOUT_DIR)/check_handoff.py lef --top $(DESIGN_TOP) --netlist $(HANDOFF_DIR)/$(DESIGN_TOP).v --pins $(2).pins --lef $(1) \
  --def $(FINAL_DEF) --supply-layer TopMetal1 --name $(notdir $(1))
lib_check_run = { CHECK_LIB=$(1) CHECK_CELL=$(DESIGN_TOP) CHECK_PORTS=$(3).ports \
  sta -no_init -exit $(LAYOUT_DIR)/handoff_lib_ports.tcl > $(3).log 2>&1 \
  || { tail -5 $(3).log; echo "FAIL lib check: OpenSTA could not read $(1)"; false; }; } \
  && $(PYTHON) $(LAYOUT_DIR)/check_handoff.py lib --top $(DESIGN_TOP) --netlist $(HANDOFF_DIR)/$(DESIGN_TOP).v --ports $(3).ports --sdc $(2) \
  --name $(notdir $(1))
model_check_run = { CHECK_LIBS=$(1) CHECK_NETLIST=$(HANDOFF_WORK)/$(DESIGN_TOP)_chip.v CHECK_CELL=$(DESIGN_TOP)_chip CHECK_SPEF= \
  CHECK_SDC=$(HANDOFF_WORK)/$(DESIGN_TOP)_views_$(2).sdc CHECK_APPLIED=$(3).sdc CHECK_PORTS=$(3).ports \
  $(call sta_run,$(LAYOUT_DIR)/check_handoff_sdc.tcl) > $(3).log 2>&1 \
  || { tail -5 $(3).log; echo "FAIL model check: OpenSTA could not time $(1)"; false; }; } \
  && $(PYTHON) $(LAYOUT_DIR)/check_handoff.py model --flat-ports $(HANDOFF_WORK)/flat_$(2).ports --model-ports $(3).ports \
  --sdc $(HANDOFF_WORK)/$(DESIGN_TOP)_views_$(2).sdc --tolerance $(HANDOFF_MODEL_TOLERANCE) --name $(notdir $(1))
sdc_check_run = { CHECK_LIBS="$(HANDOFF_LIBS_$(3))" CHECK_NETLIST=$(HANDOFF_DIR)/$(DESIGN_TOP).v CHECK_CELL=$(DESIGN_TOP) \
  CHECK_SPEF=$(HANDOFF_DIR)/$(DESIGN_TOP)_$(3).spef CHECK_SDC=$(1) CHECK_APPLIED=$(4).sdc CHECK_PORTS=$(4).ports \
  $(call sta_run,$(LAYOUT_DIR)/check_handoff_sdc.tcl) > $(4).log 2>&1 \
  || { tail -5 $(4).log; echo "FAIL sdc check: OpenSTA could not read $(1)"; false; }; } \
  && $(PYTHON) $(LAYOUT_DIR)/check_handoff.py sdc --sdc $(1) --mode $(PROJECT_DIR)/constraints/rp3mux_$(2).sdc \
  --log $(4).log --mode-applied $(HANDOFF_WORK)/sdc_$(2)_$(3)_mode.sdc --mode-ports $(HANDOFF_WORK)/sdc_$(2)_$(3)_mode.ports \
  --handoff-applied $(4).sdc --handoff-ports $(4).ports --tolerance $(HANDOFF_SDC_TOLERANCE) --name $(notdir $(1))
spef_check_run = $(PYTHON) $(LAYOUT_DIR)/check_handoff.py spef --typical $(HANDOFF_DIR)/$(DESIGN_TOP)_typical.spef \
  $(foreach corner,slow fast,--corner $(corner):$(if $(filter $(corner),$(1)),$(2),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).spef):$(HANDOFF_SCALE_$(corner))) \
  --tolerance $(HANDOFF_SPEF_TOLERANCE) --name "$(3)"

# $(call kept_check,COMMAND) keeps the target only if the check passes, and shows why it failed
kept_check = @{ $(1); } > $@.new; if [ $$? = 0 ]; then mv -f $@.new $@; else cat $@.new; exit 1; fi

$(HANDOFF_WORK)/lef_check.txt: $(HANDOFF_DIR)/$(DESIGN_TOP).lef $(HANDOFF_DIR)/$(DESIGN_TOP).v $(HANDOFF_STAMPS)/routed.sha \
    $(KIT_TECH_LEF) $(LAYOUT_DIR)/handoff_lef_pins.tcl $(LAYOUT_DIR)/check_handoff.py
	$(call kept_check,$(call lef_check_run,$<,$(basename $@)))

$(HANDOFF_WORK)/spef_check.txt: $(HANDOFF_SPEFS) $(LAYOUT_DIR)/check_handoff.py
	$(call kept_check,$(call spef_check_run,,,slow and fast parasitics))

# $(call failing_check,COMMAND,STEM,EXPECTED) passes only if the check fails with the expected FAIL line
define failing_check
	@if { $(1); } > $(2).txt; then cat $(2).txt; echo "the check passed the bad input"; exit 1; \
	  elif grep "$(3)" $(2).txt; then echo "the check fails on the bad input, as it must"; \
	  else cat $(2).txt; echo "the check did not fail on the bad input as expected"; exit 1; fi
endef

# the checks must fail on an abstract without the pin frm_rx and on one whose pin frm_rx moved along its edge,
# on a slow view whose input up_rx_valid lost its arcs and on one whose setup to frm_sync grew by 50 ps
# (up_rx_valid now ends at a clock gate's latch, whose setup the model check leaves out), on slow parasitics
# with one net left at the typical capacitance, and on a functional SDC whose core output budget grew by 50 ps
HANDOFF_CASES = $(HANDOFF_WORK)/cases
handoff-check-case: $(HANDOFF_DIR)/$(DESIGN_TOP).lef $(HANDOFF_DIR)/$(DESIGN_TOP)_slow.lib $(HANDOFF_WORK)/$(DESIGN_TOP)_views_slow_read.sdc \
    $(HANDOFF_DIR)/$(DESIGN_TOP).v $(HANDOFF_SPEFS) $(HANDOFF_WORK)/flat_slow.ports $(HANDOFF_WORK)/$(DESIGN_TOP)_chip.v \
    $(HANDOFF_DIR)/$(DESIGN_TOP)_func_slow.sdc $(HANDOFF_WORK)/sdc_func_slow.references
	@mkdir -p $(HANDOFF_CASES)
	$(PYTHON) $(PROJECT_DIR)/tests/cases/dropped_pin.py $(HANDOFF_DIR)/$(DESIGN_TOP).lef frm_rx $(HANDOFF_CASES)/dropped_pin.lef
	$(call failing_check,$(call lef_check_run,$(HANDOFF_CASES)/dropped_pin.lef,$(HANDOFF_CASES)/dropped_pin),$(HANDOFF_CASES)/dropped_pin,FAIL port frm_rx)
	$(PYTHON) $(PROJECT_DIR)/tests/cases/moved_pin.py $(HANDOFF_DIR)/$(DESIGN_TOP).lef frm_rx 0.48 $(HANDOFF_CASES)/moved_pin.lef
	$(call failing_check,$(call lef_check_run,$(HANDOFF_CASES)/moved_pin.lef,$(HANDOFF_CASES)/moved_pin),$(HANDOFF_CASES)/moved_pin,FAIL pin frm_rx has shapes)
	$(PYTHON) $(PROJECT_DIR)/tests/cases/untimed_port.py $(HANDOFF_DIR)/$(DESIGN_TOP)_slow.lib up_rx_valid $(HANDOFF_CASES)/untimed_port.lib
	$(call failing_check,$(call lib_check_run,$(HANDOFF_CASES)/untimed_port.lib,$(HANDOFF_WORK)/$(DESIGN_TOP)_views_slow_read.sdc,$(HANDOFF_CASES)/untimed_port),$(HANDOFF_CASES)/untimed_port,FAIL input up_rx_valid)
	$(PYTHON) $(PROJECT_DIR)/tests/cases/shifted_arc.py $(HANDOFF_DIR)/$(DESIGN_TOP)_slow.lib frm_sync setup_rising 0.05 $(HANDOFF_CASES)/shifted_arc.lib
	$(call failing_check,$(call model_check_run,$(HANDOFF_CASES)/shifted_arc.lib,slow,$(HANDOFF_CASES)/shifted_arc),$(HANDOFF_CASES)/shifted_arc,FAIL input frm_sync: setup)
	$(PYTHON) $(PROJECT_DIR)/tests/cases/unscaled_net.py $(HANDOFF_DIR)/$(DESIGN_TOP)_slow.spef $(HANDOFF_DIR)/$(DESIGN_TOP)_typical.spef clk $(HANDOFF_CASES)/unscaled_net.spef
	$(call failing_check,$(call spef_check_run,slow,$(HANDOFF_CASES)/unscaled_net.spef,unscaled_net.spef),$(HANDOFF_CASES)/unscaled_net,FAIL slow: the capacitance of net clk)
	$(PYTHON) $(PROJECT_DIR)/tests/cases/shifted_budget.py $(HANDOFF_DIR)/$(DESIGN_TOP)_func_slow.sdc set_output_delay -max 0.05 $(HANDOFF_CASES)/$(DESIGN_TOP)_func_slow.sdc
	$(call failing_check,$(call sdc_check_run,$(HANDOFF_CASES)/$(DESIGN_TOP)_func_slow.sdc,func,slow,$(HANDOFF_CASES)/shifted_budget),$(HANDOFF_CASES)/shifted_budget,FAIL port up_tx_valid: max slack)
