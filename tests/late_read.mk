# Faults of the late-read guard in the patched RTL, each to be caught by the bench's late_read run, and the case of
# that run: the released RTL, without the guard, fails it. Include after tests/tests.mk and flow/eco_late.mk.

LATE_MUTANTS = $(PROJECT_DIR)/build/late_mutants$(BLOCK_SUFFIX)
late-read-mutants late-read-case: THREADS = 2

late_read_mutants = cd $(TESTS_DIR) && $(PYTHON) late_read_mutants.py --design $(LATE_SOURCES)/design.json \
  --project $(PROJECT_DIR) --models $(XSIM_MODELS) $(if $(DEFINE_LINES),--defines $(DEFINE_LINES)) --jobs 4 --command '$(call simulation_run,SOURCES,TOP,LOG,PLUSARGS)'

.PHONY: late-read-mutants late-read-case
late-read-mutants: $(LATE_SOURCES)/design.json
	@$(late_read_mutants) --out $(LATE_MUTANTS)

late-read-case: $(LATE_SOURCES)/design.json
	@$(late_read_mutants) --out $(LATE_MUTANTS)/case --base $(DESIGN_JSON)
