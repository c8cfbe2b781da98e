Run 022: uplink delay past its bound, the derivative's metal-only round, and release 2.0 on a new machine
=========================================================================================================

This run follows release 2.0 (run 021). It probes ``UL_DELAY`` just past its bound on both blocks, corrects the
simulation order of ``make throughput-sizes``, records the metal-only procedure on rp3mux_deep, and rebuilds both
releases on a new machine. No RTL and no released layout changed. Every layout was built with eight threads.

Uplink delay past its bound
---------------------------

The ``DL_DELAY`` probe of run 020 had no uplink counterpart. A probe in a scratch copy of the bench, outside the
repository, added a run that writes ``UL_DELAY``, places the ``frm_sync`` pulse at the downstream frame boundary (so
that ``UL_DELAY`` is the number of cycles from the downstream boundary word to the ``up_tx`` frame start), maps each
uplink slot to one downstream message, and compares every slot with the message that its map entry names, slice by
slice. A run counted as clean only with no empty, torn, wrong or lost message and no assertion of the RTL. One
simulation was run per delay on the RTL, for seeds 1 to 3, which change the comma lanes and so the phases of the two
clocks. Runs are deterministic: one repeated run gave the same result line.

.. list-table:: Uplink read latency past its bound (cycles; seeds 1, 2 and 3)
   :header-rows: 1

   * - Block, rates
     - Bound
     - Last clean
     - Torn messages
     - All late messages empty from
     - Margin
   * - rp3mux_deep, 6.144 Gbps
     - 3,900
     - 3,914 / 3,916 / 3,916
     - 3,917 to 3,921
     - 3,922 / 3,924 / 3,924
     - 14 to 16
   * - rp3mux_deep, 3.072 Gbps
     - 7,801
     - 7,817 / 7,819 / 7,819
     - 7,820 to 7,830
     - 7,831 / 7,834 / 7,834
     - 16 to 18
   * - rp3mux_deep, 3.072 into 6.144 Gbps
     - 7,801
     - 7,819 / 7,821 / 7,819
     - 7,822 to 7,828 (none with seed 1)
     - 7,832 / 7,834 / 7,832
     - 18 to 20
   * - rp3mux, 6.144 Gbps
     - 1,950
     - 1,962 / 1,963 / 1,963
     - 1,965 to 1,968
     - 1,970 / 1,971 / 1,971
     - 12 to 13
   * - rp3mux, 3.072 Gbps
     - 3,901
     - 3,914 / 3,917 / 3,917
     - 3,918 to 3,925
     - 3,926 / 3,928 / 3,927
     - 13 to 16
   * - rp3mux, 3.072 into 6.144 Gbps
     - 3,901
     - 3,915 / 3,918 / 3,916
     - 3,921 to 3,923
     - 3,928 / 3,929 / 3,928
     - 14 to 17

The bounds hold. In the specification's terms every clean run read each header before 1,024 (512) newer headers had
been written, and failures start at 1,023 to 1,024. Past the last clean delay the tag check does not yet catch the
late message: it covers the header's slice only, and the payload slices are read in the following cycles. When the
overwrite lands between these reads, either the buffer's assertions that a payload is read before it is written again
(``rtl/fwd_buffer.sv``, slices 1 and 2) fire, or the payload of the newer message leaves under the older header::

    PROBE TORN cycle 21681: up_tx frame 1 slot 0 (map entry 0) for seq 4641 (... latency 3916 cycles ...;
      seq 5665 arrived 13.97 cycles before): header from seq 4641 (target+0), bytes 3-10 from seq 5665
      (target+1024), bytes 11-18 from seq 5665 (target+1024)

A few cycles further on, every late message leaves empty as the specification describes, with no assertion. No
message was sent twice. The integration notes now give both tables and say that a late uplink read is corrupted
before it is dropped; the ``DL_DELAY`` probe of run 020 had found the same at the downstream bound. Only a
``frm_sync`` offset of 0 was run, and the mixed case with the faster downstream link was not run. Because
``dn_rx_clk`` runs 1 ps a period slower than ``clk``, each run covers about two cycles of latency, and the band edges
moved by up to three cycles across seeds. The bench's own model accepts either the message or the empty message near
an overwrite, so the released bench catches torn messages but not these empties.

Simulation order of the throughput check
----------------------------------------

The probe found that the kit's cell and memory models carry a ``timescale`` of 1 ns / 10 ps. ``make
throughput-sizes`` listed them ahead of the bench, whose own file has no directive, so the bench ran at 10 ps: its
8.138 ns clock became 8.14 ns and the 1 ps offset of ``dn_rx_clk`` was lost. The models are now listed last. Both
table sizes still give 3.8095 cycles per message in each direction, none lost and a latency spread of 0; the counts
of the workload run changed (1,023 messages forwarded at ``dn_tx`` at 16 entries, against 1,004 before), which shows
that the bench now runs at 1 ps. Sign-off's bench was not affected, since the model file that sign-off writes for it
sets 1 ns / 1 ps ahead of the kit's cells (read in the bench folder of this run's sign-off). The scan shift and
four-state benches begin with a directive of 1 ns / 1 ps of their own.

Metal-only round on rp3mux_deep
-------------------------------

The metal-only procedure had been recorded on rp3mux alone. ``flow/eco.mk`` now takes its folders from the block
(``build/metal_deep``, the ``metal15`` variant of ``build/flow_deep``), copies the block's design description into
the patched copy and gives its synthesis the block's defines. rp3mux's round keeps its folders and its synthesis
inputs. ``signoff/rp3mux_deep_metal15.toml`` is the derivative's configuration with rp3mux's round's ``[frozen]``
table and goals, and ``make signoff`` now ends each block with its round.

``make BLOCK=rp3mux_deep eco-metal-layers eco-metal-layers-case`` (commit 3223c4c, in a second checkout whose
rebuilt release layout had run 020's DEF, sha256 ``77208a1d...``) patched ``REVISION`` to ``16'h0105``, whose bits
from the patched synthesis read ``16'h0105``, and moved bit 0 to ``spare_revision_0``::

    bit 0: now 1, 1 loads, from spare_revision_0
    1 bits changed: 0
    antenna violations 0
    layers changed: Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
    cell placements in the top cell, vias aside: 0 differ
    PASS gds layers: every cell placed as before; only allowed layers changed
    FAIL gds layers: 2 cell placements differ; changed outside the allowed layers: none
    the check fails on the bad input, as it must

The reroute reached Metal4 here, where rp3mux's round changed Metal1 to Metal3. ``signoff run
signoff/rp3mux_deep_metal15.toml --record`` (14 minutes) gave::

    PASS  frozen       7 of 7 items passed
    PASS  goals        12 of 12 items passed
    SIGNOFF PASS rp3mux_deep_metal15: 30 passed; not applicable: rebuilt, levels, faults, record

with 0 changes to the base layers, ports, pins, pin order, outline, placement and clock tree, cells added 1, removed
1, resized 0, moved 0 and nets rerouted 2. The slack is the release's: recovery +0.346 ns at slow, hold +0.048 ns at
fast. Its 19 figures are in ``runs/signoff.csv``. The reference synthesis of the patched copy has 28,513 cells against
28,488 for the release, as rp3mux's has 28,438 against 28,442. The round is recorded and not released.

Release 2.0 on a new machine
----------------------------

The machine was replaced after release 2.0, so every result was built again from the committed files. ``make signoff``
in a checkout of 9b2b1c6 (the README of release 2.0), with an empty build folder and an empty HOME, took 63 minutes
on eight threads and exited 0. It rebuilt rp3mux with release 1.4's DEF byte for byte (sha256 ``e7daca3e...``) and
rp3mux_deep with run 020's DEF byte for byte (``77208a1d...``), and gave::

    SIGNOFF PASS rp3mux: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS rp3mux_metal15: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rp3mux_deep: 31 passed; not applicable: frozen, rebuilt, levels

with the recorded figures compared. Every own check of both blocks passed and failed on its bad input, with the
derivative's layer RC at -4.8% and a worst end of 0.142 ns as in run 021. CI (``.ci/run``) on a clean clone of
9b2b1c6 with an empty HOME passed 21 of 21 in 694 s. The metal-only round of rp3mux_deep above was built in a
second checkout on the same machine, whose rebuilt release layout was also byte for byte run 020's.

``make signoff`` in a clean clone of 2f4fec4, the commit that adds these records, with an empty build folder and an
empty HOME, took 83 minutes on eight threads beside CI and exited 0. It rebuilt both release DEFs byte for byte, and
both metal-only rounds with the DEFs of their recording runs (rp3mux ``657aab60...``, rp3mux_deep ``ce20f50c...``),
and gave::

    SIGNOFF PASS rp3mux: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS rp3mux_metal15: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rp3mux_deep: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS rp3mux_deep_metal15: 31 passed; not applicable: rebuilt, levels, faults

each with ``record`` 21 of 21, the recorded figures compared. Every own check of both blocks passed and failed on
its bad input, as did both rounds' GDS layer checks. CI on another clean clone of 2f4fec4 with an empty HOME passed
21 of 21 in 878 s, beside that run. Later commits change only documents.

Open
----

* ``UL_DELAY`` and ``DL_DELAY`` past their bounds send torn messages for a few cycles before the tag check drops
  them. The specification's bounds exclude this, with 12 to 20 cycles of margin on the uplink.
* The bench's memory faults are on for one self-test each; a memory that fails in traffic is not modelled.
* The fill estimate covers the functional mode only, and fill on Activ was not tried.
* ``signoff/pending`` is empty.
