Run 003: first pass to GDS
==========================

Commit 17497d7 RTL and flow (the flow's content stamps matched that commit), ``make route handoff`` with 8 threads
in about 9.5 minutes from synthesis to the merged GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS slow (ns)
     - TNS
     - Worst hold slow / fast (ns)
     - Overflow
     - DRC
     - Utilization
     - Cells
   * - synthesis
     -
     -
     -
     -
     -
     -
     - 28,590
   * - placement (ideal clocks)
     - +0.516
     - 0
     - not timed
     -
     -
     - 54.0%
     - 36,840
   * - clock tree
     - +0.728
     - 0
     - +0.290 / +0.100
     -
     -
     - 55.1%
     - 40,961
   * - global route
     - +0.581
     - 0
     - +0.286 / +0.088
     - 4 gcell edges, 1 track each
     -
     - 55.3%
     - 42,078
   * - detailed route, extracted
     - +0.429
     - 0
     - +0.233 / +0.056
     -
     - 0 router, 0 antenna
     - 55.3%
     - 42,078

Cells exclude macros and fill. Of the 42,078, 1,427 are hold cells (706 after the tree and 721 at global route), 352
of them delay cells. The clock-gate latches read zero setup slack because they borrow time and are reported apart.

Early memory clock
------------------

The sixteen memory clock pins (``A_CLK`` and ``A_BIST_CLK`` of the eight macros) are taken off ``clk`` before the
tree is built and get a balanced tree of their own, whose root buffer hangs on the register tree's root net near the
memories' centre (``flow/macro_clock.tcl``). After routing the memories are clocked at 0.955 to 0.976 ns at slow
against a register mean of 1.719 ns: 0.744 to 0.764 ns early at slow and 0.316 to 0.333 ns at fast, within 20 ps
across the eight macros.

.. list-table:: Memory inputs after routing, extracted (design review finding R1)
   :header-rows: 1

   * - Pin group
     - Worst hold slow / fast (ns)
     - Worst setup slow (ns)
     - Delay cells
   * - 512x64 A_DIN
     - 0.461 / 0.195
     - 5.193
     - 176
   * - 512x64 A_ADDR
     - 0.480 / 0.183
     - 3.608
     - 0
   * - 512x64 A_MEN, A_WEN, A_REN
     - >= 0.746 / 0.254
     - >= 2.699
     - 0
   * - 512x64 A_BIST_DIN, A_BIST_ADDR
     - 0.563 / 0.228, 0.649 / 0.240
     - 3.269, 2.759
     - 0
   * - 512x32 A_DIN
     - 0.534 / 0.222
     - 4.385
     - 2
   * - 512x32 A_BIST_ADDR
     - 0.643 / 0.233
     - 2.764
     - 7
   * - 512x32 other inputs
     - >= 0.638 / 0.245
     - >= 3.205
     - 0
   * - all memories
     -
     -
     - 185

The plan's budget held 593 delay cells at a 0.5 ns offset and none at 1.0 ns; the achieved 0.75 ns offset needed
185.

What the runs showed, and the changes
-------------------------------------

* With a hold margin of 0.1 ns, 512x64 ``A_DIN`` ended at 0.029 / 0.033 ns after extraction, which took up to
  0.08 ns off these pins against the estimate. The memory clock pins now get 0.15 ns of extra hold uncertainty
  while hold is repaired, after the tree and at global route, and it is removed before the SDC is written
  (7ff8066): 0.461 / 0.195 ns after routing.
* Sign-off failed the ``rst_n`` recovery path into ``u_rst_core`` by 0.076 ns, which its extraction read 0.21 ns
  later than the flow's. Setup is now repaired with 0.3 ns of margin after the tree and at global route (de4af89),
  and sign-off's slack check passes.
* Global route ends with overflow on 4 gcell edges, one track each against the derated capacity, at memory pin
  clusters and channel mouths. Region adjustments in front of the pin edges (514 edges), easing the Metal2 and
  Metal3 adjustments to 0.6 and 0.45 (9 edges) and 100 congestion iterations did not clear it, and were reverted.
  Detailed routing finished with no violation. A fourth attempt widened the macro halo from 10 to 20 um on the
  same commit in a build of its own (``make route FLOW_BUILD=build/flow_halo MACRO_HALO=20``): global route then
  ended with 1,580 tracks of overflow on 654 gcell edges and twice the hold cells (2,683), because the wider halo
  took rows that the placer needed beside the macros, so it was not taken. The overflow stays open with its best
  figure, 6 tracks on 6 gcell edges in the final build of this run (4 edges in the run above); it needs a channel
  of its own in front of the pin edges rather than a wider halo all round.

Sign-off by groups on this layout (``signoff run --only``, one group at a time, before the whole run): slack,
electrical, clocks (16 of 16), placement, macros, grid, routing (6 of 6), antenna and LVS (11 of 11) passed, and DRC
with the kit's main and extra rules passed in 72 minutes (density not checked).
