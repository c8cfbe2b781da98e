# Timing of the routed block with metal fill, against the same run without it. Include after flow/handoff.mk.
# The fill of flow/fill_rules.json meets the kit's density rules on Metal1 to TopMetal1 with about two points to
# spare, and the routed layout is read where it lies.

FILL_BUILD ?= $(PROJECT_DIR)/build/fill$(BLOCK_SUFFIX)
FILL_CORNERS = slow fast
FILL_INPUTS = $(HANDOFF_STAMPS)/routed.sha $(LAYOUT_DIR)/fill_estimate.tcl $(LAYOUT_DIR)/fill_rules.json $(HANDOFF_RULES) \
  $(PROJECT_DIR)/constraints/rp3mux_func.sdc $(PROJECT_DIR)/constraints/rp3mux_common.sdc

# $(call fill_session,CORNER,RUN,RULES) times the routed block at one corner, with fill from RULES or none
define fill_session
	@test -f $(FINAL_DEF) || { echo "no $(FINAL_DEF): the routed layout must be there first"; exit 1; }
	@mkdir -p $(FILL_BUILD)
	cd $(FILL_BUILD) && FILL_LIBS="$(HANDOFF_LIBS_$(1))" FILL_LEFS="$(HANDOFF_LEFS)" FILL_DEF=$(FINAL_DEF) \
	  FILL_RULES=$(3) FILL_RCX_RULES=$(HANDOFF_RULES) FILL_SCALE=$(HANDOFF_SCALE_$(1)) \
	  FILL_SDC=$(PROJECT_DIR)/constraints/rp3mux_func.sdc FILL_ROOT=$(PROJECT_DIR) FILL_OUT=$(FILL_BUILD)/$(2)_$(1) \
	  $(if $(3),FILL_BASE=$(FILL_BUILD)/none_$(1).tsv) \
	  $(call openroad_run,$(LAYOUT_DIR)/fill_estimate.tcl) > $(FILL_BUILD)/$(2)_$(1).log 2>&1 \
	  || { tail -20 $(FILL_BUILD)/$(2)_$(1).log; exit 1; }
endef

.PHONY: fill-estimate
.PRECIOUS: $(FILL_BUILD)/none_%.tsv
fill-estimate: $(foreach corner,$(FILL_CORNERS),$(FILL_BUILD)/fill_$(corner).txt)
	@for corner in $(FILL_CORNERS); do echo "$$corner:"; cat $(FILL_BUILD)/fill_$$corner.txt; done

$(FILL_BUILD)/none_%.tsv: $(FILL_INPUTS)
	$(call fill_session,$*,none,)

$(FILL_BUILD)/fill_%.txt: $(FILL_BUILD)/none_%.tsv
	$(call fill_session,$*,fill,$(LAYOUT_DIR)/fill_rules.json)
