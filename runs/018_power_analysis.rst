Run 018: where the power of release 1.1 goes
=============================================

Release 1.3 keeps release 1.1's layout, and sign-off gives it 52.45 mW on the workload (run 017). Before
changing anything for release 1.4, that power was taken apart by unit and by kind.

What was run
------------

- The layout of release 1.1 was rebuilt with ``make route`` from commit f416c6c (release 1.1's RTL, constraints
  and flow, as release 1.3 keeps them), with eight threads.
- ``signoff run signoff/rp3mux.toml --only power,ir`` on it: power 52.442 mW, the held bench's ``workload`` run at
  the typical corner in ``func`` mode, as in every release. Its per-instance power (``power/instances.tsv``) and
  the pin activity of the run (``activity/activity.tcl``) are the inputs of this record.
- ``flow/power_breakdown.py`` joins both to the routed netlist and prints the tables below
  (``make power-report`` runs it on a whole sign-off). Buffers and tree cells go to the unit whose cells they
  drive. A flip-flop's clock rate is the toggle rate of its clock pin over that of ``clk``; its load rate is the
  rate at which its output changes.
- The data buffers were analysed on the same layout by ``flow/buffer_report.tcl`` and
  ``flow/buffer_report.py`` (slow corner, the flow's own extraction), see the last section.

By kind
-------

=============================== ======= ======== ====================================================
Kind                            Cells   mW       Share, and what it is
=============================== ======= ======== ====================================================
flip-flops                      9,546   19.90    38%; 5.3 uW for a flip-flop clocked every cycle whose
                                                 data never changes, about 5 uW more for each data
                                                 change a cycle at its D pin
macros                          8       12.10    23%; 1.84 to 1.94 mW for each buffer macro,
                                                 0.33 mW for each map
clock tree                      1,336   10.50    20%; 9.30 mW of it on the ungated ``clk`` tree
clock gates and their copies    1,386   1.47     129 gates, and 1,128 copies of their AND that the tree
                                                 builder put at the leaves of ``clk``
enable buffers of the copies    243     0.85     ``clkgate_enable``: the gates' enables fanned out to
                                                 the 1,128 copies
transition repair buffers       2,526   2.37     ``load_slew``, after global placement
timing repair buffers           7,655   1.71     ``rebuffer``
other buffers                   5,229   1.74     synthesis 0.54, hold 0.37, ports 0.47, fanout 0.18
logic                           14,257  2.00
=============================== ======= ======== ====================================================

By unit
-------

============= ====== ========== ========== ====== ====== ========
Unit          mW     flip-flops clock tree macros logic  buffers
============= ====== ========== ========== ====== ====== ========
u_ul_buf      8.76   1.24       1.07       5.73   0.21   0.44
u_dl_buf      8.76   1.20       0.83       5.72   0.21   0.72
u_up_tx       5.84   2.89       1.07              0.58   1.26
u_dn_tx       5.15   2.89       0.95              0.55   0.74
u_dn_cdc      4.55   2.94       0.98              0.15   0.41
u_up_rx       3.80   2.24       0.66              0.39   0.40
u_dn_rx       3.15   1.93       0.54              0.34   0.29
u_extract     2.65   0.25       1.84              0.10   0.20
u_cfg         2.01   1.04       0.89              0.01   0.04
u_loc_out     1.68   1.04       0.33              0.03   0.24
u_loc_in      1.39   0.57       0.49              0.01   0.24
top level     1.04   0.01       0.01              0.02   0.92
others        3.92   1.69       0.84       0.65   0.08   0.33
============= ====== ========== ========== ====== ====== ========

The clock gates' own power (0.02 to 0.26 mW a unit) is in the total and left out of the columns.

Causes, largest first
---------------------

1. **The clock tree stops at no gate: 9.3 mW on ``clk``, plus 1.55 mW of gate copies and their enable
   buffers.** The tree builder counted 8,998 sinks on ``clk``, the flip-flops behind the 129 gates among them,
   and copied each gate's AND into the clusters of its flip-flops (``Made 1128 copies of gates in the clock
   network`` in the tree step's log). The tree above the copies therefore runs every cycle for all 9,546
   flip-flops: 1,008 leaf buffers, latency 1.61 to 1.77 ns, skew 158 ps (the tree step's log). 1,189 of the
   leaf nets' sinks are copies of gates, 1,588 are flip-flops. The gates only stop the last net of each
   cluster.
2. **Flip-flops clocked every cycle that seldom load: about 4 mW.** 1,681 flip-flops run on the free clock
   (11.1 mW). 757 of them change less than once in ten cycles (4.0 mW): the configuration registers of
   ``u_cfg`` (121 bits, written only by a register write), its three error counters, the self-test sequencer
   (idle on the workload), the frame flywheels of the receivers (a tick once a group of 50 words), the
   start and record counts of the transmitters, the schedulers' map index and the buffers' watch and clear
   registers.
3. **Data words loaded in every cycle, valid in five of eight: about 5 mW in 613 flip-flops.** The receivers'
   input words (``word_data``, 64 bits each, 0.5 to 0.6 mW), the store's input word (``u_dn_cdc.held_data``,
   0.56 mW), the transmitters' lane selects, gearbox and output words (0.36 to 0.51 mW each bank). The link
   drives a new word in every cycle, valid or not, so the registers behind these words see a data change at
   the D pin in every cycle too: each of the 576 flip-flops of the store's eight entries takes 2.9 uW though its
   gate opens in one cycle of 13, almost all of it from its D pin.
4. **Macros: 12.1 mW, not reducible by enables.** The macro's Liberty model charges its clock pin only in
   cycles with ``A_MEN`` high: 80.0 pJ for a write, 68.9 pJ for a read, 91.4 pJ for both, and nothing with
   ``A_MEN``, ``A_WEN`` and ``A_REN`` low; a stray ``A_WEN`` or ``A_REN`` without ``A_MEN`` costs 0.35 to 2.1 pJ.
   The RTL already holds ``A_MEN`` high only in cycles that read or write (``macro_men = rd_en | macro_wen``):
   the buffer macros are enabled in 45.4% of the cycles (writes 25.9%, reads 19.5%), the maps in 26.6% (reads
   26.3%, writes 0.3%). The power engine weighs the clock pin's states by the pins' probabilities one by one,
   which gives 14.2 pJ a cycle, 1.75 mW at 122.88 MHz, for each buffer macro; the data, address and mask
   pins add 0.1 to 0.2 mW. The data pins are driven by the staging registers, which load only for a write,
   so they do not toggle between writes. No cycle enables a macro that it does not read or write; the
   self-test port is idle on the workload.
5. **Data buffers: about 5.4 mW in 13,613 buffers,** see below.

The clock gates (129, 0.77 mW in their latches and ANDs alone) open rarely: median enable 0.4% of the cycles,
84 of them under 5%. The gating efficiency of each unit, the share of flip-flop clock events removed, is in the
table of run 019, beside release 1.4's.

Data buffers
------------

``flow/buffer_report.tcl`` times every buffer and delay cell of the routed layout at the slow corner on the
flow's own extraction (OpenROAD reads the layout as DEF) and writes its setup slack, transitions, load and
fanout; ``flow/buffer_report.py`` groups them by the repair that named them and joins sign-off's power. A buffer
counts as removable if its slack is above 2 ns, it drives no reset, set or clock pin, and its driver, taking its
loads over, would keep within 0.5 ns and fanout 8 (the driver's transition without the buffer is an estimate from
its cell's slope, not a timed removal). "Own" power is the buffer's internal and leakage power: the switching
power of the net it drives stays with the net when the buffer goes.

============ ====== ===== ====== ======= ======== ============ ============ =====================================
Class        Count  mW    Own mW Median  10th pct Transition   Driver alone Removable by the rules above
                                 slack   slack    in / out     within 0.5   (own mW)
============ ====== ===== ====== ======= ======== ============ ============ =====================================
load_slew    2,526  2.37  0.40   4.77    2.31     0.13 / 0.23  40%          804 (0.10); 2,195 (0.36) within
                                                                            Liberty's 2.51 ns
rebuffer     5,387  1.34  0.27   3.82    1.44     0.17 / 0.20  79%          791 (0.07)
fanout       608    0.18  0.04   3.85    1.46     0.15 / 0.14  100%         322 (0.03)
hold         1,146  0.37  0.26   6.59    2.05     0.08 / 0.04  98%          not judged: hold is not timed here
ports        645    0.47  0.13   3.1-3.3 2.4-3.1                            kept: the port budgets assume them
clkgate      243    0.85  0.43   1.81    1.39     0.06 / 0.05  96%          go with the gate copies
============ ====== ===== ====== ======= ======== ============ ============ =====================================

Which repair made them, from the stage logs:

- ``load_slew`` and ``fanout``: the design repair after global placement with its 0.5 ns transition limit
  (``transitions within 0.5 ns``, 2,192 slew, 36 fanout and 32 capacitance violations, 3,075 buffers in 2,973
  nets), and 59 more at global route. Without its buffer a ``load_slew`` driver would reach a median of 0.57 ns
  (90th percentile 1.04 ns): 60% of them are needed for the 0.5 ns rule, which run 014 set because long nets
  behind 1x cells lost up to 1.5 ns between placement and sign-off.
- ``rebuffer``: 332 come from timing repair (82 at placement, 250 after the clock tree; none at global route),
  near-critical at a median slack of 1.55 ns. The other 5,055 first appear after timing-driven global placement,
  whose design repair the placer keeps; 1,523 of them are the kept reset distribution (``flow/reset_tree.tcl``),
  and 3,378 would put their driver over fanout 8 if removed. They are fanout trees, not timing buffers.
- ``hold``: 548 at placement, 296 after the clock tree and 302 at global route, the last ones to the 0.1 ns hold
  margin.
- ``clkgate``: the enable trees of the 1,128 gate copies.

All data buffers together take 1.11 mW of their own. Those that the rules above would free take 0.2 mW of their
own (under 0.5% of the block), and about 0.36 mW if the 0.5 ns rule gave way to Liberty's limit, which would undo
the correlation that run 014 closed. The buffers are therefore kept as the repairs make them; the gate copies and
their enable buffers go with cause 1.
