Run 007: setup margins of the stages against sign-off
=====================================================

The flow repairs setup with a margin of 0.3 ns after the clock tree and at global route, and with none at
placement. The requirement is that no end which passes a stage with its margin misses sign-off by more than
0.1 ns. This run measures it on the layout of run 003 (stage databases of 2026-12-21 08:21 to 08:25 UTC in
``build/flow``), whose whole sign-off run is run 006 (commit 92673ee, ``build/signoff/full2``). The script is
at commit 0aebd52, run as ``make stage-margins`` and ``make stage-margins-case``, with the four timing runs
side by side on one thread each. Each took under 10 s.

Every stage is timed at the slow corner with the functional constraints. Placement (``3_place.odb``) uses
ideal clocks and the placement estimate, the clock tree (``4_cts.odb``) propagated clocks and the placement
estimate, and global route (``5_1_grt.odb``) propagated clocks and the global-route estimate, both estimates
with the platform's ``setRC.tcl`` as in the flow. The routed block (``6_final.odb``) is read as sign-off reads
it, with ``6_final.spef``, propagated clocks and the parasitics read again after the constraints. The ends are
the 30,109 flip-flop, memory and output ends of the stage reports (recovery checks included, the clock gates'
latches left out). The worst end of each run agrees with the flow's own stage figures (0.728, 0.581 and
0.429 ns against 0.7275, 0.5722 and 0.4294 ns here).

Sign-off's own figures (``sta.tsv`` of run 006) are lower than the routed block's at 28,348 ends, by up to
0.524 ns, because sign-off extracts the block itself and scales the capacitance by 1.12 at the slow corner.
The sign-off slack of an end is therefore taken as the lower of the two. Its worst is 0.386 ns, so no end
fails sign-off.

An end passes a stage with margin *m* when its stage slack is at least *m*. The margin stands for the slack
that the end can lose up to sign-off, so the end misses when its sign-off slack is below its stage slack less
*m* by more than 0.1 ns, that is when sign-off slack minus stage slack is below -(*m* + 0.1 ns).

Results
-------

.. list-table:: Placement
   :header-rows: 1

   * - Margin
     - Ends passing
     - Worst difference
     - Misses
   * - 2.75 ns
     - 27,435 of 30,109
     - -2.813 ns
     - 0

.. list-table:: Clock tree
   :header-rows: 1

   * - Margin
     - Ends passing
     - Worst difference
     - Misses
   * - 0.30 ns
     - 30,109 of 30,109
     - -0.996 ns
     - 945

.. list-table:: Global route
   :header-rows: 1

   * - Margin
     - Ends passing
     - Worst difference
     - Misses
   * - 0.30 ns
     - 30,109 of 30,109
     - -1.631 ns
     - 1,638

The placement margin is the least that the data backs, 2.72 ns in steps of 10 ps, rounded up to 2.75 ns. It is
large because placement times the reset recovery ends with ideal clocks and unbuffered reset nets
(``u_dn_tx.lane_select[0][0]`` loses 2.81 ns). The least margins without misses are 0.90 ns after the tree and
1.54 ns at global route, so the flow's 0.3 ns does not meet the requirement at either stage::

   clock tree        0.30   30109    30109   -0.996     945    0.90  u_loc_in.u_dl_queue.gen_entry[1].data[38]$_DFF_PP0_/D
   global route      0.30   30109    30109   -1.631    1638    1.54  u_cfg.gen_resp[0].data[2]$_DFF_PP0_/D
   FAIL clock tree: 945 ends that pass with 0.30 ns lose more than 0.40 ns by sign-off
   FAIL global route: 1638 ends that pass with 0.30 ns lose more than 0.40 ns by sign-off

Every miss is an end with much slack at its stage: at least 1.12 ns after the tree and 1.98 ns at global route,
and at least 0.559 ns at sign-off. No end with less stage slack than that misses. The misses gather in the
queues of ``u_loc_in``, the memory inputs of the forwarding buffers and ``u_cfg.gen_resp``. The worst global
route end, ``u_cfg.gen_resp[0].data[2]``, reads 2.238 ns at global route, 0.984 ns on the routed block and
0.608 ns in sign-off, so the routing after global route costs it 1.25 ns and sign-off's extraction another
0.38 ns. Run 004 found the same ends lengthened by detailed routing.

``make stage-margins-case`` runs the comparison with a clock tree margin of -1 ns and fails as it must::

   FAIL clock tree: 30109 ends that pass with -1.00 ns lose more than -0.90 ns by sign-off

The requirement does not hold, so the pending item stays open with these figures. It would hold with margins
of 0.9 and 1.6 ns, or with the present margins if it were limited to ends near the margin. Not checked: hold,
the fast and typical corners, and the ``shift`` mode. Repair with the larger margins was not tried, and the
``signoff`` command was not run again for this record.
