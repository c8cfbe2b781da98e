Run 021: release 2.0, rp3mux_deep with its outline goal and a self-test on failing memories
===========================================================================================

Release 2.0 is rp3mux_deep on the layout of run 020 (RTL frozen at commit c992711), signed off against limits that
now hold its die goal, with a bench whose self-test run also meets failing memories. rp3mux is carried at release
1.4's layout byte for byte. No RTL and no layout changed in this run. Design commit: 3a31d35. Every layout was
built with eight threads.

Limits and sign-off
-------------------

``signoff/rp3mux_deep.limits.toml`` gains the goal ``die_area_um2`` of at most 5,000,000 um2, from the outline that
the sizes and margins document derives for the frozen RTL. Nothing else in the limits changed.

.. list-table:: Sign-off runs of this release
   :header-rows: 1

   * - Run
     - Source
     - Verdict
     - Time
   * - ``signoff run signoff/rp3mux_deep.toml``
     - cb52493 (new limits, bench of run 020)
     - SIGNOFF PASS, 30 checks, goals 7 of 7 (die 4,992,764 um2)
     - 13 min
   * - ``signoff run signoff/rp3mux_deep.toml``
     - 3a31d35
     - SIGNOFF PASS, 31 checks, faults 2 of 2
     - 15 min
   * - ``signoff run signoff/rp3mux_deep.toml --record``
     - 3a31d35
     - SIGNOFF PASS, 30 checks; 19 figures written to ``runs/signoff.csv``, the same as run 020's
     - 26 min
   * - ``signoff run signoff/rp3mux_deep.toml --release``
     - 3a31d35
     - SIGNOFF PASS, 31 checks, the recorded figures compared (``record`` 21 of 21)
     - 18 min
   * - ``signoff run signoff/rp3mux.toml --release``
     - 3a31d35, release 1.4's layout
     - SIGNOFF PASS, 31 checks, goals 8 of 8, faults 2 of 2, ``record`` 21 of 21
     - 23 min

From the run on 3a31d35::

    PASS  goals        7 of 7 items passed
            pass die_area_um2: 4.9928e+06 (at most 5e+06)
    PASS  faults       2 of 2 items passed, 59 s
    PASS  record       21 of 21 items passed
    SIGNOFF PASS rp3mux_deep: 31 passed; not applicable: frozen, rebuilt, levels

The last three ran with the clean checkout below and CI on the same machine, so their times are longer. The
derivative's figures are those of run 020: worst flip-flop setup +0.570 ns (read capture of
``u_dl_buf.u_buf0``), recovery +0.346 ns at slow, hold +0.048 ns at fast, IR drop 0.070% (VDD) and 0.065% (VSS),
47.58 mW on the workload, 0 DRC violations and LVS 11 of 11.

Self-test on failing memories
-----------------------------

The probe of run 020 showed that a maps' compare moved by one cycle passed every run, because the bench only ever
met good memories. The bench now gives each macro a model of its own (``tb/sram_models``), named as the kit's macro,
that wraps the kit's behavioural core and can fail one bit. The bench sets the fault through variables of the package
``mem_fault`` (``tb/mem_fault.sv``), the way sign-off lets a bench feed a macro's model. A model knows its memory by
part of its instance path, which holds at RTL and in the flattened netlists. With no fault set, a model's read data
is the core's. A stuck bit is applied to the read data of its word, on either port. A coupling fault sets the bit when
a write turns the same bit of an aggressor word from the fault's value to its inverse, and is written into the core's
array.

After its earlier self-tests, the ``bist`` run runs one self-test for each fault below, on both blocks. Before each,
``MAP_VALID`` is cleared so that no fault reaches a link. The fault is on for that test only. The run checks that
``bist_fail`` equals the bit of that memory and no other, that ``bist_done`` rises in its specified cycle, and that
after the maps are written again at least 40 messages are forwarded in each direction in three frames, under the
model's usual checks (78 to 92 at ``dn_tx`` and 114 at ``up_tx`` were seen).

.. list-table:: Faults of the ``bist`` run
   :header-rows: 1

   * - Memory (``bist_fail`` bit)
     - Word
     - Bit
     - Fault
     - Blocks
   * - ``dl_buf1`` (1)
     - 300
     - 37
     - stuck at 0
     - both
   * - ``dl_map`` (6)
     - 511
     - 30
     - stuck at 1
     - both
   * - ``ul_map`` (7)
     - 0
     - 5
     - stuck at 0
     - both
   * - ``dl_map`` (6)
     - 511
     - 12
     - set to 1 by a write of 0 over 1 to word 510
     - both
   * - ``ul_buf2`` (5)
     - 512
     - 63
     - stuck at 1
     - rp3mux_deep
   * - ``dl_buf0`` (0)
     - 1,023
     - 0
     - stuck at 0
     - rp3mux_deep

From the ``bist`` run of rp3mux_deep in the recording sign-off (the bench counts from the cycle before ``p``)::

    [bist] cycle 35570: fault in u_dl_buf.u_buf1 word 300 bit 37 stuck at 0
    [bist] cycle 45826: BIST done after 10256 cycles, bist_fail 00000010
    [bist] cycle 46510: 87 messages forwarded at dn_tx and 114 at up_tx in three frames
    [bist] cycle 70808: fault in u_dl_map word 511 bit 12 set to 1 by word 510
    [bist] cycle 81064: BIST done after 10256 cycles, bist_fail 01000000
    [bist] cycle 82568: fault in u_ul_buf.u_buf2 word 512 bit 63 stuck at 1
    [bist] cycle 92824: BIST done after 10256 cycles, bist_fail 00100000
    [bist] cycle 94328: fault in u_dl_buf.u_buf0 word 1023 bit 0 stuck at 0
    [bist] cycle 104584: BIST done after 10256 cycles, bist_fail 00000001
    [bist] cycle 105268: 91 messages forwarded at dn_tx and 114 at up_tx in three frames
    BENCH PASS

A stuck bit is read wrong in four elements of March C-, so losing one compare does not hide it. The moved compare
of the probe loses only the compare of map word 511 in the last element, and only the coupling fault, which that
element alone reads, shows it.

Sign-off plants four faults (``[[fault]]``, patches in ``tests/faults``), and the ``bist`` run fails on each:

.. list-table:: Self-test faults
   :header-rows: 1

   * - Block
     - Fault
     - The ``bist`` run fails with
   * - rp3mux_deep
     - ``map_compare_early``: the maps' compare one cycle early
     - ``bist_fail 00000000`` against ``01000000`` (coupling fault in ``dl_map`` word 511)
   * - rp3mux_deep
     - ``buffer_compare_low_half``: the downlink buffers compare only below address 512
     - ``bist_fail 00000000`` against ``00000001`` (``dl_buf0`` word 1,023)
   * - rp3mux
     - ``buffer_compare_dropped``: ``dl_buf1`` never compares
     - ``bist_fail 00000000`` against ``00000010``
   * - rp3mux
     - ``map_fail_swapped``: the maps' fail bits swapped
     - ``bist_fail 10000000`` against ``01000000``, and two more

The ``bist`` run now takes 1.7 to 2.4 s on rp3mux and 4.4 to 5.8 s on rp3mux_deep (0.8 and 1.2 s before), and the
twelve runs together 16.0 and 22.4 s, within the bench's 40 s. It passes at RTL and on both netlists in sign-off's
gate-level check (24 of 24 items on each block), with the expected fail bit for every fault in the netlists' logs.

.. list-table:: Coverage and mutants with the new run
   :header-rows: 1

   * - Figure
     - rp3mux, run 020
     - rp3mux, run 021
     - rp3mux_deep, run 020
     - rp3mux_deep, run 021
   * - Lines
     - 1,023 of 1,031
     - 1,027 of 1,031 (99.6%)
     - 1,028 of 1,036
     - 1,032 of 1,036 (99.6%)
   * - Branches
     - 452 of 463
     - 454 of 463 (98.1%)
     - 454 of 465
     - 456 of 465 (98.1%)
   * - Mutants, all
     - 26 of 30
     - 26 of 30
     - 27 of 30
     - 27 of 30
   * - Mutants, control
     - 19 of 20
     - 19 of 20
     - 19 of 20
     - 19 of 20

The new lines and branches are the fail arms of the two compares (``sram_buffer.sv``, ``sram_512x32.sv``). The
survivors are unchanged: 2, 15, 27 and 92 on both blocks, and 12 on rp3mux.

Weaknesses: a fault is on for one self-test only, so the bench does not model a memory that fails in traffic, and the
block's behaviour with a broken word in use is not checked. The coupling fault reaches into the kit core's array by
its internal name. ``throughput-sizes`` and the other own simulations keep the kit's models and compile the package
alone.

Memory clock
------------

The specification of sizes (section Memory clock of rp3mux_deep) and the plan now give the designed offset of the
early memory branch as 1.0 ns with a tolerance of 0.15 ns either way at slow. The built 0.890 to 0.901 ns at slow
(0.406 to 0.421 ns at fast) lies within it, with +0.570 ns on the read capture, at least 3.23 ns of setup on every
macro input at slow, and at least 0.19 ns of hold on the macro inputs at fast. No layout was rebuilt, so a larger
offset was not tried.

Margins and layer RC on the derivative
--------------------------------------

The layer RC and the stage margins of the flow were fitted and set on rp3mux, and rp3mux_deep is built with them.
Both checks were run again on the derivative's layout against this run's recording sign-off (build of 3a31d35):

* ``make BLOCK=rp3mux_deep rc-check``: capacitance -4.8% (645.6 pF estimated, 677.8 pF extracted over 44,434 nets),
  and the 200 worst setup ends within 0.142 ns (``u_dn_cdc.u_store_rst.stage2`` recovery), against 10% and 0.2 ns,
  so rp3mux's fit stands for the derivative;
* ``make BLOCK=rp3mux_deep stage-margins``: 0 misses at every stage, with 29,719, 29,720 and 29,719 of 30,109
  endpoints passing the margins of 1.0, 0.7 and 0.7 ns and least margins without misses of 0.98, 0.65 and 0.40 ns.
  The endpoints below a margin are the 384 read capture registers of the buffers and the reset synchronizers'
  recovery. The table is in the stage margin document (section rp3mux_deep).

::

    stage           margin    ends  passing    worst  misses   least  worst end
    placement         1.00   30109    29719   -1.071       0    0.98  u_loc_in.gen_skid[0].data[58]$_DFF_PP0_/D
    clock tree        0.70   30109    29720   -0.744       0    0.65  u_dl_map.u_ram.u_mem/A_BIST_REN
    global route      0.70   30109    29719   -0.500       0    0.40  u_loc_out.u_queue.write_ptr[0]$_DFFE_PP0P_/D
    PASS every stage holds its margin

Fill
----

``make fill-estimate`` ran on release 1.4's layout of rp3mux (not estimated since release 1.1) and on rp3mux_deep's.
The fill of ``flow/fill_rules.json`` is placed, grounded and extracted with sign-off's rules and corner scaling, and
the block is timed in the functional mode. Without fill the same sessions give sign-off's figures.

.. list-table:: Worst slack with and without fill (functional mode, ns)
   :header-rows: 1

   * - Check
     - rp3mux, without
     - rp3mux, with fill
     - rp3mux_deep, without
     - rp3mux_deep, with fill
   * - flip-flop setup, slow
     - +1.053
     - +0.971
     - +0.570
     - +0.602
   * - reset bypass, ``rst_n`` bound, slow
     - +0.667
     - +0.526
     - +0.491
     - +0.316
   * - recovery, slow
     - +0.570
     - +0.429
     - +0.347
     - +0.166
   * - macro input setup, slow
     - +3.226
     - +2.931
     - +3.231
     - +2.877
   * - flip-flop setup, fast
     - +2.567
     - +2.537
     - +2.713
     - +2.712
   * - recovery, fast
     - +2.720
     - +2.661
     - +2.635
     - +2.564
   * - hold, slow
     - +0.296
     - +0.303
     - +0.230
     - +0.252
   * - hold, fast
     - +0.078
     - +0.089
     - +0.048
     - +0.050

Every end stays positive with fill. The reset paths lose most (0.18 ns on rp3mux_deep), and the derivative's read
capture gains 0.03 ns because fill delays the capture registers' clock more than the memories'. The shift mode was
not estimated.

Hand-off of the derivative
--------------------------

``make BLOCK=rp3mux_deep handoff`` wrote ``rp3mux_deep.gds``, ``.lef``, ``.v``, and ``.lib``, ``.spef`` and ``.sdc``
for the slow, typical and fast corners and both modes, each timing view in a session with its corner alone. All 14
read-backs passed::

    PASS lef check of rp3mux_deep.lef: 647 netlist ports; 647 signal pins on Metal2 Metal3 (east 148, north 308,
      south 44, west 147) as in the routed block, supply pins VDD VSS on TopMetal1, ... TopMetal2 free; 0 faults
    PASS spef check of slow and fast parasitics: 44434 nets, typical 605.218 pF; slow 677.844 pF (1.1200 of typical,
      ...), fast 532.591 pF (0.8800 of typical, ...); 0 faults
    PASS model check of rp3mux_deep_fast.lib: 1279 port slacks compared (tolerance 10 ps); worst model minus flat:
      input hold +0.8 ps at loc_in_data[148], ..., output hold -1.4 ps at up_tx_data[4], ...; 0 faults

``doc/layout_deep.png`` and ``doc/grid_deep.png`` were drawn from run 020's DEF, which is the released layout byte for
byte (sha256 ``77208a1d...``), so they stand for release 2.0.

The integration notes' rp3mux_deep section gives the pins, the supply and its TopMetal2 straps, power and current,
the memory clock, the self-test length, ``FEATURES``, the delay bounds and the spare cells. The metal-only procedure
was not recorded on the derivative.

Clean checkout
--------------

``make signoff`` in a clean clone of design commit 3a31d35 (8 threads, empty HOME, an empty build folder) ran 86
minutes, beside the sign-off runs above and CI, and exited 0. It rebuilt rp3mux with release 1.4's DEF byte for byte
(sha256 ``e7daca3e...``) and rp3mux_deep with run 020's DEF byte for byte (sha256 ``77208a1d...``), and gave::

    SIGNOFF PASS rp3mux: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS rp3mux_metal15: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rp3mux_deep: 31 passed; not applicable: frozen, rebuilt, levels

with the recorded figures compared for all three, so its figures are those of the README. Every own check of both
blocks passed and each failed on its bad input, among them the layout, cell, equivalence, scan, four-state,
throughput, hand-off, layer RC, stage margin and mutant 27 checks of both blocks and rp3mux's release proofs and
DEF comparison. The derivative's own checks gave the figures above (rc-check -4.8% and 0.142 ns, 0 stage margin
misses, 8 chains of scan shift with 0 wrong bits, throughput 3.8095 cycles at 16 and 48 entries).

CI (``.ci/run``) on another clean clone of 3a31d35 with an empty HOME passed 21 of 21 in 21 minutes, beside the other
runs. The commits after 3a31d35 change only documents and records.

Open
----

* A ``DL_DELAY`` just past its bound can send a header with another message's payload. The integration notes warn of
  it, and the specification's bound excludes it. ``UL_DELAY`` just past its bound was not probed.
* The bench's memory faults are on for one self-test each; a memory that fails in traffic is not modelled.
* The metal-only procedure was not recorded on rp3mux_deep.
* The fill estimate covers the functional mode only, and fill on Activ was not tried.
* ``signoff/pending`` is empty.
