Run 016: mutant 12 of the patched RTL, and the REVISION faults as an own check
==============================================================================

Sign-off's mutant check counted mutant 12 as a survivor on the patched RTL of the ECO (run 015): the downlink
scheduler's ``take_forward`` with ``read_stage[1][0]`` stuck at 1. This run finds the mutant equivalent to the
design, so no test can catch it, and turns the six hand-made faults of ``REVISION`` into an own check. The patched
RTL is the copy that ``make eco-sources`` writes from the patches of ``REVISION`` ``16'h0103``.

Mutant 12
---------

``read_stage[1][0]`` is the scheduler's slice 0 read enable (``buf_rd_en[0]``) two cycles later, when the slot is
loaded. The buffer's ``rd0_hit`` is gated by ``capture_live[0]``, which is the same read enable two cycles later
and masked by ``bist_busy``. Both registers are clocked by ``clk`` and cleared by ``rst_core_n``, so ``rd0_hit``
can be high only in a cycle in which ``read_stage[1][0]`` is high, whatever the inputs. The term only repeats a
condition that the hit already holds, and the stuck term changes no output. This holds for every input sequence,
with ``dft_scan_en`` and ``dft_test_mode`` included, not only for the stimulus that the specification allows.

Sign-off proves the same. Its proof of mutant 12 (``mutants/proofs/spread12.log`` of a run) runs under a CPU limit
of 21 s. In the ECO's sign-off run in ``build/signoff/eco`` (run 015) the limit stopped it after 15.3 s of its
property search, while the ECO stage shared the machine; the mutant stayed undecided, which the check counts as a
survivor. In eight other runs under ``build/signoff``, on this RTL and on release 1.1's, the proof ended in
"Property proved" after 6.8 to 22.3 s as it prints its time. The runs on patched RTL:

.. list-table::
   :header-rows: 1

   * - Sign-off run
     - Proof of mutant 12
     - Verdict
     - All modules
     - Control logic
   * - ``build/signoff/eco``, run 015
     - stopped at 15.3 s
     - survived
     - 27 of 30
     - 19 of 20
   * - ``build/signoff/mut12_before``, ``--only lock,design,bench,mutants``, bench as released
     - proved in 9.1 s
     - equivalent
     - 28 of 30
     - 19 of 20
   * - ``build/signoff/mut12``, the same checks, bench with ``+stop_errors``
     - proved in 6.8 s
     - equivalent
     - 28 of 30
     - 19 of 20

The first row is the whole sign-off of run 015, whose patched RTL read ``16'h0102``; the other two ran on the copy
of ``16'h0103``. The other survivors are 2, 15 and 92 in every row.

In a scratch copy of the scheduler with a monitor, all twelve runs counted the cycles with a hit, and those with a
hit but no ``read_stage[1][0]``. The downlink scheduler saw 418 to 5,060 hits in a run and never a hit without the
stage bit. A copy of the patched RTL with the mutant (``assign take_forward = 1'b1 & buf_rd0_hit &
~busy_recent;``) passes all twelve runs of sign-off's bench, as an equivalent mutant must.

Survivor 92 was answered with a check at the ports because its argument rests on the spacing of the reads, which
the stimulus decides. The argument for mutant 12 rests on no property of the stimulus, and the design gives the same
outputs whether or not the term holds, so no check at the ports can see it. A check of the premise inside the bench
(a hit of slice 0 only with ``read_stage[1][0]`` set, in both schedulers) was written and seen to fire on a copy
whose buffer drops ``capture_live[0]`` from its hit (``BENCH ERROR [local] cycle 916: bench: downlink buffer hit of
slice 0 without the scheduler's read two cycles before``), but sign-off's design check bars a bench that reaches
inside the design (``bench/inside``, 4 places), so it was taken out again.

The argument stands instead as an own formal check, ``make mutant12-equiv`` (``tools/eqcheck.mk``): the mutant's
RTL is synthesized and proved equal to the released RTL from reset, with every input free but the scan enable and
test mode, which functional operation holds at 0. It passed with exit 0 after 432 s of proof (7.5 minutes with
synthesis, 4 threads). ``make mutant12-equiv-case`` changes one gate of the mutant's netlist and passes only if the
proof finds the difference (exit 1, after 5 s). A first case with the hit term stuck at 1, a mutant that does change
the outputs, ended without an answer after 852 s, since its difference shows only after a forwarded message. Both
targets run with the own checks of ``make signoff``.

On a quiet machine sign-off's proof takes 7 to 9 s of its 21 s limit. On a loaded one the mutant can again be counted
as a survivor, and it is then this mutant, whose proof is recorded here and in ``make mutant12-equiv``.

REVISION faults
---------------

``make eco-revision-mutants`` (``tests/revision_mutants.mk``, ``tests/revision_mutants.py``) copies the patched
RTL once for each fault, changes ``rtl/cfg_ctrl.sv`` in the copy, and runs the bench's ``config`` run on the
unchanged copy and on each fault, side by side. It passes only if the unchanged copy passes and every fault fails;
a fault that passes, a change that does not apply once, or a run without a verdict fails the target. The bench
takes ``+stop_errors=N``, which ends a run after its Nth error, and the check uses 1, so that a caught fault ends
after about 2,100 cycles instead of at the watchdog.

.. list-table::
   :header-rows: 1

   * - Fault
     - Change in the copy
     - First error of the ``config`` run
   * - bit 0 inverted
     - ``32'({revision[15:1], ~revision[0]})``
     - read of index 15 returns ``0102``
   * - bit 8 stuck at 0
     - ``32'({revision[15:9], 1'b0, revision[7:0]})``
     - returns ``0003``
   * - bit 15 stuck at 1
     - ``32'({1'b1, revision[14:0]})``
     - returns ``8103``
   * - index-15 arm never taken
     - the arm of index 15 replaced by ``default: reg_rdata = '0;``
     - returns ``0000``
   * - bit 4 from the wrong tie cell
     - ``sg13g2_tiehi`` on bit 4
     - returns ``0113``
   * - arm on index 14
     - ``REVISION`` decoded at index 14, ``CTRL_ERRORS`` at 15
     - read of index 14 returns ``0103``

With ``ECO_BUILD=build/mut13`` the target passed: the unchanged copy passes in 7 s, each fault fails at its first
error in 1 to 2 s, and the whole target took 13 s. ``make eco-revision-mutants-case`` runs the same faults with
the ``core_reset`` run, which reads no ``REVISION`` with its seed; every fault survives it, and the check fails as
it must.

After the bench change, sign-off's lock, design and bench checks pass 16 of 16 on release 1.1's RTL
(``build/signoff/mut12_rtl``) and on the patched RTL (``build/signoff/mut12``), and ``make eco-sources`` applies the
testbench patch without offset.

Not checked
-----------

Coverage and the gate-level runs were not repeated after the bench change, which adds a plusarg that no sign-off
run sets. The case's bad input depends on the seed of ``core_reset``: a bench that reads index 15 in that run would
let every fault be caught, and the case target then fails.
