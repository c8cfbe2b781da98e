# Setup margins of placement, the clock tree and global route against the routed block's extracted timing.
# Include after tools/tools.mk and flow/flow.mk. The four timing runs go side by side on a thread each.

MARGINS_DIR ?= $(PROJECT_DIR)/build/margins$(BLOCK_SUFFIX)

# the margins that the flow repairs with: placement's, and the one after the tree and at global route
flow_setting = $(shell sed -n 's/^export $(1) = //p' $(LAYOUT_DIR)/$(2))
flow_default = $(shell sed -n 's/^export $(1) ?= //p' $(LAYOUT_DIR)/$(2))
PLACE_MARGIN ?= $(call flow_setting,PLACE_SETUP_MARGIN,place.mk)
TREE_MARGIN ?= $(or $(call flow_setting,TREE_SETUP_MARGIN,blocks/$(BLOCK).mk),$(call flow_default,TREE_SETUP_MARGIN,cts.mk))
ROUTE_MARGIN ?= $(TREE_MARGIN)
SIGNOFF_TIMING ?= $(PROJECT_DIR)/build/signoff$(BLOCK_SUFFIX)/full/timing/func/slow_1p08V_125C/sta.tsv

MARGIN_DATABASES = place:3_place.odb cts:4_cts.odb grt:5_1_grt.odb final:6_final.odb
MARGIN_STAGES = $(foreach entry,$(MARGIN_DATABASES),$(firstword $(subst :, ,$(entry))))
margin_db = $(LAYOUT_RESULTS)/$(lastword $(subst :, ,$(filter $(1):%,$(MARGIN_DATABASES))))
# the stages' estimates, as the flow makes them: the layer values, and the forecast from global route on
MARGIN_RC = $(LAYOUT_DIR)/layer_rc.tcl
margin_rc = $(if $(filter grt,$(1)),$(ESTIMATE),$(MARGIN_RC))
MARGIN_INPUTS = $(LAYOUT_DIR)/stage_margins.tcl $(LAYOUT_DIR)/place_clock.tcl $(LAYOUT_DIR)/place.mk $(BLOCK_SETTINGS) \
  $(ESTIMATE_INPUTS) $(KIT_SLOW_LIBS) $(PROJECT_DIR)/constraints/rp3mux_func.sdc $(PROJECT_DIR)/constraints/rp3mux_common.sdc \
  /opt/signoff/sdc.tcl $(TOOLS_DIR)/tools.mk

# placement's clock estimate, as the block's settings give it
MARGIN_PLACE_CLOCK = PLACE_CLOCK_LATENCY="$(PLACE_CLOCK_LATENCY)" \
  PLACE_MACRO_CLOCK_LATENCY="$(PLACE_MACRO_CLOCK_LATENCY)" MACRO_CLOCK_PINS="$(call flow_setting,MACRO_CLOCK_PINS,cts.mk)" STAGE_MARGINS_PLACE_CLOCK=$(LAYOUT_DIR)/place_clock.tcl

margin_compare = $(PYTHON) $(LAYOUT_DIR)/stage_margins.py --ends $(MARGINS_DIR) --signoff $(SIGNOFF_TIMING)

.PHONY: stage-margins stage-margins-case
$(MARGINS_DIR)/%.ends: THREADS = 1

# the stage databases are read where the flow left them, and never rebuilt from here
$(MARGINS_DIR)/%.ends: $(MARGIN_INPUTS)
	@for file in $(call margin_db,$*) $(LAYOUT_RESULTS)/6_final.spef; do \
	  test -f $$file || { echo "no $$file"; exit 1; }; done
	@mkdir -p $(MARGINS_DIR); start=$$(date +%s); \
	STAGE_MARGINS_STAGE=$* STAGE_MARGINS_OUT=$@.new STAGE_MARGINS_DB=$(call margin_db,$*) \
	  STAGE_MARGINS_LIBS="$(KIT_SLOW_LIBS)" STAGE_MARGINS_SDC=$(PROJECT_DIR)/constraints/rp3mux_func.sdc \
	  STAGE_MARGINS_RC=$(call margin_rc,$*) ESTIMATE_RULES=$(ESTIMATE_RULES) STAGE_MARGINS_SPEF=$(LAYOUT_RESULTS)/6_final.spef \
	  $(MARGIN_PLACE_CLOCK) \
	  $(call layout_run,$(LAYOUT_DIR)/stage_margins.tcl) > $(MARGINS_DIR)/$*.log 2>&1 \
	  || { tail -20 $(MARGINS_DIR)/$*.log; exit 1; }; \
	grep -q "FLW-0973" $(MARGINS_DIR)/$*.log || { tail -20 $(MARGINS_DIR)/$*.log; echo "$* wrote no ends"; exit 1; }; \
	mv $@.new $@; echo "$* took $$(( $$(date +%s) - start )) s"

stage-margins: $(foreach stage,$(MARGIN_STAGES),$(MARGINS_DIR)/$(stage).ends) $(LAYOUT_DIR)/stage_margins.py
	$(margin_compare) --margin place=$(PLACE_MARGIN) --margin cts=$(TREE_MARGIN) --margin grt=$(ROUTE_MARGIN) \
	  --table $(MARGINS_DIR)/margins.txt

# the check must fail with a clock tree margin of -1 ns
stage-margins-case: $(foreach stage,$(MARGIN_STAGES),$(MARGINS_DIR)/$(stage).ends) $(LAYOUT_DIR)/stage_margins.py
	$(call failing_check,$(margin_compare) --margin place=$(PLACE_MARGIN) --margin cts=-1 --margin grt=$(ROUTE_MARGIN),$(MARGINS_DIR)/case,FAIL clock tree)

# worst setup by path class at placement or after the tree (PATH_STAGE=cts), and the worst paths' ends;
# crossings start and end at least PATH_SPAN of the core's width apart
PATH_STAGE ?= place
PATH_SPAN ?= 0.5
PATH_COUNT ?= 10
PATH_CLASSES = $(LAYOUT_REPORTS)/$(PATH_STAGE)_classes.txt
.PHONY: path-classes
path-classes: $(if $(filter cts,$(PATH_STAGE)),$(CTS_DEF),$(PLACED_DEF)) $(LAYOUT_DIR)/path_classes.tcl
	PATH_CLASSES_STAGE=$(PATH_STAGE) PATH_CLASSES_OUT=$(PATH_CLASSES) PATH_CLASSES_LIBS="$(KIT_SLOW_LIBS)" \
	  PATH_CLASSES_DB=$(LAYOUT_RESULTS)/$(if $(filter cts,$(PATH_STAGE)),4_cts,3_place).odb PATH_CLASSES_RC=$(MARGIN_RC) \
	  PATH_CLASSES_SDC=$(PROJECT_DIR)/constraints/rp3mux_func.sdc PATH_CLASSES_SPAN=$(PATH_SPAN) PATH_CLASSES_COUNT=$(PATH_COUNT) \
	  PATH_CLASSES_PLACE_CLOCK=$(LAYOUT_DIR)/place_clock.tcl $(MARGIN_PLACE_CLOCK) \
	  $(call layout_run,$(LAYOUT_DIR)/path_classes.tcl) > $(PATH_CLASSES:.txt=.log) 2>&1 \
	  || { tail -20 $(PATH_CLASSES:.txt=.log); exit 1; }
	@cat $(PATH_CLASSES)
