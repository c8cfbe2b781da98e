Run 024: five faults of the RTL mended, releases 1.6 and 2.2 laid out again
===========================================================================

Five faults of the RTL that releases 1.4 to 1.5 and 2.0 to 2.1 share, and one assertion that fired on legal input,
were found by simulation at the ports after release 1.5. Each is mended in ``rtl/`` at its cause, in both directions
and both blocks, with a directed test that fails on the release 1.5 RTL (commit 3918643, the late-read guard folded
into the source) and passes after the mend. Since the blocks were already laid out and the mends touch five modules,
both blocks were laid out again from the mended RTL, with the guard of releases 1.5 and 2.1 now in the RTL, rather
than changed by ECO: rp3mux becomes release 1.6 and rp3mux_deep release 2.2, and ``REVISION`` reads ``16'h0106``.
Every layout step ran with six to eight threads, other runs beside it. The layouts are those of design commit 590ac43; the later
commits of the run change the mutant 27 proof's harness, the picture target and documents only.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Fault
     - Mend
     - Test (fails on 3918643, passes after)
   * - A read near a lateness of 0 met its own header in slice 0 while its payload was still staged, and sent the
       payload of the message one depth earlier (``fwd_buffer``)
     - At the slice-0 read the buffer notes whether the entry's last slice has arrived and whether slice 1 has, and
       the transmitter says whether slice 2 is read within four cycles (``slice2_soon``). A read whose payload could
       come too late leaves empty through ``read_void``.
     - ``early_read`` (run ``kflip``): ``UL_DELAY`` 22 with ``frm_sync`` 8 cycles ahead and all 84 entries at offset
       e; ``DL_DELAY`` 14 with entries one to four slots ahead; both stepped. On 3918643 the assertions fire, and with
       them off 22 torn messages leave ``dn_tx`` and 359 ``up_tx``.
   * - The assertion ``header_written_before_read`` fired on legal reads ahead of their header
     - Restricted to what must hold: a read that met its own header before it was written does not hit.
     - ``early_read`` reaches the case; the assertion never fires in the twelve runs.
   * - A local slot cut by a frame start event lost its message, which left its queue 3 cycles before byte 11 left
       (``slot_sched``, ``link_tx``)
     - ``link_tx`` marks the slot's byte-11 word open until the word that carries byte 18, and a frame start event
       in mid-group, or a comma lane below the tail, marks it cut. ``slot_cut`` keeps the message at the head.
     - ``local_cut`` and ``response_cut`` (run ``local``): the message leaves whole in the next local slot.
   * - After ``rst_n`` a read ahead of its message could hit an entry that still held the same sequence number from
       before the reset (``fwd_buffer``, ``read_guard``)
     - A read ahead of the newest header written or staged, and every read before the first header since ``rst_n``,
       is voided with the late reads, without a late bit.
     - ``reset_read_ahead`` (run ``core_reset``): on 3918643, 287 and 121 wrong slots (rp3mux), 614 and 372
       (rp3mux_deep).
   * - A new comma lane taken at a frame start moved the last message's tail into the wrong lanes (``link_tx``)
     - The lanes below the new comma end the message before in the lane it was laid out with (``stage_tail``), spare
       lanes are idle, and a move to a lower lane cuts the last slot of the frame before, so a local message stays at
       the head and a forwarded one is dropped by the receiver.
     - ``lane_move`` (run ``kflip``): eight ``up_tx`` and four ``dn_tx`` moves, 256 errors on 3918643;
       ``group_start`` (run ``local``): frame starts at a group boundary, same, higher and lower lane.
   * - A fall of ``dn_rx_rst_n`` could move a receive-FIFO word's gate enable while its latch was open and rewrite a
       word still to be read (``rx_cdc_fifo``)
     - ``dn_rx_rst_n`` reaches the write side through ``sync_2ff`` and clears its flag and pointer at a
       ``dn_rx_clk`` edge; only ``rst_n`` (and test mode) still clear it through reset pins.
     - Assertion ``no_open_enable_change`` in ``rx_cdc_fifo`` and test ``downstream_reset_write`` (run
       ``core_reset``), which lowers the reset with a write due: the assertion fails on 3918643.

The checker of the bench was tightened with the mends: a torn message is an error, a cut local message must leave
whole later, and a slot that is not cut must never be sent again. The twelve runs stay twelve: the new tests are
chained after existing ones (``+then=``), each from power-on with its own seed.

Layout
------

Both blocks were laid out from the mended RTL with the flow and floorplan of releases 1.4 and 2.0. The first routes
(map side strips at 50%, as before) overflowed global route at the downlink map's north-west corner, one gcell edge
by one track in rp3mux and three in rp3mux_deep, where the transmitter's new cut and tail stages sit beside the map.
Two attempts followed, each judged at global route: the map side strips at 40% (kept, since it also gave 0.06 ns more
setup margin in both blocks), and in a scratch build strips 90 um wide in place of 60, which moved the overflow by one
gcell and kept it. The overflow stays open: detailed routing ends with 0 violations in both blocks, and the
overflowing edges still have free tracks.

.. list-table:: Flow figures of the layouts (slow corner, flow's own estimates)
   :header-rows: 1

   * - Figure
     - rp3mux
     - rp3mux_deep
   * - Setup WNS at global route, after detailed route
     - +0.653 / +0.917 ns
     - +0.476 / +0.565 ns
   * - Global route overflow after the last incremental route
     - 1 gcell edge (1 track)
     - 3 gcell edges (1 to 2 tracks)
   * - Memory clock offset at slow, designed 1.0 +/- 0.15 ns
     - no designed offset in rp3mux
     - 0.946 to 0.975 ns
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0

Sign-off
--------

``signoff run signoff/rp3mux.toml --record`` (8 threads, beside other runs, 25 minutes):

.. code-block:: text

   PASS  slack        51 of 51 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed   (27 of 30 and 19 of 20 caught)
   PASS  power        4 of 4 items passed   (44.02 mW on the workload, typical)
   PASS  ir           2 of 2 items passed   (VDD 0.081 %, VSS 0.117 %)
   PASS  goals        8 of 8 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rp3mux: 30 passed; not applicable: frozen, rebuilt, levels, record

``signoff run signoff/rp3mux_deep.toml --record --out build/signoff_deep/full`` (8 threads, beside other runs, 45
minutes):

.. code-block:: text

   PASS  slack        51 of 51 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed   (27 of 30 and 19 of 20 caught)
   PASS  power        4 of 4 items passed   (48.77 mW on the workload, typical)
   PASS  ir           2 of 2 items passed   (VDD 0.092 %, VSS 0.075 %)
   PASS  goals        7 of 7 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rp3mux_deep: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table:: Sign-off figures against the releases before
   :header-rows: 1

   * - Figure
     - rp3mux 1.4 (run 019)
     - rp3mux 1.6
     - rp3mux_deep 2.0 (run 020)
     - rp3mux_deep 2.2
   * - Synthesized cells
     - 28,442
     - 29,295
     - 28,488
     - 29,383
   * - Cell area (um2)
     - 944,399
     - 964,622
     - 955,276
     - 988,004
   * - Recovery at slow (ns)
     - +0.570
     - +0.976
     - +0.346
     - +0.730
   * - Hold at fast (ns)
     - +0.078
     - +0.085
     - +0.048
     - +0.073
   * - Power on the workload (mW)
     - 43.57
     - 44.02
     - 47.58
     - 48.77
   * - Lines / branches covered
     - 99.6% / 98.1%
     - 99.6% / 97.9%
     - 99.6% / 98.1%
     - 99.6% / 97.9%

Mutant survivors are the same kinds as before under new numbers: 3 and 16 are registers without reset whose value
is written before it reaches an output, 29 is the slice-0 tag bit of the self-test (release 1.4's survivor 27, proved
by ``make mutant27-proof``), and 92 is the pre-stage term argued by the port-level check of run 002. Mutant 12 is
now proved equivalent by sign-off itself, and ``make mutant12-equiv`` still proves it.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - rp3mux
     - rp3mux_deep
   * - ``layout-check`` and its case
     - passes (0 items failed); case fails
     - passes; case fails
   * - ``cell-check``, ``equiv-place``, ``scan-sim``, ``xsim``, ``throughput-sizes`` and their cases
     - pass; each case fails
     - pass; each case fails
   * - ``handoff`` read-backs and ``handoff-check-case``
     - 14 pass; cases fail
     - 14 pass; cases fail
   * - ``mutant27-proof`` and its case
     - exit 0; case exit 2 (the pair now carries ``rd2_soon`` and ``rd_late`` and holds the new registers equal)
     - exit 0; case exit 2
   * - ``mutant12-equiv``, ``revision-mutants`` and their cases
     - exit 0; 6 of 6 caught; cases fail
     - not part of the derivative's checks
   * - ``rc-check`` (layer RC against extraction)
     - **fails**: -5.1% capacitance, 2 ends beyond 0.2 ns, worst +0.457 ns at ``u_cfg.gen_resp[0].data[18]``
     - **fails**: -4.7%, 14 ends, worst +0.210 ns at ``u_dl_buf.u_buf2.rdata[38]``
   * - ``stage-margins`` (placement 1.0, clock tree 0.7, global route 0.7 ns)
     - **fails**: clock tree 2 misses (``u_ul_buf.stage_pending[1]``, 0.93 ns lost; least margin without misses
       0.83 ns); placement and global route 0 misses
     - passes: 0 misses, least margins 0.89 / 0.58 / 0.35 ns

The layer RC was fitted on release 1.4's layout and was not fitted again. In rp3mux the two ends beyond 0.2 ns have
+1.27 ns of extracted slack; in rp3mux_deep the 14 ends are the read captures of ``u_dl_buf.u_buf2``, 0.204 to 0.210
ns off. The clock tree's margin of 0.7 ns is the flow's repair margin after the tree (``TREE_SETUP_MARGIN``); the two
ends are the uplink buffer's staging, whose inputs now also come from the transmitter (``slice2_soon``) across the
die. One attempt was made in a scratch build of rp3mux with ``TREE_SETUP_MARGIN`` at 0.85 ns, judged by a
slack-only sign-off run on its layout: stage margins then passed (0 misses; least margins 0.83 / 0.59 / 0.27 ns), the
layer RC check had 1 end beyond 0.2 ns (-0.214 ns at ``u_ul_buf.read_cleared``, capacitance -4.7%), and global route
overflowed on 2 gcell edges. The setting is shared by both blocks and would have needed both layouts signed off
again, so it was not taken into this run. Both checks stay in ``signoff/pending``.

CI
--

``.ci/run`` on a clean clone of e3be4cf with an empty HOME passed 21 of 21 in 29 minutes, beside rp3mux_deep's
recording run, and on a clean clone of 0c0400b in 27 minutes. The later commits of this run change documents only.

Not run on releases 1.6 and 2.2: ``make signoff`` from a clean clone, ``signoff run --release``, the kit's extra and
density DRC rules (``make drc-extra``, ``drc-density``) and the timing estimate with fill (``make fill-estimate``).
