Run 008: registers listed as retimed
====================================

Sign-off's ``rtl`` check compares the final netlist with the RTL register by register. Since run 005 the
configuration listed eight whole units under ``[[retimed]]`` (both schedulers, both transmitters, both map ports
and the two local queues), so the comparison rested on random runs there. The reason given was that synthesis
joins registers of these units that are equal from reset on. This run finds which registers the check cannot
match, and why.

The check was run without the ``[[retimed]]`` entry (a copy of the configuration outside the repository,
``--only rtl``) on the routed layout of run 003 (commit 17497d7, RTL of e762572). It fails on the same 748
registers as run 005::

   FAIL  rtl          5 of 6 items passed, 434 s
           fail registers: 748 of 9468 registers' next states differ from the RTL: u_dl_map.read_zero, ...
           note: 96 registers of the RTL have no partner: u_dn_rx.prev_data[0], ...
           note: 80 registers of the final netlist have no partner: u_dn_tx.lane_select[0][0], ...

Cause
-----

Synthesis joins none of these registers. With the register policy of the synthesis script every register of
the eight units is in the synthesized netlist under its own name (9,570 flip-flops). The only registers of the
RTL that the check finds no partner for are the transmitters' ``lane_select`` (80) and eight unread bits of each
receiver's ``prev_data`` (16), which synthesis drops and which nothing reads. The uplink transmitter's replay
recording (22 registers) is dropped as well, because its ``replay`` input is tied low, and the check does not
list it. None of these is among the failures.

The failures come from register names. The check's RTL reader numbers the elements of an unpacked array from
the right-hand end of its range, so element 3 of ``stage_valid [3:9]`` is its bit 6. Synthesis names each
flip-flop by the element index. In ``link_tx`` the one-bit stage arrays are ``[3:9]``, so the names 3 to 6 exist
in both designs and point at different stages. ``lane_select`` is an unpacked array of 5-bit selects, named
``lane_select[0]`` to ``[39]`` by the reader and ``lane_select[l][b]`` by synthesis, so the check finds no partner
for any of its 80 registers. Four bits of each lane reset to one and are stored inverted, because the one
flip-flop that the synthesis script allows resets to zero. Every other failure is a register that reads these, through a
clock-gate enable or its data.

.. list-table:: Registers that the check could not match, before the change
   :header-rows: 1

   * - Registers
     - Count
     - Reason
   * - ``stage_valid``, ``stage_word0``, ``stage_last``, ``stage_byte0``, ``stage_byte3``, ``stage_byte11``
       elements 3 to 6 of ``u_dn_tx`` and ``u_up_tx``
     - 48
     - names that mean another stage in the RTL
   * - ``gear_data``, ``gear_k`` of both transmitters
     - 144
     - read ``lane_select``, which has no partner
   * - ``slice0``, ``slice1``, ``slice2``, ``select_valid``, ``select_last`` of both transmitters
     - 308
     - read stage 3
   * - ``base_*``, ``buf_rd_*``, ``slot_forward``, ``slot_kind_*``, ``local_stage`` of both schedulers
     - 234
     - read stage 6 (``slot_start_read``) or stage 3 (``slot_start_load``)
   * - ``count`` and ``read_ptr`` of both local queues
     - 8
     - pop from ``slice2_load`` (stage 3)
   * - ``zero_pipe``, ``read_zero`` of both map ports
     - 6
     - see below

The map ports' read-zero pipeline (``zero_pipe [2]``) has the same reversed numbering, and the two copies hold
the same value from reset on. They failed in the same run, but they are proved once the transmitters' names
agree (variant C below, with the map ports unchanged), as are other unpacked arrays with that numbering
(``read_pipe``, ``wrap_stage``). How the check pairs registers whose names mislead was not determined further.

Fix
---

Commit 80fbd21 declares the one-bit stage arrays and ``lane_select`` of ``link_tx`` as packed vectors
(``logic [AHEAD-1:STAGE_LOAD] stage_valid``, ``logic [7:0][4:0] lane_select``), so that a register has the same
name in both designs. Behaviour is unchanged. The stages are the transmitter's fixed latency and their names say
so already, so none is renamed.

The RTL held three groups of registers that always hold the same value as another and serve the same purpose.
Commit fc881ea removes them as redundant state:

.. list-table:: Redundant registers
   :header-rows: 1

   * - Registers
     - Equal to
     - Now
   * - ``u_ul_map.zero_pipe``, ``u_ul_map.read_zero`` (3)
     - ``u_dl_map.zero_pipe``, ``u_dl_map.read_zero``, both shifting ``u_mbist.busy``
     - one pipeline at the top (``map_busy_delayed``, ``map_busy_window``, ``map_read_zero``) feeds both ports
   * - ``u_ul_sched.busy_history`` (3)
     - ``u_dl_sched.busy_history``, both shifting ``u_mbist.hold``
     - ``hold_history`` at the top, and both schedulers take ``hold_recent``
   * - ``buf_rd_entry`` of each scheduler (2 x 9)
     - ``buf_rd_seq[8:0]``, same gated clock and data
     - ``buf_rd_entry`` is ``buf_rd_seq[8:0]``

The copies were not kept for distance. In the routed layout the two map pipelines lie within 62 um of each other,
and each ``buf_rd_entry`` bit within 82 um of its twin. The two scheduler histories lie about 370 um apart, but
both are fed by the one ``hold`` flip-flop of ``u_mbist``, so the wire to the far scheduler is there with one copy
or two. ``base_high_next`` (``base_high`` plus one, split off so that no carry runs the full width in a cycle)
and ``advance`` are derived state kept for timing, and are not equal to another register. The testbench names
none of the removed registers.

Results
-------

Each variant was synthesized (``make synth`` in its own build folder), and its netlist written as an unplaced DEF
by OpenROAD (``read_verilog``, ``link_design``, ``write_def``), so that the ``rtl`` check can read it without a
layout. On the RTL of e762572 this stand-in gives exactly the 748 registers of the routed layout (the same
``points.txt``).

.. list-table:: Sign-off ``rtl`` without ``[[retimed]]``, synthesized netlists
   :header-rows: 1

   * - RTL
     - Cells (without buffers)
     - Flip-flops
     - ``rtl``
   * - e762572 (before)
     - 28,590 (26,825)
     - 9,570
     - fail, 748 of 9,468 registers differ (408 s)
   * - A: redundant registers removed
     - 28,213 (26,416)
     - 9,546
     - fail, 724 of 9,444 differ (415 s)
   * - C: packed declarations only
     - 28,160 (26,358)
     - 9,570
     - pass (344 s)
   * - B: both (commits 80fbd21 and fc881ea)
     - 28,248 (26,446)
     - 9,546
     - pass, 9,530 of 9,530 registers proved (259 s)

The removal saves 24 flip-flops. The rest of the difference in cells is synthesis choosing other gates: variant C
removes no register and still synthesizes to 430 cells fewer. The synthesis estimate of the clock margin is
+0.02 ns after against +0.01 ns before.

The equivalence checker, with the job of ``make equiv-place`` on the synthesized netlist (and a reference that
keeps the scan outputs, which that netlist still ties low), proves the netlist of the commit equal both to its
own RTL (17 s) and to the RTL of e762572 (106 s), from reset with the registers free::

   Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one), ... dft_scan_en=0, dft_test_mode=0

The ``[[retimed]]`` entry is removed from ``signoff/rp3mux.toml``. Sign-off's design, bench, coverage and mutant
checks pass on a clean copy of commit fc881ea with its own testbench, as before the change:

.. list-table::
   :header-rows: 1

   * - Check
     - e762572 (run 006)
     - fc881ea
   * - bench
     - pass
     - pass, 16 of 16 items; 3.8095 cycles per message, latency 14 cycles, spread 0
   * - coverage, lines
     - 99.213%, 1,009 of 1,017
     - 99.212%, 1,007 of 1,015
   * - coverage, branches
     - 99.109%, 445 of 449
     - 99.109%, 445 of 449
   * - mutants
     - 28 of 30 and 19 of 20
     - 28 of 30 and 19 of 20

Not checked: the ``rtl`` check on a routed layout of the new RTL, which is the final proof and comes with the next
layout; until then the ``rtl`` check of the configuration fails, as its layout is older than the RTL. Scan was
not inserted in these netlists, so the ``[[inserted]]`` entry was not exercised. Timing of the new RTL after
layout was not measured.
