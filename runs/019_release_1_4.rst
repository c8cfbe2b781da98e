Run 019: release 1.4, power recovery
=====================================

Release 1.4 is a new layout of the whole block from main's RTL, with release 1.1's outline, edges, macro places
and floorplan. Its RTL is release 1.3's function with ``REVISION`` at ``16'h0104`` from its tie cells, and clock
gates on the registers that load in a fraction of the cycles. The goal was at most 47.0 mW on the workload
(release 1.3: 52.45 mW, run 017); run 018 took release 1.1's power apart first.

Every trial below is a whole layout from synthesis to the routed GDS with eight threads (5 to 10 minutes each),
judged by sign-off's power check on it (``signoff run signoff/rp3mux.toml --only power``) and by the route's own
figures, before a whole sign-off.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Power (mW)
     - Route
     - Outcome
   * - 019a
     - release 1.3's RTL at ``16'h0104``; the tree builder makes no copies of clock gates, so each gate drives
       a tree of its own (cause 1 of run 018)
     - 48.63
     - setup +0.565 ns, hold +0.084 ns at fast (route figures)
     - kept. The tree builder had copied the 129 gates' ANDs into 1,128 leaf clusters; without copies the free
       ``clk`` tree falls from 663 cells and 9.30 mW to 371 cells and 5.90 mW, and the copies' enable buffers
       (0.85 mW) go
   * - 019b
     - clock gates on registers that load seldom (cause 2): configuration registers, three error counters,
       self-test sequencer, flywheels of the receivers, start, record and lane registers of the transmitters,
       alignment state of the receivers, map index of the schedulers, watch and clear registers of the
       buffers; 22 gates
     - 46.36
     - not kept apart
     - kept
   * - 019c
     - the data words that load in every cycle are clocked with their valid flag (cause 3): receivers' input
       words, the store's input word, the transmitters' lane selects and gearbox words, whose output register
       now zeroes the idle words that the idle select zeroed before
     - 42.91
     - 1 gcell edge over at global route; die 2944.80 x 1243.62 um
     - kept, but two faults: the outline followed the synthesized area and grew past release 1.1's (3,662,213
       against at most 3,660,000 um2), and one global-route edge beside the downlink map's north-west corner
       was one track over
   * - 019d
     - release 1.1's core fixed (``OUTLINE_CORE``); spare cells placed by the flow before global route
     - 43.10
     - setup +0.664 ns, hold +0.080 ns at fast; 1 gcell edge over at (2318.4, 568.8)
     - whole sign-off: 29 checks passed, ``record`` failed on release 1.1's recorded figures (as expected for a
       new layout). Four global routes from its tree (Metal2 adjustment 0.60; a Metal2 cut of 0.3 in boxes at
       the maps' pin-edge corners; Metal4 0.10; Metal4 0.05) left the same edge over, or 8 edges with the cut:
       that edge's capacity stayed 17 whatever the adjustment. The repair at global route had inserted 247 and
       252 buffers on the enable paths of the new alignment, flywheel and record gates, whose enables came
       from the word compare logic, and their incremental routes filled the edge. Release 1.1's repair at global
       route inserted none.
   * - 019e
     - the alignment, flywheel and record gates open on a superset of their load cycles taken from registers
       (a valid word or a clear, a valid word of the source receiver)
     - 43.53
     - setup +0.762 ns, hold +0.085 ns at fast; 0 edges over; no buffer inserted at global route
     - SIGNOFF PASS with 29 checks (``--record``); every own check passed but ``rc-check``: 2 of 200 ends
       beyond 0.2 ns (``u_extract.dec_fwd`` and ``dec_hit``, estimate 0.33 ns slower than extraction, on a
       chain of 1x buffers of the header's fan-out to the address table), capacitance -6.1%
   * - 019f
     - layer RC fitted again on 019e's layout (``make rc-fit``: Metal2 x0.677, Metal3 x0.779, Metal4 x0.869,
       Metal5 x1.827 on the platform's capacitance); on 019e's own layout the new fit still left 3 ends beyond
       0.2 ns, so the layout was built again with it
     - not measured
     - setup +0.741 ns, hold +0.089 ns at fast; 1 gcell edge over at (2246.4, 561.6); 2,100 hold cells
       (019e: 1,523)
     - ``rc-check`` passed: -4.8%, worst +0.159 ns; but the edge beside the downlink map's north-west corner
       was over again
   * - 019g
     - 019f, and the density-limited strip along each map's side towards the band widened from 30 to 60 um
       (``MAP_SIDE_WIDTH``), so that the transmitters' gearbox spreads further from the map's corner
     - 43.57
     - setup +0.673 ns, hold +0.083 ns at fast (route figures); 0 edges over; 300 buffers inserted at global
       route, whose incremental routes stayed within capacity; 1,354 hold cells
     - final layout: ``rc-check`` -4.7%, every end within 0.115 ns; the whole sign-off and every own check pass

Trials 019a to 019c were judged on layouts built while the outline still followed the synthesized area; 019d to
019g have release 1.1's core. The attempts at the rc-check (019e's layout with the committed fit, the new fit on
019e's layout, the layout built with the new fit) and at the global-route edge (four global routes of 019d,
shallower gate enables in 019e, the wider strip in 019g) are recorded above with their figures.

What was not changed, and why
-----------------------------

- **Memories.** The macro's model charges its clock pin only with ``A_MEN`` high, and the RTL already enables
  each macro only in the cycles that read or write it (run 018). Their 12.1 mW are the accesses themselves.
- **Data buffers.** Timed on the final layout with ``make buffer-report``, the buffers that the rules would free
  (slack above 2 ns, driver within 0.5 ns and fanout 8 without them) take 0.08 mW (``load_slew``), 0.07 mW
  (``rebuffer``) and 0.02 mW (``fanout``) of their own; a further 0.21 mW would go if the 0.5 ns limit after
  global placement gave way to Liberty's, which would undo the layer RC correlation of run 014. The repairs are
  kept as they are.
- **Registers clocked in every cycle.** The 26 flip-flops of the top-level frame check count every cycle; the
  pipeline stages of the transmitters shift every cycle; ``node_addr`` and ``frm_period`` follow their sources in
  every cycle. Gating them would need conditions that the RTL does not have, so they stay free.

Final layout and sign-off
-------------------------

The final layout is that of design commit 955f62e (the layout inputs of be51c32), built with ``make route`` on
eight threads in about 9 minutes. A second build in another folder gave an identical DEF.

The recording run (``signoff run signoff/rp3mux.toml --out build/signoff/full --record``, 13 minutes) passed 29
checks and wrote ``runs/signoff.csv``:

::

   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=28442 die_area_um2=3.6445e+06 core_area_um2=3.5545e+06 cell_area_um2=9.444e+05
     wire_length_um=3.7604e+06 power_mw=43.568 period_ns=8.138 setup_slack_ns=0 hold_slack_ns=0.077656 ...
   SIGNOFF PASS rp3mux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/rp3mux.toml --release`` on the same layout, after the figures were committed:

::

   SIGNOFF PASS rp3mux: 30 passed; not applicable: frozen, rebuilt, levels, faults

Power by kind (``make power-report`` on the recording run; release 1.1's layout, which release 1.3 keeps, from
run 018):

=============================== ================ ================ ============ ============
Kind                            Cells, run 018   mW, run 018      Cells, 1.4   mW, 1.4
=============================== ================ ================ ============ ============
flip-flops                      9,546            19.90            9,546        16.12
macros                          8                12.10            8            12.11
clock tree                      1,336            10.50            1,829        7.56
clock gates (and copies)        1,386            1.47             314          0.96
enable buffers of the copies    243              0.85             0            0
``load_slew`` buffers           2,526            2.37             2,541        2.02
``rebuffer`` buffers            7,655            1.71             7,995        1.46
hold buffers and delay cells    1,146            0.37             1,351        0.45
synthesis buffers               2,293            0.54             2,216        0.48
port buffers                    628              0.47             627          0.48
``fanout`` buffers              608              0.18             535          0.13
logic                           14,257           2.00             14,368       1.81
spare cells                     0                0                577          0.00
total                                            52.44                         43.57
=============================== ================ ================ ============ ============

Power by unit (mW), release 1.1's layout (run 018) against release 1.4:

============= ===== ===== ============= ===== =====
Unit          018   1.4   Unit          018   1.4
============= ===== ===== ============= ===== =====
u_dl_buf      8.76  8.11  u_loc_out     1.68  1.70
u_ul_buf      8.76  7.91  u_loc_in      1.39  1.18
u_up_tx       5.84  4.74  top level     1.04  1.05
u_dn_tx       5.15  4.40  maps          1.39  1.42
u_dn_cdc      4.55  3.24  schedulers    1.50  1.17
u_up_rx       3.80  3.27  u_cfg         2.01  0.43
u_dn_rx       3.15  3.06  u_frm_check   0.34  0.37
u_extract     2.65  1.46  u_mbist       0.43  0.04
============= ===== ===== ============= ===== =====

Gating efficiency, the share of flip-flop clock events removed on the workload (clock pin toggles against those of
``clk``):

============= ======== ========= =========== ============= ======== ========= ===========
Unit          Flops    Run 018   Release 1.4 Unit          Flops    Run 018   Release 1.4
============= ======== ========= =========== ============= ======== ========= ===========
u_loc_in      1,539    98.1%     98.1%       u_dn_rx       483      49.2%     60.4%
u_loc_out     1,379    98.0%     98.0%       u_cfg         471      61.3%     97.5%
u_extract     1,364    98.5%     98.5%       schedulers    380      67.8%     71.3%
u_dn_cdc      764      73.1%     76.6%       maps          162      68.5%     68.5%
u_dl_buf      679      77.5%     79.9%       u_mbist       52       0%        88.5%
u_ul_buf      679      77.6%     79.3%       top level     45       0%        0%
u_dn_tx       518      21.7%     36.0%       u_frm_check   26       0%        0%
u_up_rx       507      50.4%     61.0%       all           9,546    75.3%     80.9%
u_up_tx       496      22.6%     36.0%
============= ======== ========= =========== ============= ======== ========= ===========

The flip-flop figure understates the tree: in release 1.1 the gates stopped only the last net of each cluster,
and the tree above ran every cycle for all flip-flops. Clock tree, before and after:

============================= ========================================= =========================================
Figure                        Release 1.1's layout                      Release 1.4
============================= ========================================= =========================================
power (sign-off, typical)     10.50 mW: 9.30 on the free ``clk`` tree   7.56 mW: 4.48 on the free ``clk`` tree
                              (663 cells), 0.51 behind gates, 0.69 on   (241 cells), 2.84 behind gates (1,573
                              ``dn_rx_clk``; plus 1.55 mW of gate       cells), 0.24 on ``dn_rx_clk``; sign-off's
                              copies and their enable buffers           ``clock_power_mw`` 7.68
tree step (slow estimate)     ``clk``: 8,998 sinks, 1,222 buffers,      ``clk``: 9,025 sinks, 1,697 buffers,
                              1,008 leaves, latency 1.61 to 1.77 ns,    1,341 leaves, latency 1.67 to 1.79 ns,
                              skew 158 ps, 1,128 gate copies            skew 119 ps, no gate copies
sign-off skew, slow           0.233 ns (``--only clocks`` on the        0.148 ns
                              rebuilt layout of f416c6c)
mean arrival, ``clk``, slow   1.73 ns                                   1.83 ns
/ typical / fast              / 1.11 / 0.76                             / 1.20 / 0.83
============================= ========================================= =========================================

Against release 1.3 (run 017):

============================= ================================ =================================
Figure                        Release 1.3 (run 017)            Release 1.4 (run 019)
============================= ================================ =================================
power, workload, typical      52.45 mW                         43.57 mW
worst flip-flop setup, slow   +0.921 ns                        +1.053 ns (``u_dn_rx.seq_next[38]``)
recovery, slow                +0.426 ns                        +0.570 ns
hold, fast                    +0.037 ns                        +0.078 ns
``rc-check``                  -5.9%, worst 0.129 ns            -4.7%, worst 0.115 ns (fitted again)
stage margins, least          0.78 / 0.43 / 0.35 ns (1.1)      0.75 / 0.58 / 0.32 ns, 0 misses
die area                      3,644,534 um2                    3,644,534 um2
placed cells (fill aside)     43,359                           42,881
synthesized cells             28,094                           28,442
IR drop VDD / VSS             0.089% / 0.095% (run 014)        0.058% / 0.091%
============================= ================================ =================================

Own checks
----------

``make -k`` of every own check on the final layout (4 threads, 10 minutes) passed, and every case failed as it
must: ``layout-check`` (spare cells 577, 8 chains, 0 items failed), ``cell-check`` (42,889 instances, 0 barred),
``equiv-place`` (exit 0), ``scan-sim`` (10,952 bits, 0 wrong), ``xsim``, ``throughput-sizes`` (16 and 48 entries),
``handoff-check-case``, ``rc-check``, ``stage-margins``, ``mutant12-equiv`` (exit 0 in 227 s),
``revision-mutants`` (6 of 6 caught) and ``release13-equiv`` (exit 0 in 112 s; case exit 1 in 3 s). The case of
``handoff-check-case`` that lengthens an input's setup arc moved from ``up_rx_valid`` to ``frm_sync``: with the
receivers' input words gated, ``up_rx_valid`` ends at a clock gate's latch, whose setup the model check leaves out,
and the old case passed (seen on 019e).

``make handoff``: all 14 read-backs pass (LEF, SPEF, Liberty and model at three corners, SDC of two modes at three
corners). ``make drc-extra``: 0 violations with the kit's extra rules (43 minutes). ``make drc-density``: 12 rules
and 92 markers, as on release 1.1's and 1.3's GDS.

Mutants: sign-off caught 26 of 30 (one more proved equivalent) and 19 of 20. Survivors 2 and 15 (registers
without reset) and 92 (argued in run 002) are release 1.1's; 12 is proved equivalent by ``make mutant12-equiv``.
Survivor 27 is new in this draw: the tag bit of the forwarding buffer's slice-0 staging register is not cleared by
the self-test. The self-test also clears the staged write, the pre-stage and the watch, so after it no write of
the macro and no clear takes the tag before the next load of the staging register, which loads the tag first; the
stale bit reaches only the macro's ``A_DIN[39]`` while the functional port is disabled. ``make mutant27-equiv``
ended without an answer (exit 2 after 640 s), since the check compares the macros at their pins; the survivor
stays listed, with this argument and without a proof or a test. The testbench is held for this release.

Metal-only round
----------------

``make eco-metal-layers eco-metal-layers-case`` on the final database moved bit 0 of ``REVISION`` (``16'h0104`` to
``16'h0105``) to ``spare_revision_0``: Metal1 to Metal3 and Via1 to Via2 changed, every cell placed as before; the
case with one inverter moved by a site fails. ``signoff run signoff/rp3mux_metal15.toml --record`` (14 minutes):
``[frozen]`` 7 of 7 with 0 changes to the base layers, cells added 1, removed 1, resized 0, moved 0, nets rerouted
2, and SIGNOFF PASS rp3mux_metal15 with 30 checks. It is recorded and not released.

CI and the clean checkout
-------------------------

``.ci/run`` on a clean clone of 955f62e with an empty HOME passed 13 of 13 in 10 minutes.
``make signoff`` from a clean clone of c1ce662, with an empty HOME and an empty build folder, took 39 minutes on eight
threads. It rebuilt the layout and the metal-only round with DEFs identical to those of the recording runs, gave
SIGNOFF PASS rp3mux with 30 checks and SIGNOFF PASS rp3mux_metal15 with 31 checks (the recorded figures compared),
and passed every own check, each case failing as it must.
