rp3mux design plan
==================

rp3mux is the OBSAI RP3-01 forwarding multiplexer of the remote radio chip, on IHP SG13G2 at 122.88 MHz. It sits
between the upstream link PCS (west), the downstream link PCS (east) and the digital front end (north). Downlink
messages enter from the upstream link and are matched against an address-and-mask table: hits go to the front end,
control messages configure the block, and the rest are buffered and sent on the downstream link at a constant
latency. Uplink messages enter from the downstream link, are buffered and sent on the upstream link, with the front
end's messages and configuration responses in the slots that the uplink map gives them. The behaviour at the ports
and registers is specified in ``interface.rst``. This plan describes how the block is built: its units, pipeline,
memories, clocks, test structures, floorplan and power grid. The sizes and margins are derived in ``budgets.rst``.
The last section plans the derivative rp3mux_deep, whose forwarding buffers hold 1,024 messages per direction.

Units
-----

Every unit is one module in one file under ``rtl/``. A unit that appears twice is one module instantiated twice.

.. list-table::
   :header-rows: 1
   :widths: 16 22 10 52

   * - Module
     - Instances
     - Clock
     - Function
   * - ``link_rx``
     - ``u_up_rx``, ``u_dn_rx``
     - ``clk``
     - Input register, comma hunt and group alignment, frame flywheel, lane-by-lane byte positions, message
       assembly into three slices, 39-bit incoming slot sequence.
   * - ``frame_flywheel``
     - in each ``link_rx``, ``u_frm_check``
     - ``clk``
     - Frame alignment: marks counted against a programmed period, in and out of frame after two hits and three
       misses.
   * - ``rx_cdc_fifo``
     - ``u_dn_cdc``
     - ``dn_rx_clk`` to ``clk``
     - Input register in ``dn_rx_clk``, 8-word FIFO with Gray pointers behind ``sync_2ff``, ahead of ``u_dn_rx``.
   * - ``addr_extract``
     - ``u_extract``
     - ``clk``
     - Header address against ``TABLE_ENTRIES`` address-and-mask pairs in one cycle, decision registered one cycle
       after header assembly: control, hit or forward.
   * - ``cfg_ctrl``
     - ``u_cfg``
     - ``clk``
     - Control message decoding, registers, table and map access, read responses.
   * - ``fwd_buffer``
     - ``u_dl_buf``, ``u_ul_buf``
     - ``clk``
     - Three ``sram_buffer`` (slices 0, 1, 2), write staging, read capture.
   * - ``slot_sched``
     - ``u_dl_sched``, ``u_ul_sched``
     - ``clk``
     - Transmit frame timing from the frame event plus the programmed delay, incoming base, map read, buffer reads,
       tag check, source selection.
   * - ``slot_map``
     - ``u_dl_map``, ``u_ul_map``
     - ``clk``
     - ``sram_512x32`` with a fixed-priority port: scheduler read first, configuration access in a free cycle.
   * - ``link_tx``
     - ``u_dn_tx``, ``u_up_tx``
     - ``clk``
     - Slice registers, gearbox from message slices to 64-bit words, K28.5 and K28.7 insertion, empty-message and
       idle insertion, output register.
   * - ``local_out``
     - ``u_loc_out``
     - ``clk``
     - Eight-message queue for downlink hits and the ``loc_out_*`` output register.
   * - ``local_in``
     - ``u_loc_in``
     - ``clk``
     - Two-entry skid register at ``loc_in_*``, steering, the downlink and uplink local queues.
   * - ``msg_fifo``
     - in ``local_out``, ``local_in``, ``cfg_ctrl``
     - ``clk``
     - Message FIFO with clock-gated entries.
   * - ``mbist``
     - ``u_mbist``
     - ``clk``
     - March C- on all eight macros in parallel through their BIST ports.
   * - ``sram_buffer``, ``sram_512x32``
     - in ``fwd_buffer``, ``slot_map``
     - ``clk``
     - Macro wrappers: tie-offs, BIST port, capture register, BIST compare, enable rule assertion.
   * - ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - throughout
     - either
     - Latch-and-AND clock gate, two-flop synchronizer, reset synchronizer with test bypass.

Data flow
---------

Downlink: ``up_rx_*`` → ``u_up_rx`` → ``u_extract`` → controls to ``u_cfg``, hits to ``u_loc_out`` → ``loc_out_*``,
every slot's slice 0 and the slices 1 and 2 to ``u_dl_buf`` → ``u_dl_sched`` (with ``u_dl_map`` and the downlink
local queue) → ``u_dn_tx`` → ``dn_tx_*``.

Uplink: ``dn_rx_*`` → ``u_dn_cdc`` → ``u_dn_rx`` → ``u_ul_buf`` → ``u_ul_sched`` (with ``u_ul_map`` and the uplink
local queue, which also holds configuration responses) → ``u_up_tx`` → ``up_tx_*``. There is no address extraction
on the uplink.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance (path)
     - Macro
     - Content
   * - ``dl_buf0..2`` (``u_dl_buf.u_buf0..2.u_mem``), ``ul_buf0..2`` (``u_ul_buf.u_buf0..2.u_mem``)
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - Entry = incoming slot sequence mod 512. Slice 0: header (bits 63 to 40), tag valid (bit 39), sequence
       (bits 38 to 0). Slice 1: message bytes 3 to 10. Slice 2: bytes 11 to 18.
   * - ``dl_map`` (``u_dl_map.u_ram.u_mem``), ``ul_map`` (``u_ul_map.u_ram.u_mem``)
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - Entry = outgoing slot mod the map length: source and offset.

Each slice is written once per incoming slot as soon as it is complete (slice 0 when the address decision is
registered) and read once per outgoing slot when the transmitter first needs one of its bytes. The macros are
single-port, so a read takes the cycle and a write waits in a staging register. Reads of one macro are at least
three cycles apart (one per outgoing slot), so a write waits at most one cycle.

Macro read data is captured in a register next to the macro's pins with no logic in front of it, because the
macro's clock-to-output is 6.4 to 6.6 ns at the slow corner. The data pins are spread along the macro's 784 um
bottom edge, so each bit's capture and staging flip-flops are placed under its pins.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Registers
   * - ``clk``
     - 8.138 ns
     - west edge, mid-height
     - everything but the downstream FIFO's write side
   * - ``dn_rx_clk``
     - 8.138 ns, asynchronous to ``clk``
     - east edge
     - ``u_dn_cdc`` input register, FIFO storage and write pointer

The only crossing is ``u_dn_cdc``. Its write pointer reaches ``clk`` as a Gray count through ``sync_2ff`` and one more
register, and its read pointer reaches ``dn_rx_clk`` through ``sync_2ff``. FIFO words are read only when the
synchronized write pointer says that they are written.

``reset_sync`` releases each domain's reset, and ``dft_test_mode`` bypasses it. The write side is reset
asynchronously by ``rst_n`` through ``reset_sync`` in ``dn_rx_clk``. ``dn_rx_rst_n`` reaches it through ``sync_2ff``
in ``dn_rx_clk``: while that copy is low, the input flag and the write pointer are cleared at each rising edge. Because
no reset pin follows ``dn_rx_rst_n``, its fall cannot move the gate enable of a FIFO word while the gate's latch is
open. In test mode both resets reach the write side directly. The read side is reset asynchronously by the core
reset only. ``dn_rx_rst_n`` reaches it through ``sync_2ff``: while that copy is low, the read side blocks its output,
clears its read pointer and its copy of the write pointer synchronously, and clears ``u_dn_rx``, which drops its
partial message and returns to the comma hunt. The extra register on the write pointer's path makes the block come
no later than a pointer moved by a write after the fall or by the write side's clear. No flop is cleared
asynchronously by ``dn_rx_rst_n`` outside test mode.

Clock gates are instantiated through ``clock_gate`` on register banks with a common enable: FIFO entries, table
entries and message registers. Each gate is a sg13g2_dllrq_1 latch, open while the clock is low, and a
sg13g2_and2_1, with ``dft_scan_en`` ORed into the enable. The kit excludes sg13g2_lgcp_1 and sg13g2_slgcp_1 from
synthesis and layout. Each latch is placed next to its AND gate.

Test
----

Full scan: every flip-flop becomes sg13g2_sdfrbpq_1 after the floorplan. Eight chains of nearly equal length are
stitched by placement after the first global placement, each in one clock domain: chain 7 holds the ``dn_rx_clk``
flops and chains 0 to 6 share the ``clk`` flops. No chain ends on a synchronizer's first stage. In ``shift`` mode ``dft_test_mode`` is 1 by case analysis and ``dft_scan_en`` is free,
so its buffer tree, the shift paths and capture are timed at 40 ns, with both clocks from their ports. In ``func``
both are 0 by case analysis.

``mbist`` runs March C- on all eight macros at ``clk`` in functional mode. BIST data and address are shared nets from
``u_mbist`` to every macro. The wrappers compare read data in their own capture registers and keep a sticky fail
flag each.

Floorplan
---------

The core is sized by ``flow/outline.tcl`` from the synthesized netlist: standard cells (flip-flops at the area of
their scan twins) and macros over the core at 52% utilization, 2.4:1, long side east-west along the data flow. At the
first synthesis this gave a core of 2849.76 x 1190.70 um (run 001). The figure is fixed with the RTL.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region (north to south)
     - Contents
   * - North strip, 120 um
     - ``loc_*`` pins and their registers, ``u_loc_out``, the ``local_in`` skid register, east-west bus repeaters
   * - Uplink row
     - ``ul_buf0..2`` at R0, pins facing south, under the strip, 100 um channels between them, ``ul_buf0`` at the
       west end
   * - Central band
     - West: ``u_up_rx``, ``u_extract``, ``u_cfg``, ``u_up_tx``, ``u_ul_sched`` and ``ul_map`` (R0, 100 um under the
       uplink row at its west end). East: ``u_dn_cdc``, ``u_dn_rx``, ``u_dn_tx``, ``u_dl_sched`` and ``dl_map`` (MX,
       100 um over the downlink row at its east end). Middle: staging and capture flip-flops under each macro's pins,
       local queues next to their schedulers
   * - Downlink row
     - ``dl_buf0..2`` at MX, pins facing north, over the south strip, ``dl_buf0`` at the east end
   * - South strip, 80 um
     - ``u_mbist``, test logic, south pins

``flow/macros.tcl`` finds the macros by master and hierarchy, centres both rows east-west and places the maps, each
with its pins towards the band. The macro halo is 10 um. The channels between buffer macros have no rows and carry
hard placement blockages, so that no rail via stack takes their Metal2 and Metal4 tracks. Each channel is 100 um
wide: the busier uplink channel, between ``ul_buf1`` and ``ul_buf2``, carried 184 to 186 vertical wires in the global
routes, all 187 tracks that 80 um give on Metal2 and Metal4 after the adjustments, and 193 of about 236 at 100 um
(run 014). A 30 um strip along each map's side towards the band takes cells at half density, so that the
transmitter's gearbox does not crowd the map's corner. The rows 10 um beyond the halo in front of the uplink
buffers' and the maps' pin edges take no cells, for the read data that converges on the capture registers and the
maps' pin escapes; in front of a map the free rows reach 30 um past each end of its halo, so that no cell stands
diagonal to the map's corner (``flow/keepouts.tcl``). ``flow/pins.tcl`` places each port on the edge that its prefix names (``up_`` and ``clk`` west, ``dn_`` east,
``loc_`` north, the rest south), spread under the registers that it feeds, with ``clk`` at mid-height on the west edge
and ``dn_rx_clk`` on the east edge.

The macros block Metal1 to Metal4, so north-south wiring passes through the channels and the row ends, and east-west
buses over the rows use Metal5 between the power straps. Each full-width crossing, about 2.7 mm, is one
register-to-register cycle, with repeaters only outside the macros.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Shape
     - Purpose
   * - Metal1
     - horizontal
     - 0.44 um follow-pin rails
     - standard-cell rows
   * - Metal5
     - horizontal
     - 1.6 um straps, a VDD and VSS pair every 60.48 um (16 rows), each in the middle of a row
     - ties the rows to TopMetal1, about 8% of the Metal5 tracks over the rows
   * - Metal5
     - horizontal
     - 2.0 um straps, 30.24 um pitch, over each macro
     - crosses the macros' Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins
   * - TopMetal1
     - vertical
     - 2.2 um straps, 75.6 um pitch
     - block supply pins, fed by the chip's TopMetal2
   * - TopMetal2
     -
     -
     - left free for the chip

``VDDARRAY!`` joins ``VDD``. The static IR drop is at most 3% of the supply on each of ``VDD`` and ``VSS``, fed at the
crossings of the TopMetal1 straps with the chip's TopMetal2 straps at the pitch stated in the integration notes.

Each rail reaches every TopMetal1 strap of its net through a via stack. The Metal5 straps over the rows run parallel
to the rails, so they lie in mid-row, clear of both rails' stacks, and are tied to TopMetal1 only. Built together
with the rails, they block the stacks of the rails beside them and the grid generator stops (PDN-0179), so
``flow/pdn.tcl`` adds them to the finished rails in a second pass. The strap share follows the Metal5 demand of the
central band, 10 to 41% of its tracks (run 009), and the static drop is far below the limit either way.

Downlink pipeline and latency
-----------------------------

At equal rates ``dn_tx`` replays the received byte positions ``DL_DELAY`` cycles later, so every forwarded message
has the latency ``DL_DELAY`` and the spread is zero by construction. The smallest legal delay is set by the slowest
path from a byte's arrival to its transmission. Cycle 0 is the cycle in which the word holding message byte 0 is at
``up_rx_*``. ``p2``, ``p10`` and ``p18`` are the cycles of the words that hold bytes 2, 10 and 18, and ``g`` is the
largest gap between valid words (2 cycles at 6.144 Gbps, 4 at 3.072 Gbps).

.. list-table:: Write side
   :header-rows: 1

   * - Cycle
     - Step
   * - 1
     - input register
   * - ``p2`` + 2
     - header assembled from the last two input words by lane
   * - ``p2`` + 3
     - address decision registered, slice 0 staged
   * - ``p2`` + 4
     - slice 0 written (``p2`` + 5 when a read holds the macro)
   * - ``p10`` + 3, ``p18`` + 3
     - slice 1 and slice 2 written (one cycle later behind a read)

On the read side, ``T`` is the cycle in which the word holding byte 0 is at ``dn_tx_*``, so ``T`` = ``DL_DELAY``.
Slices 1 and 2 follow the same steps at the output words that hold bytes 3 and 11.

.. list-table:: Read side
   :header-rows: 1

   * - Cycle
     - Step
   * - ``T`` - 10
     - lookahead position generator marks the slot start
   * - ``T`` - 9
     - map read request registered
   * - ``T`` - 8
     - map read at the macro pins
   * - ``T`` - 6
     - map entry captured, base + offset gives the entry and the expected tag, registered
   * - ``T`` - 5
     - slice 0 read at the macro pins
   * - ``T`` - 3
     - read data captured next to the pins, tag checked, forwarded, local or empty chosen into the slice register
   * - ``T`` - 2
     - slice registers and lane selects feed the gearbox
   * - ``T`` - 1
     - gearbox register
   * - ``T``
     - output register at ``dn_tx_*``

Slice 0 must be written before it is read, which gives ``DL_DELAY`` >= 10 + (``p2`` - 0), and ``p2`` is at most
``g`` after cycle 0, so ``DL_DELAY`` >= 10 + ``g``. A write held back one cycle by a read of the same macro is held by
a read of another slot, so it still lands before its own read. Slices 1 and 2 need ``DL_DELAY`` >= 9 + ``g``. The lookahead generator must
see the frame boundary word, which reaches it one cycle after the pin, ten cycles before the output, and the replayed
valid pattern is recorded from the boundary on: both need ``DL_DELAY`` >= 12. So the design works from 12 cycles at
6.144 Gbps and 14 at 3.072 Gbps. The specification sets ``DL_DELAY_MIN`` at 14 and 16, which keeps two cycles of
margin for a full-width register stage if the layout needs one. Both are within the 16-cycle bound, which the bench
measures at ``DL_DELAY_MIN`` over every comma lane and every valid pattern phase (runs ``latency`` and
``latency_slow``).

Reads of one macro are at least two words apart, so a staged write waits at most one cycle. The one exception is a
frame start event in the middle of a frame, where the cut slot and the first slot of the new frame read slice 0 or 1
in consecutive cycles. A one-entry pre-stage on slices 0 and 1 holds the next write meanwhile, and the two cycles of
margin cover the longer wait. Assertions in ``fwd_buffer`` check that no forwardable slice is read before its write
and that no write is lost.

A message cut short after its header (its last slice missing for 16 cycles, or the next header first) is voided in
``fwd_buffer``: reads of its entry are masked at once and its tag is cleared in a free cycle.

BIST takes the memories eight cycles after it holds the schedulers, so that a slot already decided finishes its
reads and leaves whole.

rp3mux_deep
-----------

rp3mux_deep holds 1,024 messages per direction in its forwarding buffers. It keeps rp3mux's socket, ports, edges,
clocks, modes and targets, and is built from the same RTL with the define ``RP3MUX_DEEP``, which also names its top
``rp3mux_deep``. The specification lists what it shows at its ports and registers (Interface specification, section
rp3mux_deep).

Function
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 38 44

   * - Item
     - rp3mux
     - rp3mux_deep
   * - Buffer macros
     - six RM_IHPSG13_1P_512x64_c2_bm_bist
     - six RM_IHPSG13_1P_1024x64_c2_bm_bist at the same instance paths (``u_dl_buf.u_buf0.u_mem`` to
       ``u_ul_buf.u_buf2.u_mem``)
   * - Buffer entry
     - incoming sequence number mod 512 (``ENTRY_W`` = 9)
     - mod 1024 (``ENTRY_W`` = 10)
   * - Slot read
     - entry (base + offset) mod 512, tag equal to base + offset
     - entry (base + offset) mod 1024, with the same tag check
   * - Map entry offset
     - 16 bits
     - 16 bits, used mod 1024
   * - Maps
     - two RM_IHPSG13_1P_512x32_c2_bm_bist
     - unchanged
   * - BIST
     - March C- over the 512 words of every macro, one sequencer, shared address
     - March C- over 1,024 words of the buffers, the maps only while the address is below 512, ``bist_done`` about
       10 x 1,024 cycles after the start
   * - ``FEATURES``
     - ``16'h0000``
     - ``16'h0001``

``rp3mux_pkg`` sets ``ENTRY_W`` and ``FEATURES`` from the define. Every entry index in ``fwd_buffer``, ``slot_sched``
and the BIST address is ``ENTRY_W`` bits wide, and ``sram_buffer`` instantiates the macro of the block's depth. The
tag keeps the full 39-bit sequence number, so no configuration field moves. Nothing is added between the buffer read
and the output register, so the read side under Downlink pipeline and latency, ``DL_DELAY_MIN`` of 14 and 16 cycles
and the latency bound of 16 cycles stay as they are. The largest ``DL_DELAY`` follows from 1,024 slots less the
staging wait and margin, 3,850 cycles at 6.144 Gbps and 7,700 at 3.072 Gbps.

``REVISION`` stays a localparam at ``16'h0104`` in both blocks, because it is the revision of the source. The source
without the define must give release 1.4's RTL, and release 1.4's DEF byte for byte, so that release 1.4's figures
and its metal-only round, whose value patch edits the ``REVISION`` line, still apply. Software tells the blocks apart
by ``FEATURES``, a read-only register at index 16 of space 0, which rp3mux reads as zero.

The BIST sequencer drives one ``ENTRY_W``-bit address to all eight macros, and the maps take its low nine bits. At
address 512 and above a map would meet its words 0 to 511 again inside one March element and fail on good parts
(in element (r0,w1), word 0 already holds 1 when address 512 reads it). A map therefore takes a BIST access only while
the address is below 512, and its compare is gated by the same condition two cycles later, when the data of that
read is compared. Gating the access alone would leave the compare reading stale data. The test makes ten
operations on each of 1,024 addresses and ends about 10,255 cycles after the start, against 5,135 in rp3mux.

Floorplan estimate
~~~~~~~~~~~~~~~~~~

The floorplan is rp3mux's with taller macro rows: the same edges and pin sides, slice order, map places and
orientations, strips and keep-out rules. The core is sized in the same way, from the first synthesis of rp3mux_deep
at 52% and 2.4:1, and is frozen with the RTL. That synthesis (28,488 cells) gave a core of 3420.48 x 1428.84 um and
a die of 3439.68 x 1451.52 um, derived in the sizes and margins document (section rp3mux_deep outline); the estimate
below was made before it.

.. list-table:: Floorplan of rp3mux_deep (estimate)
   :header-rows: 1
   :widths: 26 30 44

   * - Item
     - Value
     - Basis
   * - Buffer macros
     - 6 x 263,947 um2
     - 784.48 x 336.46 um each, from the macro's LEF
   * - Maps
     - 2 x 79,720 um2
     - 416.64 x 191.34 um each, as in rp3mux
   * - Macros
     - 1.743 mm2
     -
   * - Standard cells
     - about 0.80 mm2
     - rp3mux's standard-cell area with one more index bit in each buffer and scheduler
   * - Core at 52%
     - about 4.90 mm2
     - (1.743 + 0.80) / 0.52
   * - Core at 2.4:1
     - about 3,430 x 1,430 um
     -
   * - Macro rows
     - 336.46 um high
     - uplink row north at R0, downlink row south at MX, pins towards the band
   * - Macro width in each row
     - 2,353 um
     - 3 x 784.48 um
   * - Channels
     - up to about 200 um
     - about 1,077 um of the width left for two channels and the row ends
   * - North and south strips
     - 120 and 80 um
     - as rp3mux
   * - Central band
     - about 560 um
     - 1,430 - 120 - 80 - 2 x 336.46 um
   * - Full-width crossing
     - about 3.4 mm for each 152-bit bus
     - one register-to-register cycle

The 1024x64 blocks Metal1 to Metal4 like the 512x64. Its signal pins lie at the same places along its bottom edge and
its Metal4 supply pins run over its whole height, so the capture and staging flip-flops stand under its pins and the
Metal5 straps cross it as in rp3mux. North-south wiring passes through the channels and the row ends, which also hold
the repeaters. East-west buses over the rows use Metal5 alone, and about 640 tracks stay free over each row for the
306 nets of the two ``loc`` buses. A full-width crossing takes about 1.17 ns, in one cycle.

The 1024x64's access energy is about 1.35 times the 512x64's, and the supply current of each Metal5 strap stays
within its limit. On the workload the macros' 12.11 mW of rp3mux (run 019) would become about 16.3 mW, which takes the
block from 43.57 mW to about 47.8 mW before the longer wires of the larger core are counted. That is above rp3mux's
power target of 47.0 mW, so power is the target most at risk.

Buffer read path
~~~~~~~~~~~~~~~~

The 1024x64's clock to output at slow is 7.27 to 7.41 ns over the loads and slews of the capture path, against 6.42 to
6.56 ns for the 512x64. With the 5% late derate that is about 7.7 ns of the 8.138 - 0.25 = 7.89 ns left after the
setup uncertainty, and the capture flip-flop's setup does not fit in the rest. The read capture register therefore
stays at the macro's pins with no logic in front of it, and the six buffer macros are clocked earlier than the
capture registers by a designed offset of about 1.0 ns. The offset is a separate branch of the clock tree, as rp3mux's
memories have a tree of their own (0.744 ns early at slow in run 003). The table applies the model of Sizes and
margins (section SRAM read path) to the 1024x64's Liberty.

.. list-table:: Buffer read path at slow (ns, estimate)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - No offset
     - 0.744 ns
     - 1.0 ns
   * - Period less setup uncertainty
     - 7.888
     - 7.888
     - 7.888
   * - Clock to ``A_DOUT``
     - 7.328
     - 7.328
     - 7.328
   * - Late derate, 5%
     - 0.366
     - 0.366
     - 0.366
   * - Capture flip-flop setup
     - 0.336
     - 0.336
     - 0.336
   * - Clock derate
     - 0.019
     - 0.056
     - 0.069
   * - Macro clock offset
     - 0
     - 0.744
     - 1.000
   * - Slack
     - -0.161
     - +0.546
     - +0.789

The offset is taken from the paths into the macro, whose input setup at slow is small: negative on ``A_ADDR`` and
``A_DIN``, 0.3 to 0.85 ns on ``A_MEN`` and ``A_WEN``. The 1024x64's input tables equal the 512x64's, so the figures of
Sizes and margins for an offset of 1.0 ns hold: 6.89 ns are left before ``A_DIN``, 6.68 ns before ``A_ADDR`` and
5.73 ns before ``A_MEN``. The early clock also eases the inputs' hold (about 1.05 ns on ``A_DIN`` at slow),
with a credit of 0.93 ns at slow and 0.47 ns at fast. The registers' insertion must exceed that of the macro branch
by the offset, and the first clock tree of rp3mux_deep will show what the larger core needs for it.

The designed offset of the early memory branch is 1.0 ns with a tolerance of 0.15 ns either way at slow. At
0.85 ns the estimate above keeps +0.64 ns of read slack, and at 1.15 ns the paths into the macros keep more than
5.5 ns before the control pins, so any offset in the band meets timing with room. The first tree of rp3mux_deep
(run 020) gave 0.890 to 0.901 ns at slow and 0.406 to 0.421 ns at fast, inside the band. Sign-off of that layout
reads +0.570 ns on the read capture (the block's worst setup), at least 3.23 ns of setup on every macro input at
slow, and at least 0.19 ns of hold on the macro inputs at fast (``A_DIN`` of the buffers).

A two-cycle read is not used. It would add a cycle to the read side, and at 3.072 Gbps the latency is already at its
bound of 16 cycles. It could only come in with the read issued a cycle earlier and the latency unchanged, and then as
a multicycle path with a proof.

Late-read guard
---------------

From releases 1.5 of rp3mux and 2.1 of rp3mux_deep a guard drops reads past the bound of their lateness
(Interface specification, section Read lateness). Releases 1.5 and 2.1 carried it as an ECO on the routed databases
of releases 1.4 and 2.0 (``eco/late_read``); from releases 1.6 and 2.2 it is part of the RTL and of each new layout.
The same register also voids a read ahead of the newest header written since ``rst_n``, without a late bit, because
the buffers keep their tags through the reset while the incoming numbers restart.

A read near a lateness of 0 can meet its own header in the buffer while the payload is still on its way. The tag
check sees slice 0 alone, so the buffer also notes at the slice-0 read whether the entry's last slice has arrived
(``watch``). Such a read leaves empty unless slice 1 has arrived and the transmitter reads slice 2 five or more cycles
later (``slice2_soon`` from ``link_tx``). The link can stop between slice 1 and the last slice, so the buffer looks
again one cycle after the read. By then the last slice must be staged, or its word taken by the receiver
(``s2_next``), which writes it within four cycles. On the downlink the word may also be at ``up_rx_valid`` if slice 2
is read six or more cycles after slice 0. A cut of the entry in that cycle voids the read too. The uplink counts no
word at its FIFO output, because ``dn_rx_rst_n`` can still drop it. With at most 4 cycles between valid words, a read
at ``DL_DELAY_MIN`` of 16 cycles meets the last word at ``up_rx_*`` in t - 4 at the latest, with byte 11 eight cycles
after byte 0, so every downlink read at ``DL_DELAY_MIN`` stays whole. The decision goes through ``read_void`` with the
others, off the read path.

A staged slice waits while a read of the same slice takes the macro, so a read of slices 0 and 1 in the cycle after
slice 1 of its own entry reached the buffer would find the slice 1 of the message one buffer depth earlier. The
buffer voids such a read through ``read_cleared`` (``slice1_staged``: slice 1 read, staged and of the entry read).
The slot reads slices 0 and 1 together five cycles before its first word leaves, so this happens when the word with
byte 10 was at ``up_rx_*`` in t - 8, or in t - 9 in slot 0 of a frame whose start cut the slot before, which reads
slice 1 in the cycle between. At ``DL_DELAY_MIN`` the word with byte 10 comes by t - 12, so it takes a stall of the
incoming link, which the transmitter does not follow, to bring a read there.

The guard sits in ``fwd_buffer``, where the newest staged sequence number is at hand: the slice-0 stage register, or
the pre-stage while that holds a write. At the read of slice 0, ``read_guard`` subtracts the expected number over
all 39 bits and compares the distance with ``GUARD_SLOTS``. Its result is ORed into the data of ``read_cleared``,
the register that already voids a cut message, so the decision reaches the output through the existing void path
and nothing is added between the read data and its capture. The same result, taken with the slice-0 read enable,
sets the sticky late bit of the direction in ``cfg_ctrl``. The bits sit on an ungated ``clk`` with reset from
``rst_core_n``, because a gated leaf such as the register clock, which runs only on writes, would lose a set.

The margin below the depth comes from the read order and the staging. Slice 2 is read at most 8 cycles after slice 0,
and a slice staged in cycle c is written at the end of c + 1 at the earliest. At 6.144 Gbps at most three headers
reach the staging in those 8 cycles, and the payload of a header not yet staged at the slice-0 read cannot be
written before its slices are read, so the exact count needs a margin of 2 with 6.144 Gbps in and 3.072 Gbps out and
1 otherwise. ``GUARD_SLOTS`` is the depth less 8: the earlier runs read at most 497 slots late (1,009 in rp3mux_deep),
which leaves room for 14, and 8 keeps a few slots above the exact count.

In releases 1.5 and 2.1 the guard was mapped onto the released layouts: a subtract-and-compare of 39 bits is some
250 cells per buffer, far more than the spare groups near each buffer hold, so its cells were placed among the locked
start cells, and only the late flip-flops, their scan multiplexers and the revision tie cell came from spares (run
023).
