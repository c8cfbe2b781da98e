# REVISION faults in the RTL, each caught by the bench's config run. Include after tests/tests.mk.

REVISION_TESTS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REVISION_MUTANTS = $(PROJECT_DIR)/build/revision_mutants
REVISION_JOBS ?= 4

# the copies run side by side, so each simulation gets a share of the threads
revision-mutants revision-mutants-case: THREADS = 2

revision_mutants = $(PYTHON) $(REVISION_TESTS_DIR)/revision_mutants.py --design $(DESIGN_JSON) \
  --models $(XSIM_MODELS) --jobs $(REVISION_JOBS) --command '$(call simulation_run,SOURCES,TOP,LOG,PLUSARGS)'

.PHONY: revision-mutants revision-mutants-case
revision-mutants:
	@$(revision_mutants) --out $(REVISION_MUTANTS)

# the core_reset run reads no REVISION with its seed, so every fault survives it
revision-mutants-case:
	@mkdir -p $(REVISION_MUTANTS)/cases
	$(call failing_check,$(revision_mutants) --out $(REVISION_MUTANTS)/cases/core_reset --run test=core_reset,$(REVISION_MUTANTS)/cases/core_reset_check,survived)
