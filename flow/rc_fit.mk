# Layer RC of the global-route estimate fitted to extraction of the routed block. Include after
# flow/flow.mk and flow/handoff.mk. The fitted file is committed as flow/layer_rc.tcl; the stages keep the
# platform's values until the layout settings take it up.

RC_FIT_DIR ?= $(PROJECT_DIR)/build/rcfit
RC_FIT_THREADS ?= 4
RC_LAYERS = $(LAYOUT_DIR)/layer_rc.tcl
PLATFORM_RC = $(KIT_PLATFORM)/setRC.tcl
GLOBAL_ROUTE_DB = $(LAYOUT_RESULTS)/5_1_grt.odb
RC_EXTRACTED = $(RC_FIT_DIR)/extracted
RC_SETTINGS = RC_FIT_BASE=$(PLATFORM_RC) RC_FIT_LIBS="$(KIT_SLOW_LIBS)" RC_FIT_SDC=$(PROJECT_DIR)/constraints/rp3mux_func.sdc
RC_INPUTS = $(LAYOUT_DIR)/rc_fit.tcl $(KIT_SLOW_LIBS) $(PROJECT_DIR)/constraints/rp3mux_func.sdc \
  $(PROJECT_DIR)/constraints/rp3mux_common.sdc /opt/signoff/sdc.tcl $(TOOLS_DIR)/tools.mk

$(GLOBAL_ROUTE_DB): $(FINAL_GDS)
	@test -f $@

# $(call rc_run,STEP,LOG,SETTINGS) runs one step of the fit on a layout database
rc_run = @mkdir -p $(RC_FIT_DIR); start=$$(date +%s); \
  RC_FIT_STEP=$(1) $(RC_SETTINGS) $(3) $(call layout_run,$(LAYOUT_DIR)/rc_fit.tcl) > $(RC_FIT_DIR)/$(2).log 2>&1 \
  || { tail -20 $(RC_FIT_DIR)/$(2).log; exit 1; }; echo "$(2) took $$(( $$(date +%s) - start )) s"

# $(call rc_measure,LAYERS,STEM) writes the estimate's figures with the layer RC of a file
rc_measure = $(call rc_run,measure,$(notdir $(2)),RC_FIT_DB=$(GLOBAL_ROUTE_DB) RC_FIT_LAYERS=$(1) \
  RC_FIT_REFERENCE=$(RC_EXTRACTED) RC_FIT_OUT=$(2))

rc_compare = $(PYTHON) $(LAYOUT_DIR)/rc_compare.py --extracted $(RC_EXTRACTED)

.PHONY: rc-fit rc-check rc-check-case
rc-fit rc-check rc-check-case $(RC_FIT_DIR)/%: THREADS = $(RC_FIT_THREADS)

# extraction of the routed block with the platform's rules, as in the flow's final report
$(RC_FIT_DIR)/stamps/extracted.sha: $(FINAL_DB) $(KIT_PLATFORM)/rcx_patterns.rules $(RC_INPUTS) FORCE
	$(call content_stamp,$(LAYOUT_VERSION))
$(RC_EXTRACTED).ends: $(RC_FIT_DIR)/stamps/extracted.sha
	$(call rc_run,extract,extracted,RC_FIT_DB=$(FINAL_DB) RC_FIT_RULES=$(KIT_PLATFORM)/rcx_patterns.rules \
	  RC_FIT_OUT=$(RC_EXTRACTED))

# the fit starts from the platform's values, which are also measured for comparison
rc-fit: $(RC_EXTRACTED).ends $(GLOBAL_ROUTE_DB) $(PLATFORM_RC) $(LAYOUT_DIR)/rc_compare.py
	$(call rc_measure,$(PLATFORM_RC),$(RC_FIT_DIR)/platform)
	$(call rc_run,fit,fitted,RC_FIT_DB=$(GLOBAL_ROUTE_DB) RC_FIT_LAYERS=$(PLATFORM_RC) RC_FIT_RULES=$(KIT_PLATFORM)/rcx_patterns.rules \
	  RC_FIT_REFERENCE=$(RC_EXTRACTED) RC_FIT_OUT=$(RC_FIT_DIR)/fitted RC_FIT_RESULT=$(RC_FIT_DIR)/layer_rc.tcl)
	-@$(rc_compare) --estimate $(RC_FIT_DIR)/platform --name "platform values"
	@$(rc_compare) --estimate $(RC_FIT_DIR)/fitted --name "fitted values"
	@if cmp -s $(RC_FIT_DIR)/layer_rc.tcl $(RC_LAYERS); then echo "flow/layer_rc.tcl is up to date"; \
	  else echo "the fit differs from flow/layer_rc.tcl: copy $(RC_FIT_DIR)/layer_rc.tcl over it to take it up"; fi

# the committed values against extraction
rc-check: $(RC_EXTRACTED).ends $(GLOBAL_ROUTE_DB) $(RC_LAYERS) $(LAYOUT_DIR)/rc_compare.py
	$(call rc_measure,$(RC_LAYERS),$(RC_FIT_DIR)/committed)
	@$(rc_compare) --estimate $(RC_FIT_DIR)/committed --name flow/layer_rc.tcl

# the check must fail on the committed values with every layer's capacitance raised by a quarter
RC_SCALED = $(RC_FIT_DIR)/cases/scaled_layer_rc
rc-check-case: $(RC_EXTRACTED).ends $(GLOBAL_ROUTE_DB) $(RC_LAYERS) $(LAYOUT_DIR)/rc_compare.py
	@mkdir -p $(dir $(RC_SCALED))
	$(PYTHON) $(PROJECT_DIR)/tests/cases/scaled_layer_rc.py $(RC_LAYERS) 1.25 $(RC_SCALED).tcl
	$(call rc_measure,$(RC_SCALED).tcl,$(RC_SCALED))
	$(call failing_check,$(rc_compare) --estimate $(RC_SCALED) --name scaled,$(RC_SCALED)_check,FAIL overall capacitance error)
