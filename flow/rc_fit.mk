# Layer RC of the flow's estimates, fitted to OpenRCX extraction of the routed block at sign-off's slow
# corner. Include after flow/flow.mk and flow/handoff.mk. make rc-fit rewrites flow/layer_rc.tcl, which
# every layout stage sources in place of the platform's setRC.tcl. From global route on, the estimate is the
# forecast from the extraction rules (tools/estimate.tcl), and make rc-check compares that one.

RC_FIT_DIR ?= $(PROJECT_DIR)/build/rcfit$(BLOCK_SUFFIX)
RC_FIT_THREADS ?= 4
RC_LAYERS = $(LAYOUT_DIR)/layer_rc.tcl
PLATFORM_RC = $(KIT_PLATFORM)/setRC.tcl
RC_RULES = $(KIT_PLATFORM)/rcx_patterns.rules
GLOBAL_ROUTE_DB = $(LAYOUT_RESULTS)/5_1_grt.odb
RC_REFERENCE = $(RC_FIT_DIR)/reference

# the timing step of the fit scales each layer's capacitance within these bounds, and holds the overall
# capacitance within this band (percent) around extraction: half of the requirement's 10%
RC_FIT_CAP_BAND = 5
RC_FIT_SCALE_LOW = 0.7
RC_FIT_SCALE_HIGH = 1.3

RC_SETTINGS = RC_FIT_LIBS="$(KIT_SLOW_LIBS)" RC_FIT_SDC=$(PROJECT_DIR)/constraints/rp3mux_func.sdc \
  RC_FIT_CAP_BAND=$(RC_FIT_CAP_BAND) RC_FIT_SCALE_LOW=$(RC_FIT_SCALE_LOW) RC_FIT_SCALE_HIGH=$(RC_FIT_SCALE_HIGH) \
  RC_FIT_SCALE=$(RC_SLOW_SCALE) RC_FIT_BASE=$(PLATFORM_RC) RC_FIT_RULES=$(RC_RULES) RC_FIT_TECH_LEF=$(KIT_TECH_LEF)
RC_INPUTS = $(LAYOUT_DIR)/rc_fit.tcl $(KIT_SLOW_LIBS) $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEFS) $(RC_RULES) \
  $(PROJECT_DIR)/constraints/rp3mux_func.sdc $(PROJECT_DIR)/constraints/rp3mux_common.sdc /opt/signoff/sdc.tcl \
  $(TOOLS_DIR)/tools.mk

# the routed layout is read where the flow left it, and never rebuilt from here
RC_LAYOUT = $(FINAL_DEF) $(FINAL_DB) $(GLOBAL_ROUTE_DB)
rc_layout_check = @for file in $(RC_LAYOUT); do test -f $$file || { echo "no $$file: make route first"; exit 1; }; done

# $(call rc_run,STEP,LOG,SETTINGS,COMMAND) runs one step of the fit, by default in the router
rc_run = @mkdir -p $(RC_FIT_DIR); start=$$(date +%s); \
  RC_FIT_STEP=$(1) $(RC_SETTINGS) $(3) $(or $(4),$(call layout_run,$(LAYOUT_DIR)/rc_fit.tcl)) > $(RC_FIT_DIR)/$(2).log 2>&1 \
  || { tail -20 $(RC_FIT_DIR)/$(2).log; exit 1; }; echo "$(2) took $$(( $$(date +%s) - start )) s"

# $(call rc_measure,LAYERS,STEM,ESTIMATE[,SETTINGS]) writes the figures of an estimate with the RC of a file
rc_measure = $(call rc_run,measure,$(notdir $(2)),RC_FIT_DB=$(GLOBAL_ROUTE_DB) RC_FIT_LAYERS=$(1) \
  RC_FIT_ESTIMATE=$(3) RC_FIT_REFERENCE=$(RC_REFERENCE) RC_FIT_OUT=$(2) $(4))

rc_compare = $(PYTHON) $(LAYOUT_DIR)/rc_compare.py --extracted $(RC_REFERENCE)

.PHONY: rc-fit rc-check rc-check-case rc-crowding rc-net-caps
rc-fit rc-check rc-check-case rc-crowding rc-net-caps $(RC_FIT_DIR)/%: THREADS = $(RC_FIT_THREADS)

# reference: OpenRCX as sign-off runs it, on the routed DEF, then timed at slow with the scaled capacitance
$(RC_FIT_DIR)/stamps/reference.sha: $(RC_INPUTS) FORCE
	$(rc_layout_check)
	@mkdir -p $(@D)
	@( echo '$(LAYOUT_VERSION) $(RC_SLOW_SCALE)'; sha256sum $(sort $(filter-out FORCE,$^)) $(FINAL_DEF) $(FINAL_DB) ) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of the reference changed"; fi
$(RC_REFERENCE).ends: $(RC_FIT_DIR)/stamps/reference.sha
	$(call rc_run,extract,extracted,RC_FIT_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEFS)" RC_FIT_DEF=$(FINAL_DEF) \
	  RC_FIT_OUT=$(RC_FIT_DIR)/extracted,openroad -no_init -threads $(THREADS) -exit $(LAYOUT_DIR)/rc_fit.tcl)
	$(call rc_run,reference,reference,RC_FIT_DB=$(FINAL_DB) RC_FIT_SPEF=$(RC_FIT_DIR)/extracted.spef RC_FIT_OUT=$(RC_REFERENCE))

# the fit, with the platform's values and the placement estimate measured beside it; a fit that differs
# from flow/layer_rc.tcl replaces it
rc-fit: $(RC_REFERENCE).ends $(LAYOUT_DIR)/rc_compare.py
	$(rc_layout_check)
	$(call rc_measure,$(PLATFORM_RC),$(RC_FIT_DIR)/platform,global_routing)
	$(call rc_run,fit,fitted,RC_FIT_DB=$(GLOBAL_ROUTE_DB) RC_FIT_REFERENCE=$(RC_REFERENCE) RC_FIT_OUT=$(RC_FIT_DIR)/fitted \
	  RC_FIT_RESULT=$(RC_FIT_DIR)/layer_rc.tcl)
	$(call rc_measure,$(RC_FIT_DIR)/layer_rc.tcl,$(RC_FIT_DIR)/fitted_placement,placement)
	-@$(rc_compare) --estimate $(RC_FIT_DIR)/platform --name "setRC.tcl, global route"
	-@$(rc_compare) --estimate $(RC_FIT_DIR)/fitted_placement --name "fit, placement estimate"
	-@$(rc_compare) --estimate $(RC_FIT_DIR)/fitted --name "fit, global route"
	@if cmp -s $(RC_FIT_DIR)/layer_rc.tcl $(RC_LAYERS); then echo "$(RC_LAYERS) is up to date"; \
	  else diff -u $(RC_LAYERS) $(RC_FIT_DIR)/layer_rc.tcl; cp $(RC_FIT_DIR)/layer_rc.tcl $(RC_LAYERS); \
	  echo "$(RC_LAYERS) rewritten with the fit above"; fi

# the flow's global-route estimate against extraction
rc-check: $(RC_REFERENCE).ends $(ESTIMATE_INPUTS) $(LAYOUT_DIR)/rc_compare.py
	$(rc_layout_check)
	$(call rc_measure,$(ESTIMATE),$(RC_FIT_DIR)/committed,global_routing,ESTIMATE_RULES=$(ESTIMATE_RULES))
	@$(rc_compare) --estimate $(RC_FIT_DIR)/committed --name "flow's estimate"

# the check must fail on the flow's estimate with the rules' capacitance raised by a quarter
RC_SCALED = $(RC_FIT_DIR)/cases/scaled_rules
rc-check-case: $(RC_REFERENCE).ends $(ESTIMATE_INPUTS) $(LAYOUT_DIR)/rc_compare.py
	$(rc_layout_check)
	@mkdir -p $(dir $(RC_SCALED))
	$(PYTHON) $(LAYOUT_DIR)/rc_rules_scale.py $(ESTIMATE_RULES) 1.25 $(RC_SCALED).rules
	$(call rc_measure,$(ESTIMATE),$(RC_SCALED),global_routing,ESTIMATE_RULES=$(RC_SCALED).rules)
	$(call failing_check,$(rc_compare) --estimate $(RC_SCALED) --name scaled,$(RC_SCALED)_check,FAIL overall capacitance error)

RC_CROWDING_DIR = $(RC_FIT_DIR)/crowding

# the committed estimate with each net's capacitance set to its extraction: what is left is the part of
# the difference that resistance and topology make
RC_NET_CAPS = $(RC_CROWDING_DIR)/net_caps
rc-net-caps: $(RC_REFERENCE).ends $(RC_LAYERS) $(addprefix $(LAYOUT_DIR)/,rc_compare.py rc_spef_scale.py)
	$(rc_layout_check)
	@mkdir -p $(RC_CROWDING_DIR)
	$(call rc_measure,$(RC_LAYERS),$(RC_NET_CAPS)_estimate,global_routing,RC_FIT_SPEF=$(RC_NET_CAPS)_estimate.spef)
	$(PYTHON) $(LAYOUT_DIR)/rc_spef_scale.py --spef $(RC_NET_CAPS)_estimate.spef --estimate $(RC_NET_CAPS)_estimate \
	  --extracted $(RC_REFERENCE) --out $(RC_NET_CAPS).spef
	$(call rc_measure,none,$(RC_NET_CAPS),spef,RC_FIT_SPEF=$(RC_NET_CAPS).spef)
	@$(rc_compare) --estimate $(RC_NET_CAPS) --name "estimate with extracted net capacitance"

# the layout tool's crowding-aware estimates against the same reference, on top of the committed values:
# factors for a lone and a crowded wire of each signal layer (flow/config.mk), fitted by least squares
# on this layout, and its estimate from the extraction rules with sign-off's slow scale. Only compared,
# since neither met the requirement on the layouts of the record.
RC_CROWDING_FITTED = Metal2 Metal3 Metal4 Metal5
RC_CROWDING_SETTINGS = RC_CROWDING_LAYERS=$(RC_LAYERS) RC_CROWDING_FITTED="$(RC_CROWDING_FITTED)"
rc-crowding: $(RC_REFERENCE).ends $(RC_LAYERS) $(RC_CROWDING_HOOK) $(addprefix $(LAYOUT_DIR)/,rc_compare.py \
  rc_crowding_fit.py rc_rules_scale.py)
	$(rc_layout_check)
	$(call rc_measure,$(RC_LAYERS),$(RC_FIT_DIR)/committed,global_routing)
	@mkdir -p $(RC_CROWDING_DIR)
	@start=$$(date +%s); for layer in $(RC_CROWDING_FITTED); do for kind in lone crowded; do \
	  RC_FIT_STEP=measure $(RC_SETTINGS) $(RC_CROWDING_SETTINGS) RC_CROWDING="share $$layer $$kind" \
	  RC_FIT_DB=$(GLOBAL_ROUTE_DB) RC_FIT_LAYERS=$(RC_CROWDING_HOOK) RC_FIT_ESTIMATE=global_routing \
	  RC_FIT_REFERENCE=$(RC_REFERENCE) RC_FIT_OUT=$(RC_CROWDING_DIR)/share_$${layer}_$$kind \
	  $(call layout_run,$(LAYOUT_DIR)/rc_fit.tcl) > $(RC_CROWDING_DIR)/share_$${layer}_$$kind.log 2>&1 \
	  || { tail -20 $(RC_CROWDING_DIR)/share_$${layer}_$$kind.log; exit 1; }; done; done; \
	  echo "shares took $$(( $$(date +%s) - start )) s"
	$(PYTHON) $(LAYOUT_DIR)/rc_crowding_fit.py --extracted $(RC_REFERENCE) --shares $(RC_CROWDING_DIR) \
	  --layers "$(RC_CROWDING_FITTED)" --out $(RC_CROWDING_DIR)/factors.txt
	$(call rc_measure,$(RC_CROWDING_HOOK),$(RC_CROWDING_DIR)/crowding,global_routing,$(RC_CROWDING_SETTINGS) \
	  RC_CROWDING="factors $(RC_CROWDING_DIR)/factors.txt")
	$(PYTHON) $(LAYOUT_DIR)/rc_rules_scale.py $(RC_RULES) $(RC_SLOW_SCALE) $(RC_CROWDING_DIR)/slow.rules
	$(call rc_measure,$(RC_CROWDING_HOOK),$(RC_CROWDING_DIR)/rules,global_routing,$(RC_CROWDING_SETTINGS) \
	  RC_CROWDING="rules $(RC_CROWDING_DIR)/slow.rules")
	-@$(rc_compare) --estimate $(RC_FIT_DIR)/committed --name flow/layer_rc.tcl
	-@$(rc_compare) --estimate $(RC_CROWDING_DIR)/crowding --name "fitted crowding"
	-@$(rc_compare) --estimate $(RC_CROWDING_DIR)/rules --name "rules at the slow scale"
