# REVISION faults in the patched RTL, each caught by the bench's config run. Include after tests/eco_checks.mk and
# tests/tests.mk.

REVISION_TESTS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REVISION_MUTANTS = $(ECO_CHECKS)/revision_mutants
REVISION_JOBS ?= 4

# the copies run side by side, so each simulation gets a share of the threads
eco-revision-mutants eco-revision-mutants-case: THREADS = 2

revision_mutants = $(PYTHON) $(REVISION_TESTS_DIR)/revision_mutants.py --design $(ECO_SOURCES)/design.json \
  --root $(PROJECT_DIR) --models $(XSIM_MODELS) --jobs $(REVISION_JOBS) \
  --command '$(call simulation_run,SOURCES,TOP,LOG,PLUSARGS)'

.PHONY: eco-revision-mutants eco-revision-mutants-case
eco-revision-mutants:
	$(eco_need_sources)
	@$(revision_mutants) --out $(REVISION_MUTANTS)

# the core_reset run reads no REVISION with its seed, so every fault survives it
eco-revision-mutants-case:
	$(eco_need_sources)
	@mkdir -p $(REVISION_MUTANTS)/cases
	$(call failing_check,$(revision_mutants) --out $(REVISION_MUTANTS)/cases/core_reset --run test=core_reset,$(REVISION_MUTANTS)/cases/core_reset_check,survived)

ECO_CHECK_TARGETS += eco-revision-mutants eco-revision-mutants-case
