Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who worked concrete cases through
it. Each row is a fault that was shown with a failing case, and how the plan answers it. A second set of cases
(C1 to C6) was raised later by reading the plan, and is answered the same way. The last column names the test or run
that covers the row. Every bench run named in rows R1 to C6 passes on the RTL and, in sign-off's gate-level check,
on the synthesized and final netlists (run 006, and again with the bench of commit 691b433, run 002).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - SRAM input hold: a flop driving A_DIN or A_ADDR directly has 0.35 ns clock-to-output at slow against about
       1.05 ns of hold, and about 1,940 macro inputs would need delay cells that no budget held.
     - serious
     - Macros clocked early by a designed offset, delay cells for the rest, both in the cell and area budgets
       (``budgets.rst``); BIST data and address are shared nets.
     - Hold at every macro input after routing, at slow and fast: met, worst 0.461 / 0.195 ns on 512x64 A_DIN with
       the memories clocked 0.75 ns early and 185 delay cells (run 003).
   * - R2
     - With the tag after the header, a table hit leaves its entry holding an old message whose header is already
       sent when the tag is read.
     - serious
     - Slice 0 holds the header and the tag and is written for every slot; the valid bit is clear for hits, control
       messages and slots out of frame; the scheduler decides from slice 0 alone.
     - Bench runs ``latency`` and ``latency_slow`` (hits and controls in the identity map).
   * - R3
     - The latency table ignored the wait for the next input word; a bursty 3.072 Gbps cadence puts the first word
       out past 16 cycles.
     - serious
     - Latency derived with the largest gap between valid words, the PCS cadence stated in the integration notes,
       every comma lane worked at both rates.
     - Bench runs ``latency`` and ``latency_slow`` over all comma lanes (``dl_latency_cycles``).
   * - R4
     - Latency not constant when the comma lanes differ or the rates differ.
     - serious
     - ``dn_tx`` repeats the upstream comma lane and, at equal rates, its valid pattern; each transmitter times its
       own rate from its own frame start; spread measured per map entry across frames.
     - Bench runs ``latency``, ``latency_slow``, ``workload``, ``mixed_up_fast`` and ``mixed_dn_fast`` (``dl_latency_spread_cycles``).
   * - R5
     - With ``loc_out_ready`` registered, a message is taken twice or lost.
     - serious
     - ``loc_out_ready`` enables the output register's load directly; ``loc_in`` has a two-entry skid register and a
       registered ready.
     - Bench run ``local`` (ready toggling every cycle, random back-pressure); port timing in sign-off.
   * - R6
     - One-sided FIFO reset lets the synchronizer pass a wrong Gray value, so stale words are read.
     - serious
     - Both resets clear both pointers, each side released by its own synchronizer; see C3 for the refined scheme.
       ``dn_rx_rst_n`` reaches the write side through ``sync_2ff`` and clears its input flag and pointer at a
       ``dn_rx_clk`` edge, never through a reset pin, so a word's gate enable cannot move while its latch is open
       and no word that the read side may still take is rewritten.
     - Bench runs ``core_reset`` and ``downstream_reset``: each reset alone in mid-traffic, a ``loc_in`` message
       offered at the release and taken at the third rising edge, and ``dn_rx_*`` words at the first two
       ``dn_rx_clk`` edges after the release that must be ignored (the rules in the specification's Resets).
       Bench test ``downstream_reset_write`` lowers ``dn_rx_rst_n`` while ``dn_rx_clk`` is low with a write due,
       and the receive FIFO's assertion ``no_open_enable_change`` fails in any run if a gate enable changes while
       ``dn_rx_clk`` is low.
   * - R7
     - The kit excludes its integrated clock gate cells, so the planned gate is not on the allowed list.
     - serious
     - ``clock_gate`` built from sg13g2_dllrq_1 and sg13g2_and2_1, enable ORed with ``dft_scan_en``.
     - ``make cell-check`` on the final netlist: no barred cell in 42,086 instances, and the check fails on a copy
       with one sg13g2_lgcp_1 (run 003); gating slack in sign-off.
   * - R8
     - With ``dft_scan_en`` held by case analysis in both modes, its tree is never timed.
     - serious
     - Shift mode sets case analysis on ``dft_test_mode`` only; ``dft_scan_en`` is a timed input there.
     - ``signoff run --early`` in CI: sdc, constrained and exceptions pass in both modes on the placed design.
   * - R9
     - Map entries that name fixed incoming slots forward old messages whenever the map length is not 512 or the
       rates differ.
     - serious
     - Entries hold an offset from an incoming base that restarts at each frame and advances per map period by the
       rate ratio; the tag is checked against base plus offset.
     - Bench run ``mixed_up_fast`` (21-entry map, 6.144 to 3.072 Gbps).
   * - R10
     - One bit error between K28.5 and K28.7 moves the frame.
     - serious
     - Frame flywheel with a programmable frame length, K28.7 accepted only where expected, loss after three misses;
       ``frm_sync`` checked the same way.
     - Bench run ``kflip``.
   * - R11
     - BIST breaks the macro's rule on A_BIST_EN changes and erases the maps while traffic returns.
     - serious
     - The wrappers hold both enables low around each change; BIST clears ``MAP_VALID`` and the schedulers send empty
       slots until the maps are rewritten.
     - Bench run ``bist``: the test started while a forwarded slot is under way, ``MAP_VALID`` written during the
       test and cleared at its end, ``bist_start`` edges during the test and two cycles before ``bist_done`` ignored,
       one in the cycle before restarting it, ``bist_done`` exactly 5,135 cycles after each edge, and every slot
       empty from 5 cycles after the edge to 7 cycles after ``bist_done`` and no other. Assertion in the SRAM
       wrappers.
   * - C1
     - At equal rates the transmit cadence, built from its own frame start, can be a rotation of the received
       pattern, so messages of one group leave one cycle apart in latency.
     - serious
     - The PCS pattern must repeat every 8 (16) cycles; at equal rates ``dn_tx`` records the pattern at the received
       frame boundary and repeats it from its own frame start.
     - Bench runs ``latency`` and ``latency_slow`` over every phase of the pattern.
   * - C2
     - Tags that repeat every frame let the uplink resend up to 512 old messages per frame after the downstream link
       stops.
     - serious
     - Sequence numbers count every message since reset (39 bits) and never repeat in practice; a receive frame
       boundary is taken by at most one transmit frame, otherwise the frame's base is void.
     - Bench run ``downstream_stop``.
   * - C3
     - ``dn_rx_rst_n`` asynchronously clears ``clk`` flops that feed running core logic.
     - serious
     - ``dn_rx_rst_n`` reaches the ``clk`` side only through a synchronizer; the read side blocks its output first and
       then clears synchronously; only ``rst_n`` clears it asynchronously.
     - Bench run ``downstream_reset``; crossings check in sign-off (run 006).
   * - C4
     - A read whose response cannot enter the full uplink queue blocks the write that would make the map valid.
     - serious
     - A read never delays later control messages: with no response space it is discarded and counted; writes always
       execute.
     - Bench run ``config``: two reads fill the response queue while the uplink local queue is full, the next two
       are discarded and counted, and the map writes and ``MAP_VALID`` behind them execute.
   * - C5
     - An odd map length gives a fractional incoming base when the outgoing link is twice as fast.
     - moderate
     - The map length must then be even; bit 0 of the written length is ignored and a length of 1 acts as 512.
     - Bench run ``mixed_dn_fast`` (3.072 to 6.144 Gbps, odd length and length 1).
   * - C6
     - The 512-slot limit on ``ul_delay`` neither bounds the time in the buffer nor allows a downstream boundary that
       comes after ``frm_sync``.
     - serious
     - ``UL_DELAY`` spans a whole frame (21 bits); the 512-slot limit applies to each message's time in the buffer.
     - Bench run ``downstream_stop`` (offset downstream boundary, eight delay steps).

rp3mux_deep
-----------

The plan of rp3mux_deep (design plan, section rp3mux_deep) was reviewed before its design work, with failing cases
worked through it, and rows D1 to D4 are what the review found. The bench runs in the last column are those of the
two blocks' design descriptions, and ``make signoff`` is that of main. Run 020 passed each of them: the ``bist`` run of
rp3mux_deep ends 10,255 cycles after the start with no fail bit and returns to traffic; rp3mux built from the shared
source gives run 019's DEF byte for byte, its metal-only round passes, and it is proved equal to release 1.4's RTL;
every bench run passes on both blocks in sign-off's bench and gate-level checks; the ``config`` run reads
``FEATURES`` and ``REVISION`` on both.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - One March sequencer drives a shared address to all eight macros, and the 512x32 maps see only its low nine
       bits. At address 512 of element (r0,w1) a map's word 0 already holds 1, so ``bist_fail`` of both maps is set
       on good parts (2,048 miscompares). Blocking the map's access alone still leaves its compare reading stale
       data.
     - serious
     - The maps take a BIST access, and the compare of its read, only while the address is below 512. ``bist_done``
       rises about 10 x 1,024 cycles after the start.
     - Bench run ``bist`` on rp3mux_deep: ``bist_done`` in its cycle, no fail bit, and the return to traffic. The
       same run on failing memories (run 021): a bit that the bench makes fail in a buffer at words 300, 512 and
       1,023 and in a map at words 511 and 0 sets that memory's fail bit alone, with ``bist_done`` in its cycle and
       traffic after it, at RTL and on both netlists. Sign-off's faults move the maps' compare one cycle early and
       limit a buffer's compare to addresses below 512, and the run fails on each.
   * - D2
     - The planned shared source moves rp3mux. Depth and ``REVISION`` as parameters rewrite the line that the
       metal-only round's value patch changes, so ``make signoff`` fails at that round, and rp3mux's layout would no
       longer be release 1.4's.
     - serious
     - ``REVISION`` stays a localparam. The source without the define gives release 1.4's RTL, proved equal to it
       from reset, and release 1.4's DEF byte for byte, so release 1.4's figures and its metal-only round still
       apply. rp3mux is signed off again only where no form of the source gives that DEF, with the reason written
       down. A repository of its own for the derivative was proposed and not taken, because the derivative shares
       the source and main builds both blocks.
     - ``make signoff`` on main: rp3mux's DEF compared with run 019's, the metal-only round, and the equivalence
       with release 1.4's RTL with its failing case.
   * - D3
     - The bench fixes the design. It instantiates ``rp3mux``, waits 9,000 cycles for BIST (5,135 are needed at 512
       words, about 10,255 at 1,024), and its model takes an entry as overwritten 512 slots later. A gate-level run
       of a rp3mux_deep netlist would find no module ``rp3mux``.
     - serious
     - One define gives the depth and the top's name to the RTL, the model and the bench. The bench's waits follow
       the depth.
     - Every bench run on both blocks, on the RTL and on the netlists.
   * - D4
     - The planned ``REVISION`` of ``16'h0204`` reads as major 2, minor 4 in the specification's encoding. A later
       rp3mux 2.4 would read the same value, and software could not tell whether ``DL_DELAY`` may go beyond
       rp3mux's bounds.
     - lesser
     - ``REVISION`` keeps its meaning. A read-only ``FEATURES`` register, at an index that rp3mux reads as zero, has
       bit 0 set for 1,024-entry buffers.
     - Bench run ``config`` on both blocks (``FEATURES`` and ``REVISION`` read).

The review also checked the following and found it to hold. The 1024x64 macro has its pins at the same places on its
bottom edge as the 512x64, blocks Metal1 to Metal4 and has Metal4 supply pins over its whole height. Its input setup and
hold tables equal the 512x64's, so a clock 1.0 ns early gives 0.93 ns of hold credit at slow and 0.47 ns at fast. Its
clock to output is 7.33 ns against 6.46 ns, and the read capture slack is -0.16 ns with no offset and +0.55 ns at the
0.744 ns that rp3mux achieved (run 003). The core comes to about 4.89 mm2 (3,429 x 1,429 um) with a central band of
557 um. About 640 free Metal5 tracks over each row take the 306 nets that cross it, and a 3.4 mm crossing takes about
1.17 ns. The access energy is about 1.35 times the 512x64's, about 4 mW more, and the supply current of each strap stays
within its limit. ``DL_DELAY`` can reach 3,901 cycles at 6.144 Gbps and 7,802 at 3.072 Gbps less the staging wait,
within its 21 bits, and the 16-bit map offsets and the 39-bit sequence tag are unchanged. All of these are estimates
from the kit's views and the models of the document Sizes and margins, made before any synthesis or layout of
rp3mux_deep.

Late-read guard (releases 1.5 and 2.1)
--------------------------------------

The plan of the late-read guard (design plan, section Late-read guard) was reviewed before its design work against
the specification's buffer, transmit, frame start and register sections, the RTL of the buffers, schedulers and
configuration, the integration notes on delays, the spare-cell and metal-only scripts and the layout check. Rows E1 to
E5 are what the review found; the plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The released bounds are not a lateness. With 6.144 Gbps in, 3.072 Gbps out and a 512-entry map whose entry k
       has offset k, entry 511 is read ``DL_DELAY`` + 1,947 cycles after its write, past the 1,950-cycle overwrite,
       at the allowed ``DL_DELAY`` of 14. On the uplink at the same rates a read 511 slots late can be whole or
       torn, so no threshold keeps every read that the stated bounds allow and drops every torn one.
     - serious
     - Both bounds are restated as a read lateness in incoming slots (delay, ``frm_sync`` offset and map lag) with
       a derived margin below the depth. The guard drops only outside it, the dropped band is stated, and the
       integration notes give the rule for map offsets across rates.
     - Bench run ``late_read`` at both mixed rate pairs and with a lagging map, on both blocks.
   * - E2
     - The late bit misses real lateness. Past the torn window every late read fails the tag check before a guard
       is consulted, so at ``UL_DELAY`` 2,000 every uplink slot leaves empty with the bit clear. A distance of the
       index width plus one bit also reads an early read (after ``dn_rx_rst_n``) as late and a read 1,312 slots
       late as fresh.
     - serious
     - A read is late when the guard drops it or when slice 0 holds a newer message than expected. Early reads set
       nothing. The specification states the range covered.
     - ``late_read``: several depths past the bound, and an early read after ``dn_rx_rst_n``.
   * - E3
     - The layout check fails every ECO layout. It requires each ``spare_*`` cell to be tied, unclocked and open
       at its outputs, and its clocked-spare case fails exactly as a used spare flip-flop will.
     - serious
     - An ECO layout check takes the list of used spares and holds them to their new connections, with a case.
       The release's check stays as it is.
     - The ECO layout check on both ECO layouts, and its case.
   * - E4
     - The new flip-flops break full scan and the clock tree. As non-scan cells they break full scan; a leaf of the
       tree is clustered to 8 sinks against a fanout limit of 8; a gated leaf (such as the register gate that opens
       only on writes) would lose sets; ``[frozen]`` ``clock_tree`` counts sinks.
     - serious
     - A spare ``mux2_1`` on each D input, stitched into the nearest ``clk`` chain; an ungated leaf with at most
       seven sinks; reset from ``rst_core_n``; the flip-flops under ``[frozen]`` ``except`` with the reason.
     - ``make late-scan-sim`` with the new chain lengths; sign-off electrical, clocks and frozen on both ECO levels.
   * - E5
     - A clear on the delay write races the running frame. A new delay applies only from the next frame start
       event, so after a corrected ``UL_DELAY`` is written the old frame (up to 10 ms) sets the bit again at once.
     - serious
     - The specification defines the clear as a write of ``STATUS`` with a one in the bit, made after the frame
       start that takes up the corrected delay, and states what the running frame does before it.
     - ``late_read``: the bit after a corrected delay, cleared before and after the frame start that takes it up.

The review also checked the following and found it to hold: the slice layout and the torn mechanism (the tag is on
slice 0 alone); the spare kinds and counts (51 of each kind, 153 tie cells and 16 revision spares) in both blocks;
``STATUS`` bits 17 and 18 free; ``16'h0105`` as the next number and the revision tie-cell move; the 39-bit sequence
counting every header through losses of alignment, so that a modular distance survives the wrap; the guard's
decision reaching the read through the existing void registers, with no gate added on the read-capture path; no
stale newest value after the self-test. Lesser points taken into the plan: the reference model must also predict the
guard and the late bits; the fallback with placed cells needs its own ``[frozen]`` and goals; the router moves
neighbours, so the rerouted-net goal needs an allowance; a subtract-and-compare of 10 or 11 bits is some tens of
cells per direction while a group's spares sit about 300 um from the next, so metal-only reach is not assured.

Faults found after release 1.5
------------------------------

Simulation at the ports of release 1.5's RTL found five faults that every earlier release shares, and one assertion
that stopped legal traffic. They were mended in the RTL of releases 1.6 and 2.2 and laid out anew (run 024). Each
test below fails on the RTL before the mend.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A read near a lateness of 0 (``UL_DELAY`` 22 with ``frm_sync`` 8 cycles ahead, or ``DL_DELAY`` 14 with an
       entry one slot ahead) meets its own header in slice 0 while slices 1 and 2 still wait in staging, and sends
       the payload of the message one depth earlier.
     - serious
     - At the slice-0 read the buffer notes whether the last slice has arrived and whether slice 1 has, and the
       transmitter says whether slice 2 is read within four cycles. A read that could meet unwritten payload leaves
       empty through ``read_void``.
     - Test ``early_read`` (run ``kflip``); assertion ``payload_written_before_read``.
   * - F2
     - ``header_written_before_read`` fires on legal reads ahead of their header and stops the simulation.
     - minor
     - Restricted to a hit: a read that met its own header before it was written does not hit.
     - ``early_read`` reaches the case.
   * - F3
     - A local slot cut by a frame start event after its byte 11 word was loaded loses its message, which left its
       queue at that load.
     - serious
     - The transmitter marks the slot cut until the word with its byte 18, and the scheduler keeps a cut slot's
       message at the head.
     - Tests ``local_cut``, ``response_cut`` and ``group_start`` (run ``local``).
   * - F4
     - After ``rst_n`` the numbers restart while the buffers keep their tags, so a read ahead of its message can hit
       a message from before the reset.
     - serious
     - A read ahead of the newest header since ``rst_n``, and any read before the first one, leaves empty without a
       late bit.
     - Test ``reset_read_ahead`` (run ``core_reset``).
   * - F5
     - A new comma lane taken at a frame start lays the last message's tail out with the new lane, so its last
       bytes are repeated or lost.
     - serious
     - The tail keeps its own lane, spare lanes are idle, and a move to a lower lane cuts the last slot of the frame
       before.
     - Test ``lane_move`` (run ``kflip``) and ``group_start``.
   * - F6
     - ``dn_rx_rst_n`` clears the receive FIFO's write select through reset pins, so a ``dn_rx_clk`` edge during the
       clear can load a word still to be read.
     - serious
     - ``dn_rx_rst_n`` reaches the write side through ``sync_2ff`` and clears it at a clock edge.
     - Assertion ``no_open_enable_change`` and test ``downstream_reset_write`` (run ``core_reset``).

Faults found after release 1.6
------------------------------

Simulation at the ports of release 1.6's RTL found two cases that the mends of F1 and F3 leave. They are mended in
the RTL of releases 1.7 and 2.3, laid out anew (run 026). Each test below fails on the RTL before the mend.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F7
     - A read near a lateness of 0 with slice 1 written and slice 2 read 5 or more cycles after slice 0 relies on
       the last slice following. When the incoming link stops before it (``DL_DELAY`` 16 at 3.072 Gbps, or
       ``UL_DELAY`` 16 with the downstream link), slice 2 returns the payload of the message one depth earlier.
     - serious
     - One cycle after the slice-0 read the buffer voids the read unless the last slice is staged, or its word is
       in the receiver, or on the downlink at ``up_rx_valid`` with slice 2 read six or more cycles after slice 0.
     - Test ``link_stop_read`` (run ``downstream_stop``).
   * - F8
     - A local slot cut by a frame start event more than 5 idle cycles after its byte 11 word, as ``dn_tx`` sends
       when it replays a pattern recorded while the upstream link stopped, loses its message: the cut no longer
       reaches the load stage.
     - serious
     - A slot still open at its load stage stays open until the next valid word, and the scheduler pops the local
       message only then, unless that word cuts the slot.
     - Test ``replay_cut`` (run ``local``).

Faults found after release 1.7
------------------------------

Simulation at the ports of release 1.7's RTL found one more case at the late-read guard. It is mended in the RTL of
releases 1.8 and 2.4. The test below fails on the RTL before the mend.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F9
     - A read that takes slices 0 and 1 in the cycle after slice 1 of its own entry reached the buffer finds the
       slice 1 of the message one depth earlier, since the staged write waits while the read takes the macro. A
       short stall of the upstream link inside the 16 cycles that ``dn_tx`` records brings such reads at
       ``DL_DELAY_MIN`` (3.072 Gbps).
     - serious
     - The buffer voids a read of slices 0 and 1 whose slice 1 is still staged for the entry read
       (``slice1_staged``, through ``read_cleared``). Read lateness gives the changed bounds.
     - Test ``stall_read`` (run ``mixed_up_fast``).
