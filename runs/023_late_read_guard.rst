Run 023: the late-read guard on both released layouts (releases 1.5 and 2.1)
============================================================================

Releases 1.4 and 2.0 could send a torn message when a buffer entry was read just past its bound: the tag check
covers slice 0, and the payload slices are read in later cycles, so the message one depth later could write its
payload between those reads (runs 020 and 022). Across rates a map whose offsets lag its entries could also read past
the released ``DL_DELAY`` bound at any delay. This run restates both bounds as a read lateness, adds a guard that
sends every late read as the empty message and flags it in ``STATUS``, and puts the change into both released routed
databases as an ECO. Every layout step ran with eight threads, other runs beside it.

Bounds and guard
----------------

The lateness of a read is the newest staged sequence number less the expected one, at the read of slice 0. From the
staging and read order (slice 2 is read at most 8 cycles after slice 0, and at 6.144 Gbps at most three headers can
reach the staging in that time), a read at a lateness of at most ``LATE_MAX`` = depth - 9 is always whole: 503 slots
in rp3mux, 1,015 in rp3mux_deep. The exact count needs a margin of 2 (6.144 into 3.072 Gbps) and 1 for the other rate
pairs; the existing runs read at most 497 (1,009) slots late, so a margin of 8 keeps them all. ``GUARD_SLOTS`` is
504 (1,016). With lag-free maps that allows ``DL_DELAY`` up to 1,920 / 3,840 cycles (3,870 / 7,730 in rp3mux_deep)
and ``UL_DELAY`` + F up to 8 cycles more. The specification (Interface specification, sections Read lateness, Map
offsets across rates and Late-read guard) and the integration notes give the rules; review rows E1 to E5 name the
runs below.

The RTL change is ``eco/late_read/1_guard.patch``: ``read_guard`` compares the distance over all 39 bits (a read at
2^38 or more is ahead of its message and sets nothing), its result is ORed into the existing ``read_cleared``
register, so that the void path drops the slot with no gate on the read capture, and ``cfg_ctrl`` holds two sticky
bits, set by a late read and cleared by a ``STATUS`` write with a one (the read wins in the same cycle).
``REVISION`` becomes ``16'h0105``. The frozen ``rtl/`` is untouched: releases 1.4 and 2.0 still rebuild from main.

Bench
-----

``late_read`` (``eco/late_read/3_bench.patch``) programs both delays from past the bound down to inside it at every
rate pair, with lag-free and, across rates, lagging maps, ``frm_sync`` at the downstream boundary. It checks every slot
against the model, counts torn messages (header of the expected message, payload of another), reads ``STATUS``
after each point, clears the bits before and after the frame start that takes up a corrected delay, stops the
downstream link for early reads, and times one ``STATUS`` write to a single late read in each direction. To stay at
twelve runs, ``core_reset`` and ``downstream_reset`` share one run, the second starting from power-on with its own
seed; the two send the same 2,750 slots as before. With a plain print of every slot, the 11 earlier tests gave the
same 167,609 slots on release 1.4's RTL and the patched RTL, apart from the 8 ``REVISION`` read responses.

.. list-table:: The guard's own checks
   :header-rows: 1

   * - Check
     - rp3mux
     - rp3mux_deep
   * - ``late_read`` on the patched RTL (sign-off bench, seed 13)
     - passes, 0 torn
     - passes, 0 torn
   * - ``make late-read-case``: ``late_read`` on the released RTL
     - fails, 359 torn messages
     - fails, 1,165 torn messages
   * - ``make late-read-mutants``: six faults of the guard and the late bits, under the four-state simulator
     - 5 of 6 caught, the unmutated copy passes; the pre-stage fault survives
     - the same
   * - Sign-off bench, 12 runs, total simulation time
     - 16 of 16, 25 s
     - 16 of 16, 35 s (limit 40 s)
   * - ``late_read`` with seeds 14 to 20 (bench sign-off's build)
     - pass
     - not run

Two faults of the bench were found and fixed on the way. Under the four-state simulator the unmutated patched RTL
failed ``late_read`` at 3.072 Gbps up and 6.144 Gbps down: the slot of map entry 31 left empty where the model
expected it whole. Probes in a scratch copy showed ``rd_seq`` 5,323 and ``newest_seq`` 5,827, a lateness of 504, so
the guard was right, and the model had counted 497. The bench had no ``timescale`` of its own and, read after the
kit's cell models, ran its clocks at 8.140 ns, while the model divided time by 8.138 ns; by cycle 108,000 the
downstream time stamps had drifted by six slots. The bench now sets 1 ns / 1 ps itself and fails at once on a clock
period that differs from ``+period_ns`` (seen to fail with the directive removed). Seeds 16 to 20 of the bench
sign-off's build then failed on the downlink with a lagging map: the guard counts a header 9 cycles before the slot's
first word (22,864 reads at 6.144 Gbps, none counted at 8 or fewer), and the model took 10. With 9, seeds 13 to 20
pass, and the other 11 runs keep their output. A third fault, in which a ``STATUS`` clear won over a late read in the
same cycle, had survived a model that allowed either value for 16 cycles after a clear; the model now predicts the
bit to the cycle, and the run times one write to a single late read in each direction.

The fault that takes the guard's newest number from the stage alone (ignoring the pre-stage) survives: the
pre-stage holds a header at a slice-0 read only when two header writes fall in consecutive cycles on the first read
of a pair cut by a frame start, which no run produces (it needs three valid words in a row and a cut on that cycle,
at a lateness of exactly 504). It stays open (``signoff/pending``).

ECO: spare cells or placed cells
--------------------------------

The patch synthesized alone is 247 cells per guard plus 47 to 48 hand-placed cells per buffer (the newest-number
multiplexers, the void OR and the read pulse) and 54 in the configuration block (``make eco-late-spares``). The
spare groups hold eight cells each, and each guard has one group within 150 um and two to five within 300 um::

    cone u_dl_buf: 247 cells of the guard's synthesis, 47 by hand; 221 registers around (2200, 355) um
      within 300 um: 5 groups, 40 spare cells; short of mux2 72, buf 1, nand2 117, inv 159, nor2 67, a21oi 18, o21ai 15
    conclusion: the spares within 300 um cannot carry the patch, so it is made with new cells placed

The change is therefore the smallest functional ECO with placed cells, as in release 1.3. ``make [BLOCK=...]
eco-late-read`` (``flow/eco_late_read.tcl``, ``flow/eco_late_logic.tcl``) starts from the released routed database,
finds every pin by register name, moves revision bit 0 to ``spare_revision_0``, places the guard's cells beside each
buffer with every start cell locked, and builds each late flip-flop from the spare ``dfrbpq_1`` of the group nearest
its data gate, with that group's ``mux2_1`` as its scan multiplexer. The first run put the late bits beside the
response registers, 1.2 mm from the guards, and missed by 0.6 ns on rp3mux_deep. With the bits beside the guards and
the guard synthesized for 1.9 ns (it had taken 9.7 ns placed), the new cells are repaired for setup on the global
routes, the start cells held, with a margin of 1.0 ns. A repair that may move cells moved 20 start cells by one site
and was stopped by the stage's check; the repair now moves no cell and leaves the clock tree alone. After routing,
the stage times the new registers' data ends on extraction scaled as sign-off scales it, and below 0.4 ns it
repairs the new cells once more on those wires. rp3mux keeps +0.547 ns there and is not repaired again (its DEF
stayed byte for byte, sha256 ``983c5667...``); on rp3mux_deep the guard's path to ``u_cfg.ul_late`` went from
+0.019 to +0.131 ns in the stage's timing.

.. list-table:: rp3mux_deep's guard path to ``u_cfg.ul_late`` at slow, sign-off's extraction (``make late-fill-estimate``)
   :header-rows: 1

   * - Attempt
     - Without fill
     - With fill
   * - repair on global routes, margin 0.5 ns
     - +0.034 ns
     - not run
   * - the same, margin 1.0 ns
     - +0.034 ns
     - -0.279 ns
   * - then a repair on extracted wires (the layout signed off)
     - +0.109 ns
     - -0.078 ns

The path starts at ``u_ul_buf.pre_valid[0]``, whose 39 multiplexer selects take 0.9 ns of buffers, and crosses
the guard's ten levels, whose cells spread along the busy band around the uplink buffer (wires of 0.05 to 0.1 pF on
drive-1 cells). Fill costs it 0.19 ns, so the estimate with the chip's fill misses by 0.078 ns, which stays open.

.. list-table:: The patch
   :header-rows: 1

   * - Item
     - rp3mux (eco15)
     - rp3mux_deep (eco21)
   * - New placed cells
     - 651
     - 723
   * - Fill removed / placed again in the gaps
     - 726 / 293 (of 110,005)
     - 832 / 471 (of 148,634)
   * - dl late flip-flop and scan multiplexer
     - ``spare_5_1_2``, 147 um from its data gate
     - ``spare_4_1_0``, 219 um
   * - ul late flip-flop and scan multiplexer
     - ``spare_2_2_1``, 148 um
     - ``spare_2_2_1``, 176 um
   * - Clock leaves (sinks after the change)
     - ``clknet_leaf_147_clk`` (7), ``clknet_leaf_72_clk`` (7)
     - ``clknet_leaf_137_clk`` (7), ``clknet_leaf_191_clk`` (6)
   * - Scan chains (new lengths)
     - chains 2 and 5, 1,269 each
     - chains 2 and 4, 1,272 each
   * - Spares left
     - mux2 and dfrbpq 49 of 51, the rest 51
     - the same
   * - Nets routed again (touched / with changed wires)
     - 942 / 1,132
     - 1,013 / 1,364
   * - Router and antenna violations
     - 0 / 0
     - 0 / 0

Proof and own checks
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - rp3mux
     - rp3mux_deep
   * - ``make late-equiv``: the ECO netlist equal to the patched RTL from reset
     - exit 0 in 4 s
     - exit 0 in 5 s
   * - its cases: one gate changed / the released netlist
     - exit 1 / exit 2 after 689 s naming both ``read_cleared`` inputs
     - exit 1 / exit 2 after 891 s, the same
   * - ``make late-layout-check`` (used spares held to their new connections) and case
     - pass; case fails on a spare input put back on its tie
     - the same
   * - ``make late-scan-sim`` and case (release's chain lengths)
     - 8 chains, 0 wrong; case fails on chains 2 and 5
     - 8 chains, 0 wrong; case fails on chains 2 and 4
   * - ``make late-rc-check``
     - **fails**: -5.0% capacitance, 4 ends beyond 0.2 ns, worst +0.535 ns (``u_ul_buf.read_cleared``)
     - **fails**: -5.1%, 2 ends beyond 0.2 ns, worst +0.374 ns (``u_cfg.dl_late``)
   * - ``make late-fill-estimate``: setup and recovery at slow, hold at fast, without / with fill
     - +0.572 / +0.483, +0.570 / +0.427, +0.078 / +0.089 ns
     - +0.109 / **-0.078**, +0.333 / +0.156, +0.048 / +0.051 ns
   * - ``make late-drc-extra``: the kit's extra rules on the GDS
     - 0 violations (41 minutes)
     - 0 violations (39 minutes)
   * - ``make late-drc-density``: the kit's density rules (the block holds no fill)
     - 12 rules, 92 markers, as release 1.4
     - not run

Only the guard's own paths differ from extraction by more than 0.2 ns: their nets were routed again around the
buffers' busy bands, which the layer fit of the release did not see. Stage margins do not apply to a patch, since no
stage of the release ran again.

Sign-off
--------

``signoff run signoff/rp3mux_deep_eco21.toml`` (the first run of either level) failed ``[frozen]`` on its except
list alone: fill cells are not counted as changes, and ``FILLER_*`` matched none. With that name taken out of both
configurations, ``signoff run signoff/rp3mux_eco15.toml --record`` (16 minutes) gave::

    PASS  frozen       7 of 7 items passed
    PASS  goals        13 of 13 items passed
    SIGNOFF PASS rp3mux_eco15: 30 passed; not applicable: rebuilt, levels, faults, record

and, on rp3mux_deep's layout after its repair on extracted wires, ``signoff run signoff/rp3mux_deep_eco21.toml
--record`` (15 minutes)::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 2 changes
            note: clock_tree: frozen.except allows 4 changes
    PASS  bench        16 of 16 items passed
    SIGNOFF PASS rp3mux_deep_eco21: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff run ... --release`` then gave SIGNOFF PASS with 31 checks on each level (rp3mux_eco15 in 742 s,
rp3mux_deep_eco21 in 781 s), the recorded figures compared.

Both recording runs used the final patches (commit 05e90bb) and wrote their figures to ``runs/signoff.csv``. The
goals were derived from the stage's figures before the first run of either level and were not changed; rp3mux_deep's
layout changed after that first run (the repair on extracted wires) and stays within them. The bench's 12 runs took
36.4 s of the 40 s allowed on rp3mux_deep, with other runs beside it.

.. list-table:: Against the releases (sign-off, slow for setup and recovery, fast for hold, typical for power)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - rp3mux_eco15
     - Release 2.0
     - rp3mux_deep_eco21
   * - Worst flip-flop setup at slow, sign-off's extraction (``late-fill-estimate``)
     - +1.053 ns
     - +0.572 ns, ``u_cfg.ul_late`` (new path)
     - +0.570 ns
     - +0.109 ns, ``u_cfg.ul_late`` (new path)
   * - Recovery at slow
     - +0.570 ns
     - +0.570 ns
     - +0.346 ns
     - +0.333 ns
   * - Hold at fast
     - +0.078 ns
     - +0.078 ns
     - +0.048 ns
     - +0.048 ns
   * - Slew, capacitance, fanout
     - 0 over
     - 0 over
     - 0 over
     - 0 over
   * - Power
     - 43.57 mW
     - 43.68 mW
     - 47.58 mW
     - 47.73 mW
   * - IR drop VDD / VSS
     - 0.058 / 0.091%
     - 0.058 / 0.091%
     - 0.070 / 0.065%
     - 0.070 / 0.066%
   * - Cells added / removed / resized / moved, nets rerouted
     - 
     - 654 / 3 / 0 / 0, 1,140
     - 
     - 726 / 3 / 0 / 0, 1,436
   * - Mutants
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

What failed or was not checked
------------------------------

``late-rc-check`` fails on both levels at the guard's paths. On rp3mux_deep the estimate with the chip's fill misses
setup by 0.078 ns on the guard's path. ``make late-read-mutants`` fails on the surviving pre-stage fault. The new
paths of rp3mux_deep keep +0.109 ns at slow against the release's +0.570 ns read capture. ``make signoff`` from a
clean clone was not run for these levels in this run. Each stays in ``signoff/pending``.
