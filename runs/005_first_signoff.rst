Run 005: first whole sign-off run
=================================

``signoff run signoff/rp3mux.toml`` on the layout of run 003 (commit 17497d7, RTL of e762572), both modes, slow,
typical and fast corners, 12 cores, 25 minutes. The kit's extra DRC rules were left out (``[decks] extra_rules =
false``), as at a release of a design of this size; they were run on the same layout in a group run of their own
and passed.

Verdict: ``SIGNOFF FAIL``, 28 passed, failed ``rtl`` and ``record``; ``frozen``, ``rebuilt``, ``levels`` and ``faults``
not applicable.

.. list-table::
   :header-rows: 1

   * - Class
     - Result
   * - setup, hold, recovery, removal, gating, pulse width
     - pass, 51 items; worst flip-flop setup +0.43 ns at slow, latch endpoints borrow time (0); hold +0.045 ns at fast
       (a scan input path), +0.24 ns at slow
   * - electrical, clocks, sdc, constrained, exceptions, corners, parasitics
     - pass; clock latency 1.86 ns at slow, skew 0.25 ns, port skew 0.13 ns, clock slew 65 ps at typical
   * - crossings
     - pass, 8 items; ``rst_n`` in shift mode taken on its reason
   * - equivalence with synthesis, structure, size
     - pass; 129 clock-gate latches listed; 26,815 logic cells
   * - rtl
     - **fail**: 748 of 9,468 registers' next states differ, all in ``u_dl_sched``, ``u_ul_sched``, ``u_dn_tx``,
       ``u_up_tx``, ``u_dl_map``, ``u_ul_map`` and the local queues' pointers
   * - bench on netlists (gatesim), coverage, mutants
     - pass: 24 of 24 runs, 99.2% lines and 99.1% branches, 28 of 30 and 19 of 20 mutants
   * - placement, macros, grid, routing, antenna
     - pass; 0 router violations, wire length 3.66 m
   * - power, ir
     - pass: 49.5 mW on the workload at typical, 0.12% drop
   * - drc, lvs
     - pass, 0 markers; 11 of 11
   * - record
     - **error**: ``runs/signoff.csv`` had no row yet

Diagnosis and fixes:

* ``rtl``: every differing register lies in the units whose registers synthesis joins when they are equal from
  reset on, and one joined register makes each register that reads it differ in a register-by-register comparison.
  ``make equiv-place`` proves the placed netlist equal to the RTL from reset, and ``equiv`` proves the final
  netlist equal to the synthesized one. These units are now listed under ``[[retimed]]`` with that reason, so their
  outputs rest on the random runs.
* ``ir``: with no sources given, each supply was fed over all of its TopMetal1 shapes, which shows little. The
  sources now model the chip's TopMetal2 straps crossing the block's TopMetal1 straps every 200 um, as the
  integration notes state (``signoff/power_sources.py``, generated from the routed DEF).
* ``record``: the next whole run is made with ``--record``.
