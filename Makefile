# rp3mux: every result is rebuilt from the committed files and the installed tools
.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include tests/tests.mk

SIGNOFF_CONFIG := signoff/rp3mux.toml
SIGNOFF_OUT := build/signoff

.PHONY: ci lint bench early signoff clean

# the landing checks: specification limits, design, bench and mutants, then the placed design
ci:
	$(PYTHON) scripts/ci_steps.py

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module rp3mux \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(DESIGN_FILES)

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

signoff:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full

clean:
	rm -rf build/*
