Run 017: release 1.3, the REVISION register as a minimal patch on release 1.1's routed database
================================================================================================

Release 1.2 (run 015) added ``REVISION`` by copying the new synthesis's fan-in cones of the 32 response data bits
into release 1.1's routed database: 1,141 cells in, 772 out, 4,114 nets routed again, and the patch's endpoints
became the block's worst. Release 1.3 makes the same change at the point where the old and new functions differ and
leaves every other cell of release 1.1 as it was. ``REVISION`` reads ``16'h0103``. Release 1.1's RTL, constraints
and flow are unchanged, and ``make route`` still rebuilds its routed database with an identical DEF.

The patches
-----------

``eco/release_1_3`` holds three patches, applied by ``make eco-sources`` to a copy of the design:

- ``1_rtl.patch``: ``REVISION`` in ``rp3mux_pkg`` (``16'h0103``), and in ``cfg_ctrl`` 16 tie cells that synthesis
  keeps (``u_cfg.gen_revision[N].gen_tie.u_tie``) and the read arm of index 15.
- ``2_model.patch``: the reference model holds ``16'h0103`` itself, so a wrong constant in the design fails the
  bench. A metal change edits one line of each (``eco/metal_1_4``).
- ``3_testbench.patch``: the ``config`` run reads the register, writes its complement and reads it again.

On the patched RTL sign-off's bench passed 16 of 16 runs, and its mutant check caught 28 of 30 and 19 of 20
(survivors 2, 15 and 92 as in release 1.1; mutant 12 was proved equivalent, see run 016). The six hand-made faults
of the new logic are now an own check, ``make eco-revision-mutants``: every fault fails the ``config`` run (run 016).

Where the functions differ
--------------------------

The response entry's data register loads ``fill ? map_rdata : read_data`` when its clock gate opens
(``allocate | fill``). In space 0, ``read_data`` is ``index_is_reg ? reg_rdata : 0``, and release 1.1's
``reg_rdata`` has no arm for index 15, so its default gives zero. On a read of index 15 of space 0 the old
``read_data`` is therefore zero, and the new data input is the old one ORed with the revision bit while that read is
captured and no map read fills the entry in the same cycle:

``data_in[i][k] = old_data_in[i][k] | (cmd_space == 0 & cmd_index == 15 & ~fill[i] & revision[k])``

``fill[i]`` is ``map_rvalid & (fill_ptr == i)``, with ``fill_ptr = resp_read_ptr ^ resp_ready_flags[resp_read_ptr]``
and ``map_rvalid`` the OR of the two maps' ``cfg_rvalid``. Every term comes from a register, so the patch finds its
pins by register name. The ``~fill[i]`` term is needed: a map read started earlier can return while a later read of
``REVISION`` sits in the command register.

Synthesis ends each of the 32 data inputs in an ``sg13g2_o21ai_1``, ``Y = !((A1 | A2) & B1)``. ``Y | t`` equals
``!((A1 | A2) & (B1 & !t))`` and ``!(((A1 & !t) | (A2 & !t)) & B1)``, so the term can be ANDed, inverted, into
``B1`` or into both ``A1`` and ``A2``. ``flow/eco_revision.tcl`` reads the slack at the three inputs on the release's
placement before it changes anything and gates the side with more: ``B1`` on 23 bits, ``A1`` and ``A2`` on 9. The
gated inputs had 4.31 ns of slack or more. The stage fails if a data input is driven by any other cell.

The patch
---------

.. list-table:: Cells of the patch (``eco_patch_cells.txt`` of the stage, one line and reason for each cell)
   :header-rows: 1
   :widths: 40 22 10 28

   * - Cells
     - Kind
     - Count
     - Reason
   * - ``u_cfg.gen_revision[N].gen_tie.u_tie``
     - ``sg13g2_tiehi`` / ``tielo``
     - 16
     - the revision bits, named as in the patched RTL
   * - ``eco13_tap_*``
     - ``sg13g2_buf_1``
     - 23
     - taps of the 23 registers that the decode reads, placed against them
   * - ``eco13_index_high_zero1..3``, ``eco13_index_low_ones``, ``eco13_index_revision``, ``eco13_space_regs``
     - ``nor4``, ``and4``, ``nor2``
     - 6
     - space 0, index 15
   * - ``eco13_map_rvalid``, ``eco13_head_ready``, ``eco13_fill_ptr``, ``eco13_fill_n0``, ``eco13_fill_n1``
     - ``or2``, ``mux2``, ``xor2``, ``nand2b``, ``nand2``
     - 5
     - the fill condition of each entry
   * - ``eco13_select{0,1}_{0,1}``
     - ``and3``
     - 4
     - the read captured by each entry, one for each byte (fanout limit 8)
   * - ``eco13_term{0,1}_N``
     - ``and2``
     - 32
     - each bit's term
   * - ``eco13_gate{0,1}_N_{B1,A1,A2}``
     - ``nor2b``
     - 41
     - the inverted term ANDed into the chosen inputs

No cell of release 1.1 is removed, moved or resized. Repair sized two taps to ``sg13g2_buf_2`` and added nothing.
``make eco`` also runs the screen of run 015 (``flow/eco_cones.py`` on the two syntheses, now without building a
patch): it names the same 32 endpoints that the patch feeds, and ``flow/eco_screen.py`` fails the stage otherwise
(``make eco-screen``, and its case with one endpoint left out).

The stage (``flow/eco_functional.tcl``, variant ``eco13``) is that of run 015 with the hand patch in place of the cone
copy and no sweep: fill out, patch, new cells at the mean of their pins (the taps stay at their registers), 52 spare
groups and 16 revision spare ties by logic density (``flow/eco_spares.tcl``), every start cell locked and kept from
repair, repair of the touched nets to 0.5 ns transitions, incremental global and detailed routing, fill back. It
took 45 s.

::

   patch: 127 cells, 41 gated inputs on 32 data inputs' gates
   patch cells 127, start cells removed 0
   logic cells 41735, spare groups 52 of 11 cells (8 logic, 3 ties)
   first placement: 0 start cells moved or resized
   before repair, global routes: setup 0.303 ns at slow, 1.935 ns at the patch's endpoints, hold 0.098 ns
   nets routed again 344
   antenna rounds 0, antenna violations 0
   routed, extracted: setup 0.481 ns at slow, 1.783 ns at the patch's endpoints, hold 0.049 ns
   fill cells kept 110111, removed under new cells 909

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Attempt
     - Patch
     - Result
   * - 1: an AND-OR (``sg13g2_a21o_1``) between each old data input and its register, decode from the registers'
       outputs directly
     - 63 cells
     - patch endpoints +1.41 ns at the stage's extraction. ``eco-rc-check`` failed: 3 of the 200 worst ends beyond
       0.2 ns, worst +0.370 ns at ``u_cfg.gen_resp[0].data[5]`` (extracted +1.158 ns). The AND-OR's 0.25 ns and the
       decode's wire on ``cmd_index[2]`` (+0.14 ns) brought three of release 1.1's read paths into the 200 worst
       ends, whose nets extract 20 to 30% above the layer RC; the patch's own nets were not the error.
   * - 2: the term ANDed into the slack-rich inputs of each data input's ``o21ai``, decode behind taps
     - 127 cells
     - kept: patch endpoints +1.78 ns at the stage's extraction and +1.55 ns at sign-off's slow corner; every own
       check passes, ``eco-rc-check`` included
   * - 3: on attempt 2, every net that keeps its wires, or the clock nets alone, marked fixed for the detailed
       router, so that it moves no untouched net
     - 127 cells
     - not kept: the router found no access to 219 pins of new and patched cells with every net fixed, and to 35
       with the clock nets fixed (DRT-0073), since the fixed wires cover them

The detailed router of attempt 2 moves the wires of 214 nets that the patch did not touch, 31 of them clock nets, while
it routes the new ones. One of those, ``clknet_4_10__f_clk``, gives ``clkbuf_5_18__f_clk`` 12 ps more delay at fast,
and the worst hold end moved from release 1.1's +0.048 ns to +0.037 ns (``cfg_node_addr[1]`` to ``node_addr[1]``,
whose own nets are unchanged). Sign-off's ``[frozen] clock_tree`` compares the tree's cells and connections and
passes.

Sign-off
--------

The configuration ``signoff/rp3mux_eco13.toml`` includes the locked limits and holds ``[frozen]`` itself: start at
release 1.1's DEF, keep ports, pins, pin order, outline, placement and clock tree, with the spare flip-flops alone
excepted (added unclocked). The goals were derived from the patch and the spare groups before the first sign-off run
of this layout: 906 cells added (127 patch, 588 spare, and one repair cell for each of the 191 nets that the patch
drives or takes), 0 removed, resized or moved, and 1,076 nets rerouted (the patch's 191, the spares' 156 and 191 of
repair, times the larger of run 015's two ratios of rerouted to routed nets, 2). Attempt 1 had its own bounds of 769
and 784, set the same way; they were not reached by a finished run.

The recording run (``signoff run signoff/rp3mux_eco13.toml --record``, 8 threads, 27 minutes) passed 30 checks:

::

   PASS  frozen       7 of 7 items passed
   PASS  goals        12 of 12 items passed
           cells_added 703 (at most 906), cells_removed 0 (at most 0), cells_resized 0 (at most 0),
           cells_moved 0 (at most 0), nets_rerouted 558 (at most 1076)
   PASS  slack        51 of 51 items passed
           recovery/func/slow_1p08V_125C 0.42595 ns, rst_n to u_dn_cdc.u_wr_rst.stage2$_DFF_PN0_/RESET_B
           hold/func/fast_1p32V_m40C 0.036867 ns, cfg_node_addr[1] to node_addr[1]$_DFF_PP0_/D
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  mutants      2 of 2 items passed
           all 28 of 30 caught (2 others proved equivalent, 1 set aside); control 19 of 20
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF PASS rp3mux_eco13: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Release 1.2 and release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 015)
     - Release 1.3 (run 017)
   * - patch cells
     - 1,141
     - 127
   * - cells added, removed (sign-off)
     - 2,004, 772
     - 703, 0
   * - nets rerouted (sign-off)
     - 4,114
     - 558 (287 new, 271 existing: 57 that the patch took and 214 that the router moved)
   * - worst setup at the patch's endpoints, slow
     - +0.793 ns
     - +1.552 ns (``u_cfg.gen_resp[0].data[5]``)
   * - worst flip-flop setup over the block, slow
     - +0.793 ns (a patch endpoint)
     - +0.921 ns (``u_dl_buf.u_buf2.rdata[26]``, as in release 1.1)
   * - recovery, slow; hold, fast
     - +0.413 ns; +0.048 ns
     - +0.426 ns; +0.037 ns
   * - ``rc-check`` worst end; capacitance
     - +0.488 ns, 19 ends beyond 0.2 ns; -5.9%
     - 0.129 ns (``u_rst_core.stage2`` reset); -5.9%
   * - power
     - 52.5 mW
     - 52.5 mW
   * - clock skew
     - 0.228 ns
     - 0.242 ns

The flip-flop and patch-endpoint figures of release 1.3 are timed on sign-off's extraction with its slow-corner
capacitance scaling, as ``make eco-rc-check`` builds its reference; sign-off's own reports give the latches' and
recovery's worst ends. Sign-off counts 703 added cells where the netlist holds 715 new instances (127 patch and 588
spare); the difference of 12 was not traced.

Own checks
----------

``make eco-own-checks`` on the layout of the recording run passed every check, and every case failed as it must
(run in the working tree, 4 threads):

::

   PASS eco screen: the patch feeds exactly the 32 changed endpoints
   FAIL eco screen: 32 changed endpoints, 31 patched, 1 missed, 0 extra        (case)
   PASS layout check: 0 items failed
   PASS cell check: 43312 instances of 58 cells, 0 barred
   eqcheck routed: exit 0 after 19 s                                           (eco-equiv)
   scan-sim PASS: 8 chains, 1369-bit pattern, 10952 bits checked, 0 wrong
   xsim PASS: 407 cycles checked, 3663 control samples and 814 transmit words (486 valid), 0 unknown
   flow/layer_rc.tcl: wire capacitance 606.3 pF estimated, 644.4 pF extracted over 43649 nets, error -5.9%
   flow/layer_rc.tcl: setup slack of 200 ends, estimate less extraction: worst -0.129 ns at
     u_rst_core.stage2$_DFF_PN0_/RESET_B (extracted +0.945 ns), mean of the size 0.023 ns
   PASS flow/layer_rc.tcl: capacitance within 10%, every end within 0.2 ns
   revision mutants PASS: 6 of 6 mutants caught by +test=config, unmutated copy passes, 6 s

The layer RC is release 1.1's ``flow/layer_rc.tcl``, not fitted again. ``make mutant12-equiv`` (run 016) belongs to
release 1.1's own checks, since the mutant lies in RTL that the patch does not change. ``stage-margins`` stays
release 1.1's figure, since the ECO reruns no stage.

The metal-only round
--------------------

``make metal-round`` applies ``eco/metal_1_4`` (``REVISION`` to ``16'h0104`` in the RTL and the model), synthesizes
the copy, reads the bits from its tie cells and moves each changed bit on release 1.3's database to the spare tie
cell beside its own (``flow/eco_metal.tcl``, variant ``metal14``). ``16'h0103`` to ``16'h0104`` changes bits 0, 1
and 2:

::

   bit 0: now 0, 2 loads, from spare_revision_0
   bit 1: now 0, 2 loads, from spare_revision_1
   bit 2: now 1, 2 loads, from spare_revision_2
   3 bits changed: 0 1 2
   antenna violations 0

``make eco-metal-layers`` found Metal1 to Metal5 and Via1 to Via4 changed and no cell placed differently, and its
case fails on the functional ECO (2,041 cell placements differ). The goals were set before the run from the three
bits: 3 cells added and 3 removed (each bit's spare joins the logic and its own tie cell leaves it, both in place),
0 resized or moved, and 6 nets rerouted (each bit's net and one neighbour). ``signoff run
signoff/rp3mux_metal14.toml --record`` (4 threads, 51 minutes beside other runs) gave SIGNOFF PASS with 30 checks:
``[frozen]`` 7 of 7 with 0 changes to ``base_layers``, cells added 3, removed 3, resized 0, moved 0, nets rerouted
4; recovery +0.423 ns at slow, hold +0.037 ns at fast, power 52.5 mW. The round is recorded and not released.

Hand-off and the kit's rules
----------------------------

``make eco-handoff`` wrote release 1.3's views from the ECO's database into ``build/handoff_eco`` and passed all 14
read-backs: the LEF's 647 pins, parasitics of 43,649 nets (575.3 pF at typical, 644.4 pF at slow, 1.12 times), and
each corner's Liberty within 4.7 ps of flat timing at every port.

The kit's rules ran on release 1.3's GDS in group runs of their own (``signoff run ... --only drc`` on a copy of the
configuration with the setting turned on, ``make eco-drc-extra`` and ``make eco-drc-density``):

::

   eco-drc-extra:    PASS  drc  3 of 3 items passed, 4929 s
   eco-drc-density:  FAIL  drc  3 of 15 items passed, 2701 s
           AFil.g, M1.j, M2.j, M3.j, M4.j, M5.j, TM1.c, TM2.c: 1 marker each (global density)
           M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h: 21 markers each (800 um windows)

These are the 12 rules and 92 markers of release 1.1's GDS (run 015): the block holds no fill, and the chip fills
inside its outline (``doc/integration.rst``).

Clean checkout
--------------

``make signoff`` from a clean clone of 95d3f0d, with an empty HOME, rebuilt both layouts with DEFs identical to the
working tree's and gave SIGNOFF PASS for release 1.1 (30 checks) and every own check of release 1.1, mutant 12's
proof included, but stopped at release 1.3's ``record`` check: that commit lacked the recorded row of
``rp3mux_eco13``, which 605f25b adds. ``make signoff`` from a clean clone of 605f25b (8 threads, 76 minutes) then
gave SIGNOFF PASS for release 1.1 (30 checks) and release 1.3 (31 checks, the recorded figures compared), identical
DEFs again, and passed every own check of both releases, each case failing as it must (``mutant12-equiv`` exit 0
after 368 s, ``eco-equiv`` exit 0 after 12 s, ``eco-rc-check`` every end within 0.2 ns).

``signoff run signoff/rp3mux_eco13.toml --release`` on the first clone, updated to 605f25b: SIGNOFF PASS
rp3mux_eco13, 31 passed (frozen 7 of 7, goals 12 of 12, record 21 of 21). ``.ci/run`` on a clean clone of 605f25b
with an empty HOME passed 15 of 15 in 590 s.
