Run 027: a read that met its own slice 1 still staged, releases 1.8 and 2.4 laid out again
==========================================================================================

Simulation at the ports of releases 1.7 and 2.3 (``REVISION`` ``16'h0107``) showed one more case at the late-read
guard. It is mended in ``rtl/fwd_buffer.sv`` at its cause, in both directions and both blocks, with a directed test
that fails on the RTL of 1.7 and passes after the mend. Both blocks were laid out again from the mended RTL: rp3mux
becomes release 1.8 and rp3mux_deep release 2.4, and ``REVISION`` reads ``16'h0108``. rp3mux_deep repairs to a tree
margin of 0.9 ns (below). Every layout step ran with 6 threads, two layouts side by side. The layouts are those of
design commit 7d5edda; facd16c moved the new test to another bench run and changes no layout input.

Fault and mend
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Fault
     - Mend
     - Test (fails on 3fa4c5f's RTL, passes after)
   * - A staged write waits while a read of the same slice takes the macro (``stage_write = stage_pending &
       ~rd_en``). A read of slices 0 and 1 in the cycle after slice 1 of its own entry reached the buffer therefore
       got the slice 1 of the message one buffer depth earlier, and the guard, which took slice 1 as there once it
       reached the buffer's input (``watch_slice1``), did not void it. A short stall of the upstream link inside the
       16 cycles that ``dn_tx`` records brings such reads at ``DL_DELAY_MIN`` (``fwd_buffer``, both directions)
     - ``slice1_staged`` (slice 1 read, its stage pending and holding the entry read) joins ``read_cleared``, so the
       read leaves as the empty message. It holds for every read, not only the newest header's. The assertion
       ``payload_written_before_read`` leaves such reads out.
     - ``stall_read`` (run ``mixed_up_fast``): both links at 3.072 Gbps, four groups a frame, ``DL_DELAY`` 16, every
       upstream slot forwarded by a lag-free map, upstream valid pattern ``16'h3111``; 70 stalls of the upstream link
       1 to 14 cycles after a boundary word and 2 to 6 cycles long, one at every other boundary. On the old RTL: 15
       errors, 10 of them torn messages (rp3mux and rp3mux_deep alike), and with assertions on the RTL's own
       ``payload_written_before_read(1)`` stops the run at the first such read.

With the bench's other upstream pattern, ``16'h1249``, no read met that cycle in the same 70 stalls: the stall must
leave the upstream stream a gap of 4 cycles behind ``dn_tx``'s replay at a message whose bytes 0 to 3 share a word.
The mend changes which reads leave whole, and the specification's Read lateness now says so: a read needs the word
with byte 10 at ``up_rx_*`` by t - 9 (was t - 8), and in slot 0 of a frame whose frame start event cut the slot
before (which reads slice 1 in the cycle between) the last word by t - 9 and byte 10 by t - 10. At ``DL_DELAY_MIN``
byte 10 comes by t - 12, so every read there stays whole. The model and the checker follow (``SLICE1_SEEN`` 9, one
more after a cut), and ``link_stop_read`` aims with the same bound.

The test was first chained onto run ``workload``. Sign-off takes that run's activity for power, and the 96,000
cycles of forwarding-only traffic gave 27.93 mW for rp3mux in a whole sign-off run of that state (against 44.85 mW
for the workload alone in run 026); the test moved to run ``mixed_up_fast`` (facd16c), and the sign-off runs below
are of that state. On 3fa4c5f's RTL the moved run fails with the same 15 errors; at this RTL all twelve runs pass on
both blocks.

Forwarding buffers in the specification now places the 16-cycle void at the ports: a downlink message whose last
word is at ``up_rx_*`` 18 or more cycles after its word with byte 2, an uplink one 17 or more ``clk`` cycles after
at ``dn_rx_*``, give or take one for the crossing. ``link_rx`` registers the header and last-slice strobes in one
stage, ``addr_extract`` adds a cycle to the downlink header, and the watch cuts in the 16th cycle after the header's
write unless the last slice came. A read at a lateness of 0 already under way then leaves as Read lateness says.

Layouts
-------

``make route`` for both blocks at 7d5edda, side by side, 6 threads each. rp3mux_deep repairs to a setup margin of
0.9 ns after the tree and at global route (``TREE_SETUP_MARGIN`` in ``flow/blocks/rp3mux_deep.mk``, which the
stage-margin check reads), the trial of run 026 that had no stage-margin miss. rp3mux keeps 0.85 ns.

.. list-table:: Flow figures (slow corner, the flow's own estimates and its nominal extraction after routing)
   :header-rows: 1

   * - Figure
     - rp3mux
     - rp3mux_deep
   * - Setup WNS at global route, after detailed route
     - +0.657 / +0.827 ns
     - +0.477 / +0.464 ns
   * - Hold at fast at global route, after detailed route
     - +0.099 / +0.052 ns
     - +0.074 / +0.052 ns
   * - Global route overflow after the last incremental route
     - 1 gcell edge
     - 12 gcell edges
   * - Cells, of which hold cells; cell area
     - 43,826, 1,004; 955,786 um2
     - 45,017, 1,432; 974,082 um2
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
   * - Memory clock offset at slow in the flow's report, designed 1.0 +/- 0.15 ns
     - no designed offset in rp3mux
     - 0.813 to 0.847 ns (below the band, 8 memories); not read at sign-off's extraction

Outline, floorplan and grid settings are run 026's. ``flow/pin_positions.py --check`` found all 32 pin rows of the
integration notes equal to this layout's routed DEF, and the macro places equal the notes' Macros table. Global
route still overflows (rp3mux 1 edge, was 3; rp3mux_deep 12 edges, was 8), and detailed routing ends with 0
violations on both; it stays open.

Sign-off
--------

``signoff run signoff/rp3mux.toml --record --out build/signoff/full`` and ``signoff run signoff/rp3mux_deep.toml
--record --out build/signoff_deep/full``, side by side at facd16c (about 58 minutes each, beside the own checks):

.. code-block:: text

   PASS  slack        51 of 51 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed   (27 of 30 and 18 of 20 caught, both blocks)
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        8 of 8 items passed   (7 of 7 in rp3mux_deep)
   PASS  faults       2 of 2 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rp3mux: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS rp3mux_deep: 30 passed; not applicable: frozen, rebuilt, levels, record

The first pair of recording runs, at cefec4e's bench (the new test chained onto run ``workload``), also gave SIGNOFF
PASS on both blocks, with the diluted power figure above; their figures were replaced by these.

.. list-table:: Sign-off figures against run 026
   :header-rows: 1

   * - Figure
     - rp3mux, run 026
     - rp3mux, run 027
     - rp3mux_deep, run 026
     - rp3mux_deep, run 027
   * - Worst flip-flop setup at slow (sign-off's timing)
     - +1.018 ns (extraction of ``make rc-check``)
     - +0.975 ns (read capture of ``u_dl_map``)
     - +0.432 ns (extraction of ``make rc-check``)
     - +0.473 ns (read capture of ``u_dl_buf.u_buf1``)
   * - Recovery at slow
     - +0.764 ns
     - +0.840 ns
     - +0.896 ns
     - +1.028 ns
   * - Hold at fast
     - +0.005 ns
     - +0.049 ns
     - +0.068 ns
     - +0.043 ns
   * - Power (workload, typical)
     - 44.85 mW
     - 44.31 mW (clock tree 7.24 mW, macros 12.11 mW, ``make power-report``)
     - 48.57 mW
     - 49.56 mW
   * - Static IR drop, VDD / VSS
     - 0.072% / 0.073%
     - 0.068% / 0.065%
     - 0.095% / 0.070%
     - 0.074% / 0.148%
   * - Cell area
     - 960,716 um2
     - 956,265 um2
     - 967,939 um2
     - 974,687 um2
   * - Synthesized cells (sign-off's ``logic_cells``)
     - 29,334 (27,527)
     - 29,401 (27,658)
     - 29,431 (27,594)
     - 29,472 (27,676)

rp3mux's least hold slack at fast, +0.049 ns, is the scan input ``dft_scan_in[5]`` into the scan data pin of
``u_dl_buf.u_buf0.rdata[7]``; the end of run 026 (``loc_out_ready`` to a clock gate's latch, +0.005 ns) now has more.
rp3mux_deep's, +0.043 ns, is ``loc_in_valid`` into the latch of ``u_loc_in.gen_skid[0].u_gate``.

Mutants: the survivors are those of run 026 on both blocks (3, 16 and 29 of the full draw; 92 and 99 of the control
draw). Number 99, an inverted ``~open_cut`` in ``u_ul_sched.local_pop``, still has no test and no proof.

Own checks
----------

``make -k`` of the own checks of each block on these layouts, beside the sign-off runs; ``stage-margins`` on the
timing of the recording runs:

.. list-table::
   :header-rows: 1

   * - Check
     - rp3mux
     - rp3mux_deep
   * - ``layout-check`` (utilization of the placed design)
     - pass (54.9%); chains of 1,281 to 1,282 and 669
     - pass (54.3%); chains of 1,284 to 1,285 and 669
   * - ``cell-check``, ``equiv-place``, ``scan-sim``, ``xsim``
     - pass
     - pass
   * - hand-off read-backs (``make handoff``)
     - 14 of 14
     - 14 of 14
   * - ``rc-check``
     - **fails**: -2.6%, 2 ends beyond 0.2 ns, worst +0.259 ns (``u_dl_sched.buf_rd_seq[38]``, extracted +1.167 ns)
     - -2.2%, every end within 0.2 ns, worst +0.033 ns (``u_ul_buf.u_buf0.rdata[62]``)
   * - ``stage-margins``
     - 0 misses; least margins 0.82, 0.60, 0.35 ns
     - 0 misses at 1.1 / 0.9 / 0.9 ns; least margins 0.88, 0.75, 0.44 ns
   * - ``throughput-sizes``
     - pass at 16 and 48 entries
     - pass at 16 and 48 entries
   * - ``mutant27-proof``
     - exit 0 in 23 s, its case exit 2
     - exit 0 in 21 s, its case exit 2
   * - ``mutant12-equiv``, ``revision-mutants``
     - exit 0 in 136 s; 6 of 6 caught
     - not built for the derivative

Each check's ``-case`` target failed on its bad input. rp3mux_deep's stage-margin check, open in run 026, passes with
the block's 0.9 ns. rp3mux's RC check stays open (``signoff/pending``): it moves from layout to layout (8 ends in run
026, 2 here).

Extra rules and fill
--------------------

After the recording runs, ``make drc-extra`` ran the kit's extra DRC rules (862 rules) on both final GDS files in a
sign-off group run of its own: 0 violations on both (26 and 30 minutes). ``make fill-estimate`` timed both layouts in
the functional mode without and with the fill of ``flow/fill_rules.json``; the columns without fill equal the
sign-off figures above.

.. list-table:: Worst slack without and with fill (functional mode, ns)
   :header-rows: 1

   * - Check
     - rp3mux, without
     - rp3mux, with fill
     - rp3mux_deep, without
     - rp3mux_deep, with fill
   * - setup (flip-flops and the ``rst_n`` bound), slow
     - +0.911
     - +0.727
     - +0.473
     - +0.475
   * - recovery, slow
     - +0.840
     - +0.658
     - +1.028
     - +0.849
   * - output setup, slow
     - +1.772
     - +1.682
     - +1.639
     - +1.539
   * - hold, fast
     - +0.049
     - +0.066
     - +0.043
     - +0.044

Every end keeps a positive slack with fill. rp3mux's worst setup slack falls by 0.18 ns; the most that any setup end
loses is 0.42 ns in rp3mux and 0.36 ns in rp3mux_deep, and any recovery end 0.18 and 0.22 ns.

CI (``.ci/run``) on a clean clone of cc924d6 with an empty HOME passed 21 of 21 in 36 minutes, beside the extra DRC
runs and the fill estimates.

``make drc-density`` ran the kit's density rules on both final GDS files, which hold no fill: rp3mux breaks 12 rules
with 92 markers (the rules and count of release 1.4's GDS), rp3mux_deep 13 rules with 104 markers (M1Fil.h as well,
at three 800 um windows), in 14 and 21 minutes. The chip's fill is to meet them (integration notes, Metal fill).

Not run on these layouts: ``make signoff`` from a clean clone, ``signoff run --release``, the fill estimate in the
shift mode, and the memory clock offset of rp3mux_deep at sign-off's extraction.

Weaknesses of the new test, found by reasoning and not covered: ``stall_read`` stalls the downlink alone, at 3.072
Gbps and ``DL_DELAY_MIN``, with one upstream valid pattern; the case reported at ``DL_DELAY`` 31 in slot 0 of a run-on
frame is not placed, nor is a read in slot 0 after a cut slot, whose one-cycle-earlier bound comes from the RTL's
read order alone. The weaknesses listed in runs 024 and 026 stand.
