Run 026: two more cases of the run 024 mends, releases 1.7 and 2.3 laid out again
=================================================================================

Simulation at the ports of releases 1.6 and 2.2 (``REVISION`` ``16'h0106``) showed two cases that the mends of run 024
leave. Both are mended in ``rtl/`` at their cause, in both directions and both blocks, each with a directed test that
fails on the RTL of 1.6 and passes after the mend. Both blocks were laid out again from the mended RTL: rp3mux becomes
release 1.7 and rp3mux_deep release 2.3, and ``REVISION`` reads ``16'h0107``. rp3mux's core grows to the limits'
outline (below). Every layout step ran with 6 threads, two layouts side by side. The layouts are those of design
commit 54a8442.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Fault
     - Mend
     - Test (fails on a47b63d's RTL, passes after)
   * - A read near a lateness of 0 whose slice 1 was written, with slice 2 read 5 or more cycles after slice 0, relied
       on the last slice following one received word later. When the incoming link stopped in between, slice 2
       returned the payload of the message one depth earlier (``fwd_buffer``, both directions)
     - One cycle after the slice-0 read the buffer voids such a read unless the last slice is then staged, or its word
       is in the receiver (``s2_next`` of ``link_rx``), or on the downlink at ``up_rx_valid`` with slice 2 read six or
       more cycles after slice 0, and the entry was not cut. The uplink counts no word at its FIFO output, since
       ``dn_rx_rst_n`` can still drop it.
     - ``link_stop_read`` (run ``downstream_stop``): each link stopped for one frame right after the word that
       completes slice 1 of a message read at a lateness of 0 (both links 3.072 Gbps, ``DL_DELAY`` 16, ``UL_DELAY``
       16), three stops a direction. On the old RTL all six slots leave torn (12 errors).
   * - A local slot cut by a frame start event more than 5 idle cycles after its byte 11 word lost its message: the
       cut no longer reached the load stage, and the message was popped. ``dn_tx`` leaves up to 15 idle cycles when it
       replays a pattern recorded while the upstream link stopped (``link_tx``, ``slot_sched``)
     - A slot still open at its load stage stays open (``open_wait``) until the next valid word, and the scheduler
       pops the local message or read response only then, unless that word cuts the slot.
     - ``replay_cut`` and ``replay_cut_slow`` (run ``local``): the upstream link stopped 1 to 10 cycles after a
       boundary word, cuts 6 to 15 idle cycles after the byte 11 word at 6.144 and 3.072 Gbps. On the old RTL the
       message is lost at all 20 placements (40 errors).

The first mend keeps every legal valid pattern whole at ``DL_DELAY_MIN``. With at most 4 cycles between valid words
the last word of a read message comes at ``up_rx_*`` by t - 4, and then byte 11 leaves at t + 8. The bench's pattern
``16'h3111`` has three 4-cycle gaps: without the ``up_rx_valid`` term, run ``latency_slow`` fails with reads that
should be whole leaving empty, and with it the run passes. The checker of the bench no longer accepts as whole a
message whose last word never came, and names a local message lost from ahead of the queue's head once. The twelve
runs stay twelve, the new tests chained with ``+then=``. On a47b63d's RTL the two chained runs fail (40 and 12
errors), and on the mended RTL all twelve runs pass on both blocks.

The specification's sentences on Read lateness and on the cycle in which a local message leaves its queue now say
what the design does. Forwarding buffers now names the void of a message whose last slice does not reach the buffer
within 16 cycles after its header (``WATCH_CYCLES``).

rp3mux's outline
----------------

The first layout of the mended RTL in release 1.1's core placed the design at 55.1% (cells 0.900 mm2), 0.1 point
beyond the floorplan check's 3 points around 52% (``make layout-check``, which CI runs on the placed design). Release
1.6's RTL gave 55.0% in the same core. Four placement-only trials of the same RTL did not bring it back:

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed utilization
   * - the timing-driven placer's repairs not kept (``GPL_KEEP_OVERFLOW`` 0)
     - 55.6%
   * - placement setup margin 1.0 ns in place of 1.1 ns
     - 55.1%
   * - the ties of each memory's bit mask pins shared, eight pins a tie cell (the design repair after placement gave
       the pins their own ties again)
     - 55.1%
   * - slack beyond the placement target spent on area (the layout tool's own setting)
     - 55.2%

The limits (``signoff/rp3mux.limits.toml``) size the outline at 52% of the frozen RTL's cells as a core of 2923.68 x
1220.94 um, 3.36 um wider and 3.78 um taller than release 1.1's, and its die, 2942.88 x 1243.62 um (3,659,824 um2), is
the largest that keeps to the limit of 3,660,000 um2. In that core the design places at 54.9%. Edges, pin order,
macro rows and the floorplan settings are release 1.1's; pins and macros move by up to 3.8 um, and
``doc/integration.rst`` gives the new places. ``flow/pin_positions.py`` writes its pin tables from the routed DEF:
with ``--check`` it found the tables equal to release 1.6's placed DEF, and 29 of 32 rows changed (exit 1) against
this layout.

Layouts
-------

``make route`` for both blocks at 54a8442, side by side, 6 threads each (about 11 minutes each):

.. list-table:: Flow figures (slow corner, the flow's own estimates and its nominal extraction after routing)
   :header-rows: 1

   * - Figure
     - rp3mux
     - rp3mux_deep
   * - Setup WNS at global route, after detailed route
     - +0.692 / +0.791 ns
     - +0.447 / +0.419 ns
   * - Hold at fast after detailed route
     - +0.017 ns
     - +0.070 ns
   * - Global route overflow after the last incremental route
     - 3 gcell edges
     - 8 gcell edges
   * - Cells, of which hold cells; cell area
     - 43,746, 1,316; 960,258 um2
     - 44,335, 1,409; 967,226 um2
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
   * - Memory clock offset at slow in the flow's report, designed 1.0 +/- 0.15 ns
     - no designed offset in rp3mux
     - 0.795 to 0.830 ns (below the band); not read at sign-off's extraction in this run

Global route overflows on more edges than in run 025 (1 in each block), and detailed routing still ends with 0
violations. The first layouts of the mended RTL (release 1.1's core in rp3mux, an earlier form of the first mend that
compared entries where the final one keeps two flags) gave 1 edge in rp3mux and 0 in rp3mux_deep, so the count moves
with small changes of the netlist. It stays open.

Sign-off
--------

``signoff run signoff/rp3mux.toml --record --out build/signoff/full`` (52 minutes, beside other runs):

.. code-block:: text

   PASS  slack        51 of 51 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed   (27 of 30 and 18 of 20 caught)
   PASS  power        4 of 4 items passed   (44.85 mW on the workload, typical)
   PASS  ir           2 of 2 items passed   (VDD 0.072 %, VSS 0.073 %)
   PASS  goals        8 of 8 items passed
   PASS  faults       2 of 2 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rp3mux: 30 passed; not applicable: frozen, rebuilt, levels, record

``signoff run signoff/rp3mux_deep.toml --record --out build/signoff_deep/full`` (51 minutes, beside rp3mux's run and
the own checks):

.. code-block:: text

   PASS  slack        51 of 51 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed   (27 of 30 and 18 of 20 caught)
   PASS  power        4 of 4 items passed   (48.57 mW on the workload, typical)
   PASS  ir           2 of 2 items passed   (VDD 0.095 %, VSS 0.070 %)
   PASS  goals        7 of 7 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rp3mux_deep: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table:: Sign-off figures against run 025
   :header-rows: 1

   * - Figure
     - rp3mux, run 025
     - rp3mux, run 026
     - rp3mux_deep, run 025
     - rp3mux_deep, run 026
   * - Worst flip-flop setup at slow (extraction of ``make rc-check``)
     - +1.126 ns
     - +1.018 ns (``u_cfg.dl_late``)
     - +0.419 ns
     - +0.432 ns (read capture of ``u_dl_buf.u_buf2``)
   * - Recovery at slow
     - +0.629 ns
     - +0.764 ns
     - +0.797 ns
     - +0.896 ns
   * - Hold at fast
     - +0.080 ns
     - +0.005 ns
     - +0.035 ns
     - +0.068 ns
   * - Power (workload, typical)
     - 44.00 mW
     - 44.85 mW
     - 48.60 mW
     - 48.57 mW
   * - Cell area
     - 957,553 um2
     - 960,716 um2
     - 977,512 um2
     - 967,939 um2
   * - Placed cells
     - 43,358
     - 43,830
     - 44,641
     - 44,466

rp3mux_deep's least hold slack at fast, +0.068 ns, is the input ``loc_in_data[132]`` into the skid register.
rp3mux's least hold slack at fast, +0.005 ns, is the input ``loc_out_ready`` (minimum input delay 0) to the latch of
``u_loc_out.u_output_gate``, the end that was rp3mux_deep's least in run 025. It meets, with little to spare.

Mutants: the control draw now leaves two survivors. Number 92 (``pre_valid`` of ``u_ul_buf`` stuck at 0) survived in
run 025 as well. Number 99 inverts ``~open_cut`` in ``u_ul_sched.local_pop``; it acts only where a slot stays open past
its load stage, which ``up_tx`` never does, because it never replays a pattern and its fixed patterns leave at most 3
idle cycles between valid words. No test can reach it in ``u_ul_sched``, and no proof of its
equivalence was run.

Own checks
----------

``make -k`` of the own checks of each block on these layouts, beside the sign-off runs:

.. list-table::
   :header-rows: 1

   * - Check
     - rp3mux
     - rp3mux_deep
   * - ``layout-check`` (utilization of the placed design)
     - pass (54.9%); chains of 1,281 to 1,282 and 669
     - pass (54.1%); chains of 1,284 to 1,285 and 669
   * - ``cell-check``, ``equiv-place``, ``scan-sim``, ``xsim``
     - pass
     - pass
   * - hand-off read-backs (``make handoff``)
     - 14 of 14
     - 14 of 14
   * - ``rc-check``
     - **fails**: -2.8%, 8 ends beyond 0.2 ns, worst +0.270 ns (``u_dn_tx.slice1[28]``), the others
       ``u_dl_sched.boundary_seq`` and ``u_dn_rx.seq_next`` at -0.20 to -0.23 ns
     - -0.6%, every end within 0.2 ns, worst +0.045 ns (``u_ul_buf.u_buf0.rdata[51]``)
   * - ``stage-margins``
     - 0 misses; least margins 1.01, 0.82, 0.38 ns
     - **fails**: 1 miss at the tree, ``u_dl_map.u_ram.u_mem/A_BIST_ADDR[5]`` loses 0.979 ns from the tree to sign-off against 0.95; least margins 0.90, 0.88, 0.40 ns
   * - ``throughput-sizes``
     - pass at 16 and 48 entries
     - pass at 16 and 48 entries
   * - ``mutant27-proof``
     - exit 0 in 14 s, its case exit 2
     - exit 0 in 12 s, its case exit 2
   * - ``mutant12-equiv``, ``revision-mutants``
     - exit 0 in 72 s; 6 of 6 caught
     - not built for the derivative

rp3mux_deep's stage margins miss at one end: the self-test address of the downlink map passes the tree with its 0.85
ns and loses 0.979 ns by sign-off, 0.029 ns more than the check allows, where run 025 left 0.71 ns of least margin at
the tree. At sign-off the end meets. A tree margin of 0.88 ns would have held it, and the check is open for
rp3mux_deep (``signoff/pending``). A trial in a scratch build with a tree margin of 0.9 ns for rp3mux_deep alone (its
block settings, with the stage-margin check reading the block's margin) routed with WNS +0.385 ns, hold +0.055 ns at
fast and 7 overflowing edges; ``signoff run --only slack`` passed (51 of 51, hold +0.061 ns) and ``make
stage-margins`` on it had no miss (least margins 0.90, 0.69, 0.36 ns). It did not land: its whole sign-off could not
finish in the session.

``mutant27-proof`` first stopped at elaboration: its harness (``tests/mutant27/pair.sv``) lacked the two new inputs of
``fwd_buffer``, which now stand in it as free inputs. Every case failed on its bad input.

The first layout of rp3mux (release 1.1's core, the earlier form of the first mend) passed ``make rc-check`` at -2.5%
with a worst end of -0.166 ns. The check moves from layout to layout, as in run 025, and stays open.

CI (``.ci/run``) on a clean clone of 37762ae with an empty HOME passed 21 of 21 in 30 minutes, beside rp3mux_deep's
sign-off run and own checks.

Not run on these layouts: ``make signoff`` from a clean clone, ``signoff run --release``, the kit's extra and density
rules, the fill estimate, and the memory clock offset of rp3mux_deep at sign-off's extraction.
