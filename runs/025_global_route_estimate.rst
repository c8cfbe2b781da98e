Run 025: the global routes' estimate, long nets and the stage margins
=====================================================================

Run 024 left three layout targets of releases 1.6 and 2.2 open: the layer RC check (``make rc-check``: 2 of the 200
worst setup ends of rp3mux and 14 of rp3mux_deep's more than 0.2 ns from their extracted slack), the clock tree's
stage margin on rp3mux (2 ends that met 0.7 ns after the tree lost 0.93 ns by sign-off), and global route overflow
(1 gcell edge in rp3mux, 3 in rp3mux_deep). The RTL is unchanged (``REVISION`` ``16'h0106``). This run finds the
causes of the first, tries seven flow settings on scratch builds of both blocks, and lays both blocks out again with
the one taken in. Every layout ran with 8 threads, two or three side by side. The layouts are those of design
commit f11c206.

Causes on run 024's layouts
---------------------------

The analyses below were run by hand in the layout tool on run 024's ``5_1_grt.odb`` (the flow's estimate) and
``6_final.odb`` with the reference extraction of ``make rc-check``, with scripts outside the project.

rp3mux's worst end, ``u_cfg.gen_resp[0].data[18]`` (estimate +1.722 ns, extracted +1.265 ns), loses 0.496 ns on
its data path and gains 0.045 ns on its clocks. Most of it is one net: ``net5092``, driven by ``rebuffer5100`` (a
``sg13g2_buf_1``), runs 316 um east-west. The global routes put it on Metal3 (338 um of guides); detailed routing put
261 um on Metal5 and 54 um on Metal3. Its wire capacitance is 55.3 fF in the estimate and 88.4 fF extracted, and the
buffer's delay goes from 0.432 to 0.583 ns. Two more weak cells on the path (``sg13g2_nand4_1`` and
``sg13g2_a22oi_1`` on nets of about 100 um) add 0.15 ns. Refitting the layer values on this layout (``make rc-fit``)
left 5 ends beyond 0.2 ns on the same layout (worst -0.339 ns), so no set of per-layer values serves it.

rp3mux_deep's 14 ends are all read captures of ``u_dl_buf.u_buf2``, and the differences of all 200 ends average
+0.141 ns. At the worst end the memory's clock arrives within 0.017 ns in both, and the capture register's clock
0.217 ns later in the estimate (10.318 against 10.101 ns). Over all clock nets the estimate gives 61.2 pF against
55.1 pF extracted (0.90), and 0.82 on the trunk nets that carry the tree's non-default rule, while signal nets are
underestimated by 5%. The layer values serve clock and signal nets alike, and the layout tool's global-route
estimate ignores ``set_wire_rc -clock`` (a run with the clock values at 0.8 gave the same figures).

Attempts
--------

Each attempt is a build of both blocks in a worktree of its own (a trial whose settings matched an earlier
one up to a stage went on from that stage's database), judged by ``make rc-check``
(the flow's global-route estimate against the reference), the overflow of the last incremental route and, where
named, ``make stage-margins`` on a ``signoff run --only timing`` of the layout (in A and E with the layer values at
the global-route stage, as the scratch copies had them). Differences are estimate less extraction.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Settings
     - rp3mux
     - rp3mux_deep
     - Outcome
   * - A: tree margin 0.85 ns, layer values as before
     - 1 end (-0.214 ns, ``u_ul_buf.read_cleared``), -4.7%; 2 edges over; stage margins pass (least 0.83, 0.54)
     - 66 ends (read captures, as in run 024); 2 edges over
     - the margin is kept
   * - B: A, and every stage's estimate forecast from the kit's extraction rules at sign-off's scale of 1.12
     - passes: -0.6%, worst -0.153 ns; 0 edges over
     - passes: -0.5%, worst +0.161 ns; 2 edges over
     - not taken: rp3mux_deep's register tree came out 0.25 ns faster, the memory clock offset fell to 0.68 to
       0.70 ns at sign-off's extraction (designed 1.0 +/- 0.15 ns), and the flow's timing with the scan enable free
       missed by 0.37 ns behind a chain of 30 buffers on ``dft_scan_en``
   * - C: A, with the forecast from global route on
     - 1 end (-0.270 ns, ``u_ul_buf.read_cleared``), -1.0%; 1 edge over
     - passes: -0.4%, worst +0.098 ns; 3 edges over
     - the forecast is kept from global route on
   * - D: C, tree margin 1.0 ns
     - 2 ends (worst -0.298 ns), -1.1%; 0 edges over
     - passes: worst +0.152 ns; 3 edges over
     - not taken
   * - E: C, nets whose pins span over 200 um on Metal4 and Metal5
     - 2 ends (-0.265 ns ``u_ul_buf.read_cleared``, -0.237 ns ``u_dn_rx.hdr[12]``); 0 edges over; stage margins
       pass (least 0.96, 0.61, 0.33)
     - passes: +0.1%, worst -0.047 ns, mean -0.004 ns; 1 edge over; stage margins: 5 misses at placement (loss
       1.152 ns at ``u_ul_map.u_ram.u_mem/A_BIST_WEN``, with over 5 ns of slack)
     - the long nets are kept
   * - F: E, placement margin 1.1 ns (f11c206, the layouts of this run)
     - 6 ends (worst -0.348 ns), -2.6%; 1 edge over; stage margins pass
     - passes: -0.2%, worst +0.068 ns; 1 edge over; stage margins pass
     - taken in

The forecast (``tools/estimate.tcl``) is the layout tool's estimate from the kit's ``rcx_patterns.rules`` with all
capacitance scaled by 1.12, the same rules and scale that sign-off extracts with, and it takes each wire's
neighbours in the global routes into account. It replaces the layer values for every net, clock nets too, which
removes rp3mux_deep's clock bias. Applied from placement on (B) it also changed how the clock tree was built in
rp3mux_deep, so it starts at global route, where the tree and placement are fixed.

Long nets: in C, rp3mux's worst end again lay on an ``sg13g2_or4_1`` whose 249 um net the global routes carried
201 um on Metal3 and detailed routing 222 um on Metal5 (58.8 fF forecast, 37.8 fF extracted). Keeping every net
whose pins span more than 200 um on Metal4 and Metal5 (3,798 nets in rp3mux, 4,226 in rp3mux_deep) makes both routers
agree on the layer, and rp3mux_deep's differences fell to a mean of 0.017 ns in size.

What is left in rp3mux is the track: in E the same ``sg13g2_or4_1`` net ran on Metal5 in both routes, 249 um, and
was forecast at 55.7 fF against 38.6 fF extracted, since detailed routing left its neighbouring tracks free where the
global routes' gcells were half full. The ends beyond 0.2 ns lie at 1.2 to 1.5 ns of extracted slack, both ways,
which matches run 012's finding that the gcell occupancy cannot tell which neighbours a wire will have. Seven
settings in this run and five fits or estimates before it (runs 004, 010, 012, 014 and 019) have not met the 0.2 ns
requirement on rp3mux and rp3mux_deep at once, so it stays open for rp3mux with the figures of F.

Stage margins: the tree margin of 0.85 ns covers the 0.93 ns that run 024 lost after the tree. In E the memories'
self-test inputs of rp3mux_deep lost up to 1.152 ns from placement, most of it to the hold delay cells that these
inputs take after the tree; the least placement margin without misses was 1.06 ns, and 1.1 ns is taken.

Overflow: in F one gcell edge is over by one track in each block, in rp3mux at (1944.0, 835.2) um beside the south-west
corner of ``ul_buf2`` and in rp3mux_deep at the downlink map's north-west corner, where runs 014, 019 and 024 found it. Detailed
routing ends with 0 violations. After the two attempts of run 024 (map side strips at 40% and 90 um wide), the long
nets moved rp3mux's edge but did not clear both blocks; it stays open.

Layouts of this run
-------------------

``make route`` for both blocks at f11c206, side by side, 8 threads each (about 6 minutes each):

.. list-table:: Flow figures (slow corner, the flow's own estimates and its nominal extraction after routing)
   :header-rows: 1

   * - Figure
     - rp3mux
     - rp3mux_deep
   * - Setup WNS at global route, after detailed route
     - +0.544 / +0.710 ns
     - +0.479 / +0.429 ns
   * - Hold at fast after detailed route
     - +0.085 ns
     - +0.044 ns
   * - Global route overflow after the last incremental route
     - 1 gcell edge (1 track), beside ``ul_buf2``'s south-west corner
     - 1 gcell edge (1 track), downlink map's north-west corner
   * - Cells, of which hold cells; cell area
     - 43,271, 1,071; 957,080 um2
     - 44,519, 1,275; 976,848 um2
   * - Memory clock offset at slow, designed 1.0 +/- 0.15 ns
     - no designed offset in rp3mux
     - 0.842 to 0.861 ns in the flow's report (3 memories up to 0.008 ns below the band); 0.902 to 0.921 ns with
       sign-off's slow extraction, read by hand

Sign-off
--------

``signoff run signoff/rp3mux.toml --record`` (49 minutes, alone):

.. code-block:: text

   PASS  slack        51 of 51 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed   (27 of 30 and 19 of 20 caught)
   PASS  power        4 of 4 items passed   (44.00 mW on the workload, typical)
   PASS  ir           2 of 2 items passed   (VDD 0.121 %, VSS 0.087 %)
   PASS  goals        8 of 8 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rp3mux: 30 passed; not applicable: frozen, rebuilt, levels, record

``signoff run signoff/rp3mux_deep.toml --record --out build/signoff_deep/full`` (40 minutes, beside rp3mux's own
checks):

.. code-block:: text

   PASS  slack        51 of 51 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed   (27 of 30 and 19 of 20 caught)
   PASS  power        4 of 4 items passed   (48.60 mW on the workload, typical)
   PASS  ir           2 of 2 items passed   (VDD 0.072 %, VSS 0.063 %)
   PASS  goals        7 of 7 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rp3mux_deep: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table:: Sign-off figures against run 024
   :header-rows: 1

   * - Figure
     - rp3mux, run 024
     - rp3mux, run 025
     - rp3mux_deep, run 024
     - rp3mux_deep, run 025
   * - Worst flip-flop setup at slow (extraction of ``make rc-check``)
     - +1.010 ns
     - +1.126 ns
     - +0.579 ns
     - +0.419 ns
   * - Recovery at slow
     - +0.976 ns
     - +0.629 ns
     - +0.730 ns
     - +0.797 ns
   * - Hold at fast
     - +0.085 ns
     - +0.080 ns
     - +0.073 ns
     - +0.035 ns
   * - Power (workload, typical)
     - 44.02 mW
     - 44.00 mW
     - 48.77 mW
     - 48.60 mW
   * - Cell area
     - 964,622 um2
     - 957,553 um2
     - 988,004 um2
     - 977,512 um2
   * - Placed cells
     - 44,849
     - 43,358
     - 46,636
     - 44,641

rp3mux_deep's least hold slack at fast, +0.035 ns, is the input ``loc_out_ready`` to the latch of
``u_loc_out.u_output_gate``; run 024 gave +0.073 ns. The hold repair after global route now works on the forecast,
which carries sign-off's slow scale into the fast corner as the layer values did.

Own checks
----------

``make -k`` of the own checks of each block on these layouts (rp3mux after its sign-off run, rp3mux_deep after its):

.. list-table::
   :header-rows: 1

   * - Check
     - rp3mux
     - rp3mux_deep
   * - ``layout-check``, ``cell-check``, ``equiv-place``, ``scan-sim``, ``xsim``, ``throughput-sizes``
     - pass; chains of 1,279 to 1,280 and 669
     - pass; chains of 1,282 to 1,283 and 669
   * - hand-off read-backs (``make handoff``)
     - 14 of 14
     - 14 of 14
   * - ``rc-check``
     - **fails**: -2.6%, 6 ends beyond 0.2 ns (worst -0.348 ns, ``u_cfg.ul_late``)
     - -0.2%, worst +0.068 ns (``u_ul_buf.u_buf0.rdata[28]``), mean of the size 0.051 ns
   * - ``stage-margins``
     - 0 misses; least margins 0.83, 0.55, 0.37 ns
     - 0 misses; least margins 0.83, 0.71, 0.25 ns
   * - ``mutant27-proof``
     - exit 0
     - exit 0
   * - ``mutant12-equiv``, ``revision-mutants``
     - exit 0 in 93 s; 6 of 6 caught
     - not built for the derivative

Every case failed on its bad input: the rules at 1.25 times the forecast's capacitance give +21.8% in rp3mux, and a
tree margin of -1 ns fails the stage margins. ``make rc-check`` and ``make stage-margins`` now measure the flow's own
estimate at global route, through ``tools/estimate.tcl``.

``make drc-extra`` (the kit's extra DRC rules in a group run) passed on both GDS: drc 3 of 3 items, 0 violations, in
24 minutes (rp3mux) and 27 minutes (rp3mux_deep), beside other runs.

CI (``.ci/run``) on a clean clone of b7397dc with an empty HOME passed 21 of 21 in 28 minutes.

Not run on these layouts: ``make signoff`` from a clean clone, ``signoff run --release`` (rp3mux's open ``rc-check``
would stop it) and the kit's density rules. The fill estimate was started at the end of the session and is not
recorded.
