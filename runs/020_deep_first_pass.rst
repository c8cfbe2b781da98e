Run 020: rp3mux_deep, first whole pass, and rp3mux from the shared source
=========================================================================

rp3mux_deep is rp3mux with forwarding buffers of 1,024 messages per direction on RM_IHPSG13_1P_1024x64_c2_bm_bist.
Both blocks now come from one RTL source, in which the define ``RP3MUX_DEEP`` sets the entry width (``ENTRY_W``, 9
or 10), ``FEATURES`` and the top's name. This run took the derivative from its first synthesis to a routed layout and
a whole sign-off, and rebuilt rp3mux from the shared source. Every layout was built with eight threads. Source:
commit 88e480d (RTL c992711 and later commits that change no RTL).

rp3mux from the shared source
-----------------------------

Without the define, the source synthesizes to release 1.4's netlist byte for byte (sha256 ``c0f4be87...``), and the
flow with its per-block settings gives release 1.4's final DEF byte for byte (sha256 ``e7daca3e...``, run 019).
``make final-def-check`` compares the DEF, and its case, a DEF with one cell moved, fails. ``make release14-equiv``
proves the synthesized netlist equal to release 1.4's RTL (commit 955f62e) from reset, exit 0 in 4 s; its case, one
gate changed, exits 1. So release 1.4's recorded figures and its metal-only round still apply, and rp3mux was not
signed off again for a new layout.

``make signoff`` on main (the working copy of commit 95509a6 with the hand-off views named by the top) rebuilt rp3mux
through route and gave SIGNOFF PASS rp3mux with 30 checks, the recorded figures compared; every own check passed and
failed on its bad input; the metal-only round to ``16'h0105`` gave SIGNOFF PASS rp3mux_metal15 with 31 checks. The
round's value patch had applied with fuzz after the model gained the depth, and was rewritten on the new context.

Clean checkout
--------------

``make signoff`` in a clean clone of commit 88e480d (8 threads, empty HOME, an empty build folder) ran 67 minutes and
exited 0. It rebuilt rp3mux with release 1.4's DEF byte for byte and rp3mux_deep with the DEF of this run's layout
byte for byte, and gave::

    SIGNOFF PASS rp3mux: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rp3mux_metal15: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS rp3mux_deep: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with the recorded figures compared for all three (``record`` passed). The lock check has nothing to compare in a clone
outside the project's home, and passed (2 of 2) in the runs on main. Every own check of both blocks passed there and
failed on its bad input. CI (``.ci/run``) on another clean clone of 88e480d, with an empty HOME, passed 21 of 21 in 15
minutes, the derivative's checks included.

Synthesis and outline
---------------------

The first synthesis of rp3mux_deep with ``TABLE_ENTRIES`` 48 gave 28,488 cells (26,650 without buffers), 652,490 um2
of standard cells and 1,743,117 um2 of macros, against the planned 29,000 cells (1.8% under, so the plan stands).
Its outline, derived in the sizes and margins document (section rp3mux_deep outline), is a core of 3420.48 x 1428.84
um at 51.9% and 2.394:1 and a die of 3439.68 x 1451.52 um (4,992,764 um2). The rows are placed as rp3mux's: uplink
row north at y 982.80 um (R0), downlink row south at y 94.50 um (MX), a band of 551.84 um between them, 120 um
channels and 413 um row ends. The Metal5 budget over the rows is in the same document: 648 free tracks over each row
for the 306 nets of the local buses (47%, against 82% in rp3mux).

Memory clock
------------

The six buffer macros and the two maps hang on an early branch of ``clk``: its root buffer is fed from the clock
port's net, beside the register tree's root, and drives a tree of its own to the 16 memory clock pins. Hung one level
lower, as in rp3mux, the memories came 0.02 ns later. After the first clock tree (``cts_macros.txt``):

========================= ============ ============ =========== ===========
memory                    arrival slow arrival fast offset slow offset fast
========================= ============ ============ =========== ===========
``u_dl_buf.u_buf0.u_mem`` 1.077        0.503        0.892       0.406
``u_dl_buf.u_buf1.u_mem`` 1.068        0.490        0.901       0.419
``u_dl_buf.u_buf2.u_mem`` 1.074        0.499        0.894       0.410
``u_ul_buf.u_buf0.u_mem`` 1.079        0.498        0.890       0.411
``u_ul_buf.u_buf1.u_mem`` 1.068        0.488        0.900       0.421
``u_ul_buf.u_buf2.u_mem`` 1.074        0.500        0.895       0.409
``u_dl_map.u_ram.u_mem``  1.069        0.496        0.900       0.413
``u_ul_map.u_ram.u_mem``  1.067        0.492        0.901       0.417
========================= ============ ============ =========== ===========

The offset is the registers' mean arrival (1.968 ns slow, 0.909 ns fast) less the memory's. Over the six buffers it
is 0.890 to 0.901 ns at slow (spread 0.011 ns) and 0.406 to 0.421 ns at fast (spread 0.015 ns), short of the
designed 1.0 ns by about 0.1 ns: the memory tree alone is about 0.6 ns deep across the 3.4 mm core. It is within the
flow's tolerance of 0.15 ns. After the tree, the worst read capture setup is +0.581 ns at slow
(``u_dl_buf.u_buf0.u_mem/A_DOUT[23]``), and the worst macro input hold +0.484 / +0.203 ns at slow / fast on the
1024x64's ``A_ADDR`` and +0.507 / +0.232 ns on ``A_DIN``, with 252 delay cells at memory pins (225 of them on the
buffers' ``A_DIN``).

Timing before routing
---------------------

``make path-classes`` (func mode at slow, OCV and uncertainty in, scan flip-flops and clock gates in place):

============== ======= ============= ============= ===========================================================
class           ends    placed (ns)   tree (ns)     worst end after the tree
============== ======= ============= ============= ===========================================================
read capture    448     +0.774        +0.581        ``u_dl_buf.u_buf0.rdata[23]`` from ``A_DOUT[23]``
memory inputs   1,100   +3.186        +3.005
crossings       2,804   +1.832        +1.634        start and end at least 1,710 um apart east-west
others          25,829  +0.393        +0.319        ``rst_n`` to ``u_dn_cdc.u_wr_rst.stage1`` (recovery)
============== ======= ============= ============= ===========================================================

No end failed, and the placed worst slack (+0.393 ns) is well within 5% of the period, so no path needed an RTL
change. The full-width crossings keep 1.6 ns on Metal5 over the rows.

Route and sign-off
------------------

The route took 251 s: global route with 0 overflow, detailed route with 0 violations and 0 antenna violations;
44,081 cells (2,095 hold and 519 delay cells), 955,276 um2, 55.2% of the core with macros. Setup +0.462 ns and hold
+0.051 ns at fast by the flow's own figures.

The first ``signoff run signoff/rp3mux_deep.toml`` (from ``make BLOCK=rp3mux_deep signoff``) passed 29 checks and
failed one, ``record``, since ``runs/signoff.csv`` had no row for the derivative::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rp3mux_deep: run once with --record, and commit it
    SIGNOFF FAIL rp3mux_deep (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The recording run on the same layout (18 minutes)::

    PASS  slack        51 of 51 items passed, 127 s
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rp3mux_deep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst slacks of sign-off (func mode; ``timing/func/*/sta.tsv``):

=========================== ========================================================= ========== ==========
class                        worst end                                                 slow (ns)  fast (ns)
=========================== ========================================================= ========== ==========
read capture (setup)         ``u_dl_buf.u_buf0.rdata[30]`` from ``A_DOUT[30]``          +0.570     +5.242
other flip-flop setup        ``u_up_rx.hdr[7]`` from ``u_up_rx.word_data[40]``          +1.029
recovery                     ``rst_n`` to ``u_dn_cdc.u_wr_rst.stage1``                  +0.346     +2.635
setup into macro pins        ``u_ul_buf.u_buf2.u_mem/A_BIST_DIN[57]``                   +3.231     +5.999
output setup                 ``loc_out_data[100]``                                      +1.593     +2.837
hold at macro pins           ``u_dl_buf.u_buf2.u_mem/A_DIN[39]``                        +0.494     +0.191
hold, flip-flops             ``u_up_rx.word_data[5]`` from ``up_rx_data[5]`` (fast)     +0.230     +0.048
=========================== ========================================================= ========== ==========

Clock-gate latches borrow time and read 0 ns of setup, as in rp3mux. Static IR drop passed with the supply feed
points taken from the routed DEF (315 VDD, 322 VSS); DRC and LVS passed with the main rules. ``make BLOCK=rp3mux_deep
drc-density`` (31 minutes) finds 13 density rules broken with 103 markers, against rp3mux's 12 and 92: the block
holds no fill, and the global density rules of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 and the 800 um window
rules of Metal1 to Metal5 fail, as in rp3mux, since the chip fills inside the outline. ``make BLOCK=rp3mux_deep
drc-extra`` passed with the kit's extra rules, 0 violations (43 minutes).

Own checks on the derivative's layout (``make BLOCK=rp3mux_deep``): layout-check (outline, 53.8% placed and 55.2%
routed against 52% within 3 points, edges, keep-outs, 577 spare cells, chains of 7 x 1,271 and 669), cell-check,
equiv-place, scan-sim (8 chains, 10,968 bits), xsim, throughput-sizes (3.8095 cycles per message and none lost at 16
and 48 entries), the hand-off read-backs (all 14 views written and read back; ``handoff-check-case``), rc-check
(-4.8%, worst end 0.142 ns, with the layer RC fitted on rp3mux), stage-margins (0 misses; least margins 0.98 / 0.65 /
0.40 ns) and mutant27-proof all passed, and each case failed on its bad input. rc-check and stage-margins were run
again after the recording run had rewritten sign-off's folder, with the same figures.

Power against release 1.4
-------------------------

Sign-off's power on the workload at typical, ``make BLOCK=rp3mux_deep power-report``, against run 019:

=============================== ============ ============
Kind                            1.4 (mW)     deep (mW)
=============================== ============ ============
flip-flops                      16.12        16.16
macros                          12.11        15.83
clock tree                      7.56         7.70
clock gates                     0.96         0.95
buffers                         5.01         5.15
logic                           1.81         1.80
total                           43.57        47.58
=============================== ============ ============

By unit, the buffers take the difference: ``u_dl_buf`` 8.11 to 10.57 mW and ``u_ul_buf`` 7.91 to 9.70 mW, of which
the 1024x64 macros 7.58 mW each side. Their accesses cost about 1.31 times the 512x64's, as the plan expected (about
4 mW more). Every other unit is within 0.1 mW of release 1.4. The derivative's limits hold no power goal; rp3mux's 47.0
mW would be missed by 0.58 mW.

Bench
-----

The bench and model take the top's name and the depth from the same define. On both blocks ``signoff run --only
lock,design,bench,coverage,mutants`` passed: lines 99.2%, branches 97.6%, mutants 27 of 30 and 19 of 20, survivors 2,
15, 27 and 92, with 12 and 23 proved equivalent by sign-off. The derivative's ``bist`` run ends 10,255 cycles after
the start edge with no fail bit and returns to traffic; its ``config`` run reads ``FEATURES`` 16'h0001 and
``REVISION`` 16'h0104. A tail of the latency and mixed-rate runs forwards at the largest ``DL_DELAY`` (3,850 cycles at
6.144 Gbps, 7,700 at 3.072 Gbps, and across rates) with every message at exactly its delay and none lost.

A probe outside the repository (one run a delay) found the derivative clean up to 3,908 cycles at 6.144 Gbps and 7,808
at 3.072 Gbps, so the bounds keep 58 and 108 cycles. Past them the buffer's own assertion fires first, and at 3,911 to
3,912 and 7,811 to 7,814 cycles the block sends a header with another message's payload instead of an empty slot.

Survivor 27 is now proved equal to the RTL with the macros at their function (``make mutant27-proof``, sby
k-induction at depth 12, 10 to 15 s on either block); the case, which keeps the tag after a header write, fails at the
written data (step 7).

Open
----

* The memory clock offset is 0.89 to 0.90 ns at slow, not the designed 1.0 ns. The read capture keeps +0.57 ns, so it
  was left as built.
* The fill estimate was not run on the derivative.
* A fault that moves the maps' BIST compare by one cycle (``map_compare`` from the first stage) passed the bench in a
  scratch copy, because good memories never fail: the compare's timing is not checked at the ports.
* The layer RC and the stage margins were fitted on rp3mux and not fitted again for the derivative; both checks pass.
