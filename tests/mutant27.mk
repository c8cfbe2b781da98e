# Survivor 27 of sign-off's mutants, the forwarding buffer's slice-0 tag bit not cleared by the self-test,
# proved equal to the RTL by k-induction with sby. Include after flow/flow.mk.

MUTANT27_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/mutant27
MUTANT27_BUILD ?= $(PROJECT_DIR)/build/mutant27$(BLOCK_SUFFIX)
MUTANT27_JOBS ?= 4
MUTANT27_SOURCE = $(filter %/fwd_buffer.sv,$(DESIGN_FILES))
MUTANT27_TERM = end else if (stage_write[0] || bist_busy) begin
MUTANT27_NEW = end else if (stage_write[0] || 1'b0) begin
# the case keeps the tag after the header write instead, so that the clear of a cut header's entry can
# write the next header's word with its tag still set
MUTANT27_CASE_NEW = end else if (1'b0 || bist_busy) begin

# $(call mutant27_sources,FOLDER,NEW): the pair's files in FOLDER, the mutant being fwd_buffer.sv with NEW
define mutant27_sources
	@test -n "$(MUTANT27_SOURCE)" || { echo "no fwd_buffer.sv among the design files"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1)
	@cp $(MUTANT27_DIR)/mutant27.sby $(MUTANT27_DIR)/pair.sv $(MUTANT27_DIR)/models.v $(1)
	@printf '%s\n' $(DEFINE_LINES) $(addprefix +incdir+,$(DESIGN_INCLUDES)) $(DESIGN_FILES) > $(1)/sources.f
	@$(PYTHON) $(PROJECT_DIR)/tests/cases/mutant_copy.py $(MUTANT27_SOURCE) $(1)/changed.sv '$(MUTANT27_TERM)' "$(2)"
	@$(PYTHON) $(PROJECT_DIR)/tests/cases/mutant_copy.py $(1)/changed.sv $(1)/mutant_fwd_buffer.sv \
	  'module fwd_buffer' 'module fwd_buffer_mutant27' > /dev/null
endef

# $(call mutant27_run,FOLDER,TASKS) leaves the exit code of sby in FOLDER/sby.status: 0 passed, 2 a check
# failed, 4 no answer, 16 an error
define mutant27_run
	@cd $(1) && start=$$(date +%s); sby -f -j $(MUTANT27_JOBS) mutant27.sby $(2) > sby.log 2>&1; status=$$?; \
	  echo $$status > sby.status; grep -E "summary: +(failed|reached)|DONE" sby.log | sed 's/\._witness_[^ ]* at [^ ]*//'; \
	  echo "sby $(2): exit $$status after $$(( $$(date +%s) - start )) s, log in $(1)/sby.log"
endef

.PHONY: mutant27-proof mutant27-proof-case

# the proof and the reach of its covers: only exit 0 passes
mutant27-proof:
	$(call mutant27_sources,$(MUTANT27_BUILD)/proof,$(MUTANT27_NEW))
	$(call mutant27_run,$(MUTANT27_BUILD)/proof,proof reach)
	@test "$$(cat $(MUTANT27_BUILD)/proof/sby.status)" = 0 || { echo "mutant 27 not proved equal to the RTL"; exit 1; }

# the same proof on the case: only a failed check of slice 0's written data, on a trace from reset, passes
mutant27-proof-case:
	$(call mutant27_sources,$(MUTANT27_BUILD)/case,$(MUTANT27_CASE_NEW))
	$(call mutant27_run,$(MUTANT27_BUILD)/case,proof)
	@if [ "$$(cat $(MUTANT27_BUILD)/case/sby.status)" = 2 ] && grep -Eq \
	  "failed assertion mutant27_pair\.u_macro0\.u_pin_data_written\..* step [0-9]+$$" $(MUTANT27_BUILD)/case/sby.log; \
	  then echo "the proof fails on the case, as it must"; \
	  else echo "the proof did not fail on the case's written data as expected"; exit 1; fi
