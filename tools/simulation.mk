# Poppy runs the project's own simulations in four states. Included by tests/tests.mk; THREADS comes from
# flow/flow.mk.

# $(1) is a file of sources, $(2) the top, $(3) the log, $(4) plusargs. Cells are simulated without their
# specify blocks, as zero-delay functions.
simulation_run = poppy sim -f $(1) --top $(2) -nospecify --timescale 1ns/1ps --seed 1 --threads $(THREADS) \
  $(4) > $(3) 2>&1
