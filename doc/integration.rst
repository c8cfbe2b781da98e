Integration notes
=================

rp3mux is one flat hard block of 2942.88 x 1243.62 um with eight SRAM macros. It is placed once per chip
without rotation or mirroring (R0), with the upstream link PCS to the west, the downstream link PCS to the east and
the digital front end to the north. Test, BIST, frame strobe and reset pins are on the south edge. The chip provides
the two clocks, the two resets, the supply straps on TopMetal2 and the connections below.

These notes are those of release 1.8, a new layout of the whole block from the current RTL, with release 1.1's
edges, pin order, macro rows and floorplan in the core of the limits' outline, 3.36 um wider and 3.78 um taller than
release 1.1's. Its RTL holds the late-read guard of release 1.5 and mends eight faults of the earlier releases
(Interface specification, sections Read lateness, Late-read guard, Local ports, Cadence and comma lane and Resets).
The layout is that of run 027 (``runs/027_staged_slice1_read.rst``), which measured its timing, power, IR drop, size,
scan chains and hand-off views. Its outline, floorplan and grid settings are those of release 1.7 (run 026): run 027
found its pin places equal to the tables below (``flow/pin_positions.py --check``) and its macro places equal to
the Macros table; the supply strap table is run 026's and was not read again. The other layout figures in these
notes were measured on release 1.4's layout and name the run that measured them; they were not measured again on
release 1.8.

A second block, rp3mux_deep, has forwarding buffers of 1,024 messages per direction and fits the same socket. The
last section says how it differs.

Outline and layers
------------------

.. list-table:: Outline (run 026)
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - 2942.88 x 1243.62 um, origin at the south-west corner
   * - Core
     - 2923.68 x 1220.94 um, 9.60 um inside the west and east edges and 11.34 um inside the south and north edges
   * - Signal layers
     - Metal1 to Metal5
   * - Supply pins
     - TopMetal1 straps, north-south
   * - Left to the chip
     - TopMetal2

The abstract obstructs Metal1 to TopMetal1 over the whole outline, so the chip crosses the block on TopMetal2 alone
and reaches each signal pin from outside the edge, on the pin's own layer. Each signal pin is a rectangle 0.2 um wide
and 1.0 um deep at the die edge, on Metal3 on the west and east edges and on Metal2 on the south and north edges.

Pins
----

Positions are pin centres along the edge, in um from the south end (west and east edges) or from the west end (south
and north edges). The bits of a bus are placed in index order, bit 0 nearest that end, about 8.25 um apart on the west
and east edges and 9.56 um apart on the north edge. The positions are those of run 026's routed DEF, written into
these tables by ``flow/pin_positions.py``; run 027's routed DEF gives the same (``--check``: 0 of 32 rows changed).

.. list-table:: West edge, Metal3 (upstream link PCS)
   :header-rows: 1
   :widths: 26 8 8 22 14 14

   * - Port
     - Bits
     - Dir
     - Position
     - Clock
     - Budget (ns)
   * - ``up_rx_valid``
     - 1
     - in
     - 4.20
     - ``clk``
     - 3.3
   * - ``up_rx_k[7:0]``
     - 8
     - in
     - 12.18 to 70.14
     - ``clk``
     - 3.3
   * - ``up_rx_data[63:0]``
     - 64
     - in
     - 78.12 to 597.66
     - ``clk``
     - 3.3
   * - ``clk``
     - 1
     - in
     - 622.02
     -
     -
   * - ``up_tx_data[63:0]``
     - 64
     - out
     - 645.96 to 1165.50
     - ``clk``
     - 3.3
   * - ``up_tx_k[7:0]``
     - 8
     - out
     - 1173.48 to 1231.44
     - ``clk``
     - 3.3
   * - ``up_tx_valid``
     - 1
     - out
     - 1239.42
     - ``clk``
     - 3.3

.. list-table:: East edge, Metal3 (downstream link PCS)
   :header-rows: 1
   :widths: 26 8 8 22 14 14

   * - Port
     - Bits
     - Dir
     - Position
     - Clock
     - Budget (ns)
   * - ``dn_tx_valid``
     - 1
     - out
     - 4.20
     - ``clk``
     - 3.3
   * - ``dn_tx_k[7:0]``
     - 8
     - out
     - 12.18 to 70.14
     - ``clk``
     - 3.3
   * - ``dn_tx_data[63:0]``
     - 64
     - out
     - 78.12 to 597.66
     - ``clk``
     - 3.3
   * - ``dn_rx_rst_n``
     - 1
     - in
     - 617.40
     - asynchronous
     - 3.3
   * - ``dn_rx_clk``
     - 1
     - in
     - 622.02
     -
     -
   * - ``dn_rx_data[63:0]``
     - 64
     - in
     - 645.96 to 1165.50
     - ``dn_rx_clk``
     - 3.3
   * - ``dn_rx_k[7:0]``
     - 8
     - in
     - 1173.48 to 1231.44
     - ``dn_rx_clk``
     - 3.3
   * - ``dn_rx_valid``
     - 1
     - in
     - 1239.42
     - ``dn_rx_clk``
     - 3.3

.. list-table:: North edge, Metal2 (front end)
   :header-rows: 1
   :widths: 26 8 8 22 14 14

   * - Port
     - Bits
     - Dir
     - Position
     - Clock
     - Budget (ns)
   * - ``loc_out_data[151:0]``
     - 152
     - out
     - 4.80 to 1447.68
     - ``clk``
     - 4.4
   * - ``loc_out_valid``
     - 1
     - out
     - 1457.28
     - ``clk``
     - 4.4
   * - ``loc_out_ready``
     - 1
     - in
     - 1466.88
     - ``clk``
     - 4.4
   * - ``loc_in_data[151:0]``
     - 152
     - in
     - 1476.00 to 2918.88
     - ``clk``
     - 4.4
   * - ``loc_in_valid``
     - 1
     - in
     - 2928.48
     - ``clk``
     - 4.4
   * - ``loc_in_ready``
     - 1
     - out
     - 2938.08
     - ``clk``
     - 4.4

.. list-table:: South edge, Metal2 (test, BIST, frame strobes, strap and core reset)
   :header-rows: 1
   :widths: 26 8 8 22 14 14

   * - Port
     - Bits
     - Dir
     - Position
     - Clock
     - Budget (ns)
   * - ``dft_scan_in[7:0]``
     - 8
     - in
     - 181.44 to 2756.64, about 367.9 apart
     - ``clk``, bit 7 ``dn_rx_clk``
     - 3.7
   * - ``dft_scan_out[7:0]``
     - 8
     - out
     - 186.24 to 2761.44, each 4.80 east of its scan input
     - ``clk``, bit 7 ``dn_rx_clk``
     - 3.7
   * - ``frm_sync``
     - 1
     - in
     - 407.04
     - ``clk``
     - 3.7
   * - ``frm_rx``
     - 1
     - out
     - 486.24
     - ``clk``
     - 3.7
   * - ``cfg_node_addr[12:0]``
     - 13
     - in
     - 564.96 to 1511.04
     - ``clk``
     - 3.7
   * - ``rst_n``
     - 1
     - in
     - 1589.76
     - asynchronous
     - 3.7
   * - ``bist_start``
     - 1
     - in
     - 1668.48
     - ``clk``
     - 3.7
   * - ``bist_done``
     - 1
     - out
     - 1747.20
     - ``clk``
     - 3.7
   * - ``bist_fail[7:0]``
     - 8
     - out
     - 1826.40 to 2377.92
     - ``clk``
     - 3.7
   * - ``dft_scan_en``
     - 1
     - in
     - 2456.64
     - both
     - 3.7
   * - ``dft_test_mode``
     - 1
     - in
     - 2535.84
     - ``clk``
     - 3.7

A budget is the part of the 8.138 ns cycle that belongs to the chip. It counts from the mean arrival of the port's
clock at the block's registers. An input must be stable at its pin no later than the budget after that clock edge,
and an output is valid at its pin no later than the budget before the next edge. The minimum delays are 0 ns, so an
input may change at the clock edge and no output changes before it. The budgets assume that an sg13g2_buf_4 or a
stronger driver drives each input and that each output drives at most 10 fF, so a long connection needs a repeater
next to the pin. Every data port is registered next to its pin, and no path runs from an input port to an output port
without a register.

The resets keep a budget in the constraints (3.7 ns for ``rst_n`` against ``clk``, 3.3 ns for ``dn_rx_rst_n``
against ``dn_rx_clk``), so that the timing models carry arcs for them. Inside the block every path from a reset pin is
bounded by one period (8.138 ns) and ends at a synchronizer, so the chip may drive either reset from any clock or
asynchronously. In scan shift the same budgets apply within the 40 ns period.

Clocks
------

.. list-table:: Clocks (arrival figures from run 019)
   :header-rows: 1
   :widths: 14 22 30 34

   * - Clock
     - Frequency
     - Source
     - Mean arrival at the registers, slow / typical / fast (ns)
   * - ``clk``
     - 122.88 MHz (8.138 ns)
     - recovered from the upstream link by the upstream PCS
     - 1.83 / 1.20 / 0.83
   * - ``dn_rx_clk``
     - 122.88 MHz, asynchronous to ``clk``
     - receive clock of the downstream PCS
     - 0.93 / 0.58 / 0.39

``clk`` clocks the whole core: the upstream receive and transmit interfaces, the downstream transmit interface, the
local ports and every south pin except the scan pins of chain 7. Both PCS transmitters therefore take their words on the
recovered clock. ``dn_rx_clk`` clocks only the ``dn_rx_*`` input register, the write side of the receive FIFO and scan
chain 7. It must stay within the link's frequency tolerance of ``clk``. The only crossing between the two clocks is
the receive FIFO inside the block, and no port path runs from one clock to the other.

Sign-off measured a clock skew of 0.148 ns at slow (release 1.1: 0.233 ns, run 014) and kept the port registers
within 0.078 ns (``clk``) and 0.021 ns (``dn_rx_clk``) of the mean arrival at slow (run 019). The timing models
include the insertion delay in their arcs, so the chip times its paths to the block against the models with its own
clock uncertainty.

The block gates its own clocks. Its RTL holds 157 clock gates, each a latch (``sg13g2_dllrq_1``) that is open while
the clock is low and an AND, with ``dft_scan_en`` as the test enable, so that scan shifts through every gated
register. The clock tree step makes no copies of a gate, and each gate drives a tree of its own. In release 1.4, 8,806
of the 9,546 flip-flops are behind a gate, 1,573 tree cells are behind gates and the free ``clk`` tree has 241 cells
(``make power-report`` on the recording run, run 019). Sign-off gives 7.68 mW of clock power on the workload
(run 019).

Release 1.1 had 129 gates. Release 1.4 adds the 28 below, on registers that load in few of the cycles (run 018
ranks them). Names are relative to the top, and a gate listed for both links or both directions stands once in
each unit.

.. list-table:: Clock gates added in release 1.4
   :header-rows: 1
   :widths: 44 28 28

   * - Gate
     - Registers
     - Open on
   * - ``u_cfg.u_regs_gate``
     - configuration registers
     - a register write
   * - ``u_cfg.u_valid_gate``, ``u_drops_gate``, ``u_discards_gate``, ``u_errors_gate``
     - ``MAP_VALID`` and the three error counters
     - a register write or a count (for ``MAP_VALID``, the self-test's end)
   * - ``u_mbist.u_sequencer_gate``
     - self-test sequencer
     - a running test, its start or its end
   * - ``u_up_rx.u_in_gate``, ``u_dn_rx.u_in_gate``
     - input words of the receivers
     - a valid input word
   * - ``u_up_rx`` and ``u_dn_rx``: ``u_align_gate``, ``u_flywheel.gen_gate.u_unit_gate``
     - alignment state, frame flywheel
     - a valid word or a clear
   * - ``u_dn_cdc.u_held_gate``
     - input word of the receive FIFO
     - ``dn_rx_valid``
   * - ``u_up_tx`` and ``u_dn_tx``: ``u_start_gate``, ``u_lane_gate``
     - frame start count, comma lane
     - a frame strobe or a pending start, a lane taken up
   * - ``u_up_tx`` and ``u_dn_tx``: ``u_select_gate``, ``u_gear_gate``
     - lane selects, gearbox word
     - a valid stage, a valid select
   * - ``u_dn_tx.u_record_gate``
     - record registers
     - a valid word of the source receiver, and the first 16 cycles of each source frame
   * - ``u_dl_sched.u_index_gate``, ``u_ul_sched.u_index_gate``
     - map index of the schedulers
     - a slot or frame start
   * - ``u_dl_buf`` and ``u_ul_buf``: ``u_watch_gate``, ``u_clear_gate``
     - watch and clear registers of the forwarding buffers
     - a write, a watch or a clear, and the self-test

``u_up_tx`` has no record gate, because synthesis removes its record registers, which nothing reads.

Resets
------

Both resets are active low and asserted asynchronously. Each is released through a synchronizer in every domain that
it resets, so its release may come at any time. Each must be held low for at least four cycles of both clocks.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While low
     - After release
   * - ``rst_n``
     - The whole core and the downstream receive side are reset. ``loc_in_ready``, ``loc_out_valid``,
       ``up_tx_valid``, ``dn_tx_valid``, ``frm_rx`` and ``bist_done`` are low, and ``dn_rx_*`` is ignored.
     - ``loc_in_ready`` rises at the third rising edge of ``clk``. ``dn_rx_*`` is accepted from the third rising edge
       of ``dn_rx_clk``.
   * - ``dn_rx_rst_n`` alone
     - Only the downstream receive side is reset and ``dn_rx_*`` is ignored. Within four cycles of ``clk`` the core
       stops reading the receive FIFO and clears it, and the downstream receiver drops its partial message and
       returns to the comma hunt. The downlink, the local ports, control messages and the uplink transmitter run on
       undisturbed, and uplink slots whose source has not arrived go out as the empty message.
     - ``dn_rx_*`` is accepted from the third rising edge of ``dn_rx_clk``.

A reset of the core alone is not possible, because ``rst_n`` also resets the downstream receive side.
``dn_rx_rst_n`` leaves the registers, the address table and the maps as they are. ``rst_n`` returns the registers to
their reset values and disables every table entry. The maps are not reset, but ``MAP_VALID`` is clear after
``rst_n``, so both maps are written again before it is set.

Link PCS
--------

Both PCS blocks deliver decoded 64-bit words with eight K flags and a valid. Lane ``j`` is ``data[8j+7:8j]`` with its
K flag ``k[j]``, and lane 0 is the earliest byte in time. Words with ``valid`` low are ignored. 8B/10B coding, comma
alignment to bytes and clock recovery stay in the PCS.

The downlink latency is constant only if each receiving PCS delivers its valid words in a fixed pattern.

.. list-table:: Valid pattern that each receiving PCS must deliver
   :header-rows: 1

   * - Line rate
     - Pattern repeats every
     - Valid words in each repeat
     - Largest step between valid words
     - ``DL_DELAY_MIN``
   * - 6.144 Gbps
     - 8 cycles
     - 5
     - 2 cycles
     - 14 cycles
   * - 3.072 Gbps
     - 16 cycles
     - 5
     - 4 cycles
     - 16 cycles

``DL_DELAY_MIN`` assumes these steps. A PCS whose pattern drifts (an elastic buffer that inserts or removes words
between frames) moves the latency of the messages behind the change by a cycle.

Neither transmit interface has a ready input, so each PCS transmitter must take every valid word in the cycle in
which it is offered. When both links run at the same rate, ``dn_tx`` repeats the valid pattern that the upstream
receiver saw. Otherwise a transmitter sends valid words in the cycles 0, 2, 3, 5 and 6 of every 8 (6.144 Gbps) or
0, 3, 6, 9 and 12 of every 16 (3.072 Gbps), counted from its frame start. Cycles without a valid word have ``valid``,
``data`` and ``k`` all zero. From release 1.4 the transmitters' output registers load the zero word themselves
(``tx_data`` and ``tx_k`` take the gearbox word only with ``gear_valid``), where release 1.3 zeroed it in the idle
select. The ports behave as before: ``make release13-equiv`` proves the synthesized netlist equal to release 1.3's RTL,
with its ``REVISION`` at the same value, from reset.

Frame strobes and strap
-----------------------

``frm_sync`` is the node's frame strobe, one ``clk`` cycle wide, once per frame of ``UP_FRAME_GROUPS`` x 80 cycles
at 6.144 Gbps or x 160 cycles at 3.072 Gbps (1,228,800 cycles, 10 ms, at the reset values). Two pulses one frame
apart bring its flywheel in frame. In frame, a missing pulse still gives a boundary, and three missing pulses in a row
take it out of frame. ``frm_rx`` is a one-cycle pulse two cycles after the upstream receive frame boundary word was at
``up_rx_*``.

``cfg_node_addr`` is a static strap. It is registered at its pin and timed like any input, so it may also be driven
from a register that changes only while the block is idle.

Bring-up and delay programming
------------------------------

After reset both links send the empty message in every slot, because ``MAP_VALID`` is clear. Registers, address table
and maps are written by control messages on the upstream link addressed to ``cfg_node_addr`` (payload byte 0
``8'h01`` for a write, byte 1 the space, bytes 2 and 3 the index, bytes 4 to 7 the data), as the interface
specification states under Control messages. ``MAP_VALID`` is set only after both maps are written.

.. list-table:: Delay registers (space 0)
   :header-rows: 1
   :widths: 16 7 7 34 36

   * - Register
     - Index
     - Reset
     - Legal values
     - Meaning
   * - ``DL_DELAY[20:0]``
     - 0
     - 16
     - ``DL_DELAY_MIN`` (14 cycles at 6.144 Gbps, 16 at 3.072 Gbps) up to the bound of the read lateness: 1,920
       cycles at 6.144 Gbps and 3,840 at 3.072 Gbps with a lag-free map (specified as 1,900 and 3,800 up to release
       1.4)
     - Cycles from the upstream receive frame boundary word at ``up_rx_*`` to the ``dn_tx`` frame start.
   * - ``UL_DELAY[20:0]``
     - 1
     - 16
     - At least 16, and ``UL_DELAY`` + F (the cycles from the downstream receive frame boundary to the
       ``frm_sync`` boundary) at most 1,928 cycles at 6.144 Gbps and 3,848 at 3.072 Gbps with a lag-free map
     - Cycles from the ``frm_sync`` pulse of a flywheel boundary to the ``up_tx`` frame start.

When both links run at the same rate, every forwarded message leaves ``dn_tx`` exactly ``DL_DELAY`` cycles after it
arrived at ``up_rx``, first word in to first word out. The specification's limit of 16 cycles is therefore met by any
``DL_DELAY`` from ``DL_DELAY_MIN`` to 16, and the reset value meets it at both rates. Across rates the latency of each
map entry is the same in every frame. The bench measured 14 cycles at 6.144 Gbps and 16 at 3.072 Gbps with a spread of
0 (run 013). The latency from line to line adds the receive and transmit latencies of the two PCS blocks.

A new delay takes effect at the next frame start event, and slots in flight may go out empty. The uplink has no
latency bound of its own, so ``UL_DELAY`` is set from the chip's frame timing.

Both delays are bounded through the read lateness, the incoming slots between a message's header and the newest
header staged when slice 0 of its slot is read (Interface specification, section Read lateness). It must stay at or
below ``LATE_MAX``, 503 slots in rp3mux. Across rates a map adds the lag ``e x r - e.offset`` of each entry ``e``, where
r is 2 with 6.144 Gbps in and 3.072 Gbps out, 1/2 the other way and 1 at equal rates. Maps whose offsets are
``2e`` and ``2e + 1`` (incoming link faster) or ``floor(e / 2)`` (outgoing link faster) have no lag. A map with offset
``e`` from 6.144 Gbps into 3.072 Gbps lags 511 slots at entry 511 and breaks the bound at any ``DL_DELAY``: its last
entries then leave empty. On the uplink, a ``frm_sync`` boundary later than the downstream receive boundary counts
against the same bound.

From release 1.5 a read past the bound leaves as the empty message and sets ``STATUS`` bit 17 (downlink) or 18
(uplink). To correct a delay, software writes the new value, waits for the next frame start event of that
transmitter, and then writes ``STATUS`` with ones in bits 17 and 18. A bit cleared before that frame start is set
again by the frame that still runs on the old delay. Release 1.4 has no guard and no late bits. Just past the bound
its reads can straddle the overwrite of their entry and send the header of one message with part of the payload of
the next one there, and only further on does every late read leave empty (the probes of runs 020 and 022 found this
from 1 cycle past the last correct delay, in windows of up to 13 cycles).

The bench's run ``late_read`` (on the RTL and on both netlists in every sign-off) programs both delays from past the bound down to
within it, at every rate pair, with lag-free maps and, across rates, with a map whose offsets lag one slot per entry,
``frm_sync`` at the downstream boundary. The lateness is that of the latest map entry, as the model counts it at the
read of slice 0. Every message leaves whole or empty, none torn:

.. list-table:: Delays past the bound in rp3mux (run ``late_read``, seed 13)
   :header-rows: 1

   * - Rates and maps
     - ``DL_DELAY``, ``UL_DELAY`` (cycles)
     - Lateness (slots)
     - Late bits
   * - 6.144 Gbps, lag-free
     - 2,052, 2,060
     - 535 to 537
     - set
   * - 6.144 Gbps, lag-free
     - 1,961, 1,970 and 1,960, 1,969 (inside the former torn windows)
     - 511 to 513
     - set
   * - 6.144 Gbps, lag-free
     - 1,937, 1,945
     - 505 to 506
     - set
   * - 6.144 Gbps, lag-free
     - 1,915, 1,923
     - 499 to 501
     - clear, whole messages
   * - 3.072 Gbps, lag-free
     - 3,880, 3,888
     - 507 to 508
     - set
   * - 3.072 Gbps, lag-free
     - 3,820, 3,828
     - 499 to 500
     - clear, whole messages
   * - 6.144 Gbps into 3.072 Gbps, lagging downlink map
     - ``DL_DELAY`` 3,755 / 1,789 / 1,758
     - 982 to 1,024 / 467 to 507 / 458 to 499
     - set / set / clear
   * - 6.144 Gbps into 3.072 Gbps, lagging uplink map
     - ``UL_DELAY`` 3,763 / 1,797 / 1,766
     - 983 to 1,024 / 467 to 508 / 459 to 500
     - set / set / clear

In each rate pair the delays are then corrected: a bit cleared before the frame start that takes up the corrected
delay is set again, and one cleared after it stays clear. With the downstream link stopped, reads ahead of their
messages (lateness -66 to 29) leave empty and set nothing. On release 1.4's RTL the same run sends 359 torn messages
(run 023).

Power
-----

The block's supply pins are its TopMetal1 straps, which run north-south over the whole core. ``VDDARRAY!`` of the
macros is joined to ``VDD`` inside the block. The VDD and VSS straps alternate, 37.8 um apart. Inside the block the
Metal1 rails reach every TopMetal1 strap of their net through via stacks. Metal5 straps 1.6 um wide run east-west in
the middle of the rows, a VDD and VSS pair every 60.48 um, and are tied to the TopMetal1 straps only. Each macro has
Metal5 straps of its own across its supply pins.

.. list-table:: Supply pins (run 026)
   :header-rows: 1
   :widths: 10 24 10 10 26 20

   * - Net
     - Straps
     - Width (um)
     - Pitch (um)
     - Centres, x (um)
     - Extent, y (um)
   * - ``VDD``
     - 38
     - 2.2
     - 75.6
     - 61.00 to 2858.20
     - 11.12 to 1232.91
   * - ``VSS``
     - 39
     - 2.2
     - 75.6
     - 23.20 to 2896.00
     - 10.71 to 1232.50

The chip must run TopMetal2 straps over the block as follows:

* For each of VDD and VSS, straps run east-west across the whole width of the block, at most 200 um apart, and the
  southernmost and northernmost lie no more than 100 um from the ends of the TopMetal1 straps.
* Each strap is at least 10 um wide and is fed by the chip's grid at both the west and the east edge of the block.
* A TopVia2 array joins each strap to every TopMetal1 strap of its own net that it crosses (five cuts fit a 10 um strap
  over a 2.2 um strap).

The block holds no TopMetal2, so the chip's straps and fill must also meet the TopMetal2 density rule over it.

Sign-off gives the power of the held bench's ``workload`` run in the functional mode at the typical corner
(1.20 V), as in every release.

.. list-table:: Power on the workload, typical corner
   :header-rows: 1

   * - Release
     - Layout
     - Power (mW)
     - Run
   * - 1.1
     - release 1.1's (run 014)
     - 52.44
     - 018
   * - 1.3
     - release 1.1's, changed by an ECO
     - 52.45
     - 017
   * - 1.4
     - new, from release 1.4's RTL
     - 43.57
     - 019

The saving comes from the clock tree, which now stops at each clock gate, and from the gates that release 1.4
adds (run 019).

The specification's static IR-drop limit is 3% of the supply on each rail. The chip's drop from its supply pads to the
crossings and the block's drop from the crossings to its cells add, so the limit is shared out. The block takes 0.5%
of each rail, and the chip keeps 2.5% for its grid from the pads to the crossings.

.. list-table:: Static IR drop of the block (run 019)
   :header-rows: 1

   * - Rail
     - Block's drop
     - Block's share
     - Left to the chip
     - Limit
   * - ``VDD``
     - 0.058% (0.694 mV)
     - 0.5%
     - 2.5%
     - 3%
   * - ``VSS``
     - 0.091% (1.10 mV)
     - 0.5%
     - 2.5%
     - 3%

Sign-off fed each rail at the crossings of its TopMetal1 straps with TopMetal2 straps 200 um apart, starting 100 um
from the south end of each strap (228 VDD and 234 VSS points, ``signoff/power_sources.toml``), at the typical corner
(1.20 V) with the power of the workload, 43.57 mW (run 019). Release 1.1's layout gave 0.089% on VDD and 0.095% on
VSS with 52.4 mW at the same points (run 014).

The strap width follows from the drop along a strap, which falls in the chip's share. The estimate below uses the
power of run 019 and the kit's TopMetal2 sheet resistance, with the current of each rail shared evenly by its straps
and drawn evenly along them. A strap of resistance R that carries a current I drawn evenly along it drops I R / 8 at
its middle when fed at both ends, and I R / 2 at its far end when fed at one end.

.. list-table:: TopMetal2 strap across the block (estimate)
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Current of one rail, 43.57 mW / 1.20 V (run 019)
     - 36.3 mA
   * - Straps of one rail over the block, 200 um apart
     - 6
   * - Current of one strap, 36.3 mA / 6
     - 6.05 mA
   * - Length and sheet resistance
     - 2940 um, 0.0145 ohm/sq
   * - Resistance of a 10 um strap, 0.0145 ohm/sq x 2940 um / 10 um
     - 4.26 ohm
   * - Drop along a 10 um strap, fed at both ends, 6.05 mA x 4.26 ohm / 8
     - 3.2 mV (0.27% of 1.20 V)
   * - Drop along a 10 um strap, fed at one end, 6.05 mA x 4.26 ohm / 2
     - 12.9 mV (1.07% of 1.20 V)

A strap fed at one end alone would take over 40% of the chip's 2.5% share inside the block, so both ends must be
fed.

Test
----

The block has full scan in eight chains and a memory self-test. Test mode and scan enable are both held at 0 in
functional operation, BIST included. The timing models hold ``dft_test_mode`` at 0, so the chip must keep it static.

.. list-table:: Test modes
   :header-rows: 1

   * - Mode
     - ``dft_test_mode``
     - ``dft_scan_en``
     - Clocks
   * - functional and BIST
     - 0
     - 0
     - ``clk`` and ``dn_rx_clk`` at 122.88 MHz
   * - scan shift
     - 1
     - 1
     - both at 25 MHz from their own pins
   * - scan capture
     - 1
     - 0
     - both at 25 MHz from their own pins

``dft_test_mode`` bypasses the reset synchronizers, so ``rst_n`` and ``dn_rx_rst_n`` reach the flip-flops directly
and must be held high while shifting. ``dft_scan_en`` opens every clock gate (157 in release 1.4).

.. list-table:: Scan chains, counted in the routed netlist of run 027 (``make layout-check``)
   :header-rows: 1

   * - Chain
     - Clock
     - ``dft_scan_in`` at x (um)
     - ``dft_scan_out`` at x (um)
     - Flip-flops
   * - 0
     - ``clk``
     - 181.44
     - 186.24
     - 1,281
   * - 1
     - ``clk``
     - 549.60
     - 554.40
     - 1,281
   * - 2
     - ``clk``
     - 917.28
     - 922.08
     - 1,281
   * - 3
     - ``clk``
     - 1284.96
     - 1289.76
     - 1,282
   * - 4
     - ``clk``
     - 1653.12
     - 1657.92
     - 1,281
   * - 5
     - ``clk``
     - 2020.80
     - 2025.60
     - 1,281
   * - 6
     - ``clk``
     - 2388.48
     - 2393.28
     - 1,282
   * - 7
     - ``dn_rx_clk``
     - 2756.64
     - 2761.44
     - 669
   * - all
     -
     -
     -
     - 9,638

No chain inverts its data, and a full load takes 1,282 shift cycles (51.3 us at 25 MHz). The flow writes the order of
every chain next to the routed database (``scan_chains.tsv``).

The memory self-test runs March C- on all eight macros at once, on ``clk``, in functional mode:

#. Release both resets and keep ``clk`` running. Traffic may go on.
#. Drive ``bist_start`` from low to high. The pin is registered, so the edge needs one cycle low and one cycle high.
   An edge while a test runs is ignored.
#. ``bist_done`` is low from the second cycle after the edge (it is also low after reset).
#. ``bist_done`` rises when the test ends, after 5,136 cycles (41.8 us) in the bench of run 013. ``bist_fail`` is then
   valid, and both hold until the next start edge.
#. Rewrite both maps and set ``MAP_VALID`` again by control messages. Until then both links send the empty message.

While the test runs, nothing is written to the forwarding buffers, every outgoing slot carries the empty message, the
local queues are not read and control accesses to the maps are ignored. Received traffic is counted as usual.

.. list-table:: ``bist_fail`` bits
   :header-rows: 1

   * - Bits
     - Memories
     - Instances
   * - 0 to 2
     - ``dl_buf0`` to ``dl_buf2``
     - ``u_dl_buf.u_buf0.u_mem`` to ``u_dl_buf.u_buf2.u_mem``
   * - 3 to 5
     - ``ul_buf0`` to ``ul_buf2``
     - ``u_ul_buf.u_buf0.u_mem`` to ``u_ul_buf.u_buf2.u_mem``
   * - 6
     - ``dl_map``
     - ``u_dl_map.u_ram.u_mem``
   * - 7
     - ``ul_map``
     - ``u_ul_map.u_ram.u_mem``

Revision register
-----------------

From release 1.2, register 15 of space 0 (``REVISION``) reads the release number, ``16'h0108`` for releases 1.8 and
2.4 (``16'h0107`` for 1.7 and 2.3, ``16'h0106`` for 1.6 and 2.2, ``16'h0105`` for 1.5 and 2.1, ``16'h0104`` for 1.4 and 2.0, ``16'h0103`` for
1.3, ``16'h0102`` for 1.2), with the major number in bits 15 to 8 and the minor number in bits 7 to 0. It is read only, and a write to it is ignored.
Release 1.1 reads zero at index 15, so software tells the releases apart by this read (``doc/interface.rst``).

Each of the 16 bits comes from a tie cell of its own in the RTL, ``u_cfg.gen_revision[N].gen_tie.u_tie``, which
synthesis and the layout keep, and the register read logic takes the bits as signals. Beside each stands a spare
tie cell of the other value, ``spare_revision_N``, with its output open, so that a later revision can change any bit
in metal alone. The next metal-only change takes ``16'h0109``.

Spare cells
-----------

Release 1.4 carries spare cells for fixes in metal. The main flow places them once the clock tree stands, before
global route (``flow/spares.tcl``), in groups of the kinds that the block's own logic uses most, spread by the
density of its logic. Every input is tied low by one of the three tie cells of its group, and every output is open.
The spare flip-flops are in no scan chain and off the clock tree, since their clock pins are tied as well. The spare
cells and their tie nets are kept under ``dont_touch``, so that the repairs after global route neither merge the tie
cells nor remove the open cells.

.. list-table:: Spare cells (``make layout-check``, run 019)
   :header-rows: 1
   :widths: 30 20 50

   * - Cells
     - Count
     - Names
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``, ``sg13g2_buf_1``, ``sg13g2_a21oi_1``,
       ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``
     - 51 each
     - ``spare_X_Y_N_nand2``, ``_nor2``, ``_inv``, ``_buf``, ``_aoi21``, ``_oai21``, ``_mux2``
   * - ``sg13g2_dfrbpq_1`` (flip-flop with reset)
     - 51
     - ``spare_X_Y_N_dff``
   * - ``sg13g2_tielo`` holding the groups' inputs low
     - 153
     - ``spare_X_Y_N_tie_a`` to ``_tie_c``
   * - ``sg13g2_tiehi`` (14) or ``sg13g2_tielo`` (2) beside each revision bit
     - 16
     - ``spare_revision_N``
   * - all
     - 577
     -

The 408 spare logic cells are 1% of the 40,494 logic cells that stand before global route (fill, taps and tie cells
aside). The core is divided into 8 by 4 bins of 365 x 304 um, numbered from the south-west corner, and each bin
holds groups in proportion to its logic cells, centred on their centre of gravity. ``X`` and ``Y`` in a name give
the bin, and ``N`` the group in it. The bins over the macros and the channels hold few groups or none, and the band
between the buffer rows holds most of them.

.. list-table:: Spare groups by bin (run 019)
   :header-rows: 1

   * - Row
     - X = 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Y = 3 (north)
     - 0
     - 0
     - 0
     - 1
     - 0
     - 1
     - 0
     - 2
   * - Y = 2
     - 2
     - 1
     - 3
     - 3
     - 4
     - 3
     - 3
     - 3
   * - Y = 1
     - 4
     - 3
     - 4
     - 4
     - 3
     - 3
     - 2
     - 1
   * - Y = 0 (south)
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

``doc/eco.png`` shows the spare groups in yellow over release 1.4's placement (``make eco-picture``). The revision's
own tie cells are marked in green and show only as a few dots in the middle of the band, with their spare tie cells
beside them.

Changes in metal
----------------

A fix that the spare cells can make is made in metal alone, on the routed database of the release, as a scripted
stage of its own:

#. The change is written as a patch of the RTL and of the reference model in ``eco/``, which is applied to a copy of
   the design. The copy is synthesized with the release's script, constraints and cell lists, so that the
   equivalence checks have a reference.
#. A script on the routed database reconnects the pins that the fix needs to spare cells near the changed logic,
   and destroys the wires of each net whose pins changed. ``flow/eco_metal.tcl`` moves revision bits: each bit whose
   value changes hands its loads from its own tie cell to the spare tie cell beside it, and ``dont_touch`` is lifted
   for the move and set again after it.
#. The nets are routed again incrementally (global route, then detailed route) on Metal1 to Metal5. No cell is
   added, removed, resized or moved, and no antenna diode may be inserted, so an antenna violation fails the stage.
#. The flow's final steps write the netlist, DEF, parasitics and GDS of a flow variant of its own.
#. Sign-off runs with a configuration of its own, whose ``[frozen]`` table keeps ``base_layers`` (the same cells in
   the same places, fill included), ports, pins, pin order, outline, placement and the clock tree of the release's
   routed DEF. Its goals allow one cell added and one removed for a revision bit (the spare tie cell that joins the
   logic and the tie cell that leaves it, both where they stand), none resized or moved, and at most two nets routed
   again. ``make eco-metal-layers`` lists the GDS layers that changed, which must be metal and vias alone.

``make metal-round`` ran this on release 1.4's routed database with ``eco/metal_1_5/1_value.patch``, which sets
``REVISION`` to ``16'h0105``: only bit 0 changes, and its loads move from its own ``sg13g2_tielo`` to
``spare_revision_0``, a ``sg13g2_tiehi``. The round was signed off with ``signoff/rp3mux_metal15.toml`` (run 019), on
rp3mux_deep as well (run 022), and was not released. Releases 1.5 and 2.1 were the late-read guard as a functional
ECO on the routed databases of releases 1.4 and 2.0 (``eco/late_read``, ``make eco-late-read``, levels
``rp3mux_eco15`` and ``rp3mux_deep_eco21``, run 023). Both rounds, their patches, scripts and sign-off
configurations stay in the repository and run at commit e6f550d, where they are part of ``make signoff``. Releases
1.6 and 2.2 are new layouts with the guard in the RTL, so main's build holds neither round.

Metal fill
----------

The block's GDS holds no fill, and the whole sign-off run leaves the kit's density rules out. Without fill the
block breaks the minimum densities of Activ and of Metal1 to TopMetal1, so the chip fills these layers inside the
outline as well as outside it, on the merged GDS.

Density of the block
~~~~~~~~~~~~~~~~~~~~

``make drc-density`` runs the kit's density rules on the final GDS in a sign-off run of its own (``[decks] density
= true``, drc only). On release 1.1's GDS it found no marker of the main rules and 92 density markers of 12 rules,
in 2,225 s; the kit's own ``run_drc.py --density_only`` gave the same rules. The deck takes the layout's extent,
the die, and steps windows of 800 x 800 um by 400 um, which gives 21 windows, all inside the block. The deck reports
only windows that break a rule, so the lowest and highest window of each layer were read from the same windows by a
short KLayout script, which agreed with every window that the deck reported.

.. list-table:: Density without fill (release 1.1's GDS)
   :header-rows: 1
   :widths: 13 11 17 31 28

   * - Layer
     - Global
     - 800 um windows
     - Limits, global and window
     - Rules broken
   * - Activ
     - 31.23%
     - 31.08 to 33.33%
     - 35 to 55%, 25 to 65%
     - AFil.g
   * - GatPoly
     - 22.20%
     - 21.46 to 23.18%
     - at least 15%
     - none
   * - Metal1
     - 26.42%
     - 25.84 to 29.19%
     - 35 to 60%, 25 to 75%
     - M1.j
   * - Metal2
     - 15.53%
     - 13.51 to 17.86%
     - 35 to 60%, 25 to 75%
     - M2.j, M2Fil.h in all 21 windows
   * - Metal3
     - 19.23%
     - 18.31 to 22.00%
     - 35 to 60%, 25 to 75%
     - M3.j, M3Fil.h in all 21 windows
   * - Metal4
     - 17.70%
     - 14.39 to 20.59%
     - 35 to 60%, 25 to 75%
     - M4.j, M4Fil.h in all 21 windows
   * - Metal5
     - 13.29%
     - 11.41 to 16.55%
     - 35 to 60%, 25 to 75%
     - M5.j, M5Fil.h in all 21 windows
   * - TopMetal1
     - 5.66%
     - 5.62 to 6.05%
     - 25 to 70%
     - TM1.c
   * - TopMetal2
     - 0%
     - 0%
     - 25 to 70%
     - TM2.c

Release 1.3 added 715 cells and their wires to release 1.1's layout, and its GDS broke the same 12 rules with the
same 92 markers (run 017). Release 1.4 is a new layout, and the table above, which shows release 1.1's, was not
measured again layer by layer. On release 1.4's GDS, ``make drc-density`` breaks the same 12 rules with 92 markers
(run 019): the global minimum densities of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 (one marker each) and
the 800 x 800 um coverage of Metal2 to Metal5 (21 windows each). Release 1.8's GDS breaks the same 12 rules with 92
markers (run 027).

Who fills
~~~~~~~~~

The chip fills Activ, GatPoly and Metal1 to TopMetal2 inside the block's outline, on the merged GDS, with the rest of
the die. The abstract's obstructions are for the chip's placement and routing and do not stop a fill step that works
on the GDS. Every window of Metal2 to Metal5 lies wholly inside the block and was under 25% on release 1.1's GDS, so
fill outside the outline can't mend them.

The kit's filler at its default spacings is not enough inside the block: on a copy of release 1.1's GDS it left
Metal1 to Metal5 at 24.6 to 29.3% and 65 windows of Metal2 to Metal5 under 25%. ``flow/fill_rules.json`` gives
OpenROAD's ``density_fill`` shapes of up to 5 um, 0.42 um from drawn metal and 1 um inside the outline, and reaches
37 to 40% on Metal1 to Metal5 with every window at 32.8% or more, and 29.9% on TopMetal1. The chip's fill inside
the outline must reach at least the density of these rules, and at most that of the densest fill below, to stay
within the timing estimate. Fill on Activ was not tried here: the kit's filler had not finished Activ and GatPoly on
the block after 17 minutes and 14 GB.

Timing with fill
~~~~~~~~~~~~~~~~

The timing views leave fill out. ``make fill-estimate`` estimates its effect on release 1.1's routed layout:
``density_fill`` places the fill of ``flow/fill_rules.json``, the shapes become wires of ``VSS`` so that OpenRCX sees
them, and the layout is extracted with sign-off's rules and corner scaling and timed in the functional mode with
sign-off's constraints. Without fill the same session gives sign-off's slack on every end within 0.12 ps. Grounded
fill adds more capacitance than floating fill, so the estimate errs on the slow side.

.. list-table:: Worst slack with fill (functional mode, ns, release 1.1's layout)
   :header-rows: 1

   * - Check
     - Without fill (sign-off)
     - Kit's filler at its defaults
     - ``flow/fill_rules.json``
     - Densest fill tried
   * - Wire capacitance added
     -
     - 3.0%
     - 9.3%
     - 13.0%
   * - setup, slow
     - +0.544
     - +0.503
     - +0.409
     - +0.352
   * - flip-flop setup, slow
     - +0.924
     - +0.915
     - +0.901
     - +0.899
   * - recovery, slow
     - +0.427
     - +0.384
     - +0.288
     - +0.230
   * - hold, fast
     - +0.048
     - +0.062
     - +0.047
     - +0.045

Every end keeps a positive slack. The worst setup and recovery ends are the paths from ``rst_n`` to the reset
synchronizers, whose long Metal5 wires lie under the TopMetal1 fill. Hold changes little, because fill slows launch
and capture clocks alike: of 20,293 hold ends, 2,880 lose more than 1 ps with the fill of ``flow/fill_rules.json``,
at most 28 ps, and each of those that lose more than 10 ps starts from at least +0.095 ns. The output arcs of the
timing models lengthen by up to 0.17 ns at slow with fill.

The estimate was made again on release 1.4's layout and on rp3mux_deep's first layout, with the fill of
``flow/fill_rules.json`` (run 021). The columns without fill equal sign-off's figures of runs 019 and 020.

.. list-table:: Worst slack with and without fill (functional mode, ns, run 021)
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

Every end keeps a positive slack with fill. The ends that lose most are again the reset paths: the ``rst_n`` bound
at the reset bypass multiplexers and the recovery of the reset synchronizers ``u_dn_cdc.u_wr_rst``, whose long wires
lie under the TopMetal1 fill; in rp3mux_deep they lose up to 0.18 ns. The read capture of rp3mux_deep gains a little,
because fill delays the capture registers' clock more than the memories'. Hold improves at both corners. In the
shift mode the worst setup slack without fill is +14.175 ns at slow for rp3mux (run 019) and +32.41 ns for
rp3mux_deep (run 020), and the fill estimate was not run in that mode.

On the layouts of releases 1.8 and 2.4 (run 027) every end again keeps a positive slack with the same fill: worst
setup +0.727 ns in rp3mux and +0.475 ns in rp3mux_deep, recovery +0.658 and +0.849 ns at slow, hold +0.066 and
+0.044 ns at fast (``runs/027_staged_slice1_read.rst``).

Keep-outs
---------

The whole outline is a keep-out for the chip's cells and for its wiring on Metal1 to TopMetal1. Only TopMetal2 may
cross the block. Inside, the layout keeps the regions below clear of standard cells.

.. list-table:: Macros (run 026; the same in run 027)
   :header-rows: 1
   :widths: 22 30 12 36

   * - Memory
     - Master
     - Orientation
     - Lower-left to upper-right corner (um)
   * - ``ul_buf0``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - R0
     - 194.40, 918.54 to 978.88, 1109.88
   * - ``ul_buf1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - R0
     - 1079.04, 918.54 to 1863.52, 1109.88
   * - ``ul_buf2``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - R0
     - 1963.68, 918.54 to 2748.16, 1109.88
   * - ``ul_map``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - R0
     - 194.40, 623.70 to 611.04, 815.04
   * - ``dl_map``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - MX
     - 2331.36, 389.34 to 2748.00, 580.68
   * - ``dl_buf2``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - MX
     - 194.40, 94.50 to 978.88, 285.84
   * - ``dl_buf1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - MX
     - 1079.04, 94.50 to 1863.52, 285.84
   * - ``dl_buf0``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - MX
     - 1963.68, 94.50 to 2748.16, 285.84

No standard-cell row lies within 10 um of a macro, and the two 100 um channels of each buffer row carry no rows, so
that their Metal2 and Metal4 tracks are left to the north-south buses. Hard blockages cover the channels as well, so
that no repair buffer is placed there, and keep the rows in front of the pin edges of the uplink buffers and the maps
free for 10 um beyond the halo, rounded out to a whole row, for the pins' escapes; in front of a map they reach 30 um
past each end of its halo, so that no cell stands diagonal to the map's corners. Beside the inner side of each map,
cells may fill at most half of a 60 um strip, so that the transmitters' gearboxes, which gather there, spread out.
Release 1.4 widened the strip from 30 um, because its gearboxes with their new clock gates still sent one vertical
wire too many past the downlink map's north-west corner at global route (run 019).

.. list-table:: Placement blockages (run 019; the same as in run 014 but for the map sides)
   :header-rows: 1
   :widths: 34 12 54

   * - Region
     - Kind
     - Lower-left to upper-right corner (um)
   * - channels of the downlink buffers
     - hard
     - 987.44, 94.50 to 1067.60, 285.84 and 1872.08, 94.50 to 1952.24, 285.84
   * - channels of the uplink buffers
     - hard
     - 987.44, 914.76 to 1067.60, 1106.10 and 1872.08, 914.76 to 1952.24, 1106.10
   * - south of ``ul_buf0`` to ``ul_buf2``
     - hard
     - 192.96, 892.08 to 977.44, 904.76 and 1077.60, 892.08 to 1862.08, 904.76 and 1962.24, 892.08 to 2746.72,
       904.76
   * - south of ``ul_map``
     - hard
     - 152.96, 597.24 to 649.60, 609.92
   * - north of ``dl_map``
     - hard
     - 2289.92, 590.68 to 2786.56, 601.02
   * - east of ``ul_map``
     - 50% density
     - 619.60, 609.92 to 679.60, 821.26
   * - west of ``dl_map``
     - 50% density
     - 2259.92, 379.34 to 2319.92, 590.68

Hand-off views
--------------

``make handoff`` writes the views of the routed block into ``build/handoff``. It reads the layout where the flow left
it in ``build/flow`` and never rebuilds it. Up to four sessions run at once, each on one thread; the views took
3 min 52 s from an empty folder for the routed block of run 013. Release 1.4's views are those of its routed
database (run 019), and its read-backs are those of ``make handoff`` on it, whose results are in run 019. The
figures below that name run 014 are those of release 1.1's layout. ``MANIFEST.txt`` names the commit, the stage
databases of the layout and each file with its SHA-256 checksum, and ends with the verdict of each read-back.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Content
   * - ``rp3mux.gds``
     - merged layout, with the macros' own layout
   * - ``rp3mux.lef``
     - abstract: 647 signal pins on Metal2 and Metal3 at the edges, ``VDD`` and ``VSS`` on the TopMetal1 straps,
       Metal1 to TopMetal1 obstructed over the whole block, TopMetal2 free
   * - ``rp3mux.v``
     - final netlist with the scan chains
   * - ``rp3mux_<corner>.lib``
     - timing model of the corner
   * - ``rp3mux_<corner>.spef``
     - parasitics of the corner
   * - ``rp3mux_func_<corner>.sdc``, ``rp3mux_shift_<corner>.sdc``
     - constraints of each mode at the corner
   * - ``tech/``
     - technology LEF, extraction rules and routing tracks of the flow
   * - ``cells/``
     - excluded, clock-tree and hold-fix cell lists
   * - ``layer_rc.tcl``
     - layer RC fitted to extraction, which the flow's placement and clock tree estimates use; from global route on
       the flow forecasts extraction from the kit's rules with sign-off's slow scale of 1.12
   * - ``margins.txt``
     - stage margin table of ``make stage-margins``, left out (and the manifest says so) where it has not been made

The corners are these.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Macros
     - Capacitance
     - Resistance
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - 1.12 x nominal
     - nominal
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
     - nominal
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - 0.88 x nominal
     - nominal

Parasitics
~~~~~~~~~~

One OpenROAD extraction of the routed DEF with the platform's ``rcx_patterns.rules``, the rules that sign-off reads,
gives all three corners. ``adjust_rc`` scales the ground and coupling capacitance by the corner's factor and leaves
the resistance nominal, as sign-off's own parasitics do. The factors are in the values, and every file keeps
``*C_UNIT 1 PF``. On release 1.4's layout the parasitics cover 43,234 nets, with a wire capacitance of 568.91 pF at
typical, 637.18 pF at slow and 500.64 pF at fast (run 019), the same as sign-off's own extraction. Release 1.1's
layout gave 572.43 pF at typical (run 014).

Constraints
~~~~~~~~~~~

The project's mode constraints count each port budget from the clock arrival at a reference register near the mean
of the tree, which ``at_mean_arrival`` of the sign-off installation finds. The hand-off SDCs need none of it. Each
holds one mode and its common constraints in a single file with every comment, sources nothing, and gives each
budget as a plain ``set_input_delay`` or ``set_output_delay`` against the clock. The value holds the reference
register's arrival at that corner, late for ``-max`` and early for ``-min``, added for inputs and taken off for
outputs. The register and both arrivals are named in a comment above the budgets. For ``clk`` at slow the register
is ``u_ul_buf.gen_slice[1].low[28]$_DFF_PP0_/CLK`` with 1.7361 and 1.9267 ns, and for ``dn_rx_clk``
``u_dn_cdc.held_data[27]$_DFF_PP0_/CLK`` with 0.8782 and 0.9740 ns, on release 1.4's layout (run 019).
A plain budget shares no clock path with the registers behind the port, so it gets no common path pessimism
removal.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own, with the corner's parasitics, from the flow's constraints at that
corner. There the scan enable is free, so the scan inputs and the enable itself get arcs, and ``dft_test_mode`` is
held at 0. The driving cell, the clock uncertainty and the on-chip variation derates are left out, so the arcs carry
none of them and the chip's own constraints add its own.

Read-backs
~~~~~~~~~~

Each view is read back by another tool than the one that wrote it, and ``make handoff-check-case`` shows each check
failing on a bad input (a pin dropped or moved by 0.48 um, an input without arcs, a setup arc 50 ps longer, a net
left at typical capacitance in the slow SPEF, and an output budget 50 ps larger).

.. list-table::
   :header-rows: 1
   :widths: 15 45 15 25

   * - View
     - Check
     - Tolerance
     - Worst
   * - LEF
     - parsed against the routed DEF's pins for name, direction, layer, shape and edge, and read in OpenROAD
     - exact
     - 0 faults
   * - SPEF
     - each net's capacitance against typical times the corner's factor, resistance against typical
     - 0.1%
     - 0.0009%
   * - SDC
     - read in OpenSTA without a warning, the same constraints applied, and the same arrival at each input and
       slack at each output as the mode's constraints read with sign-off's budgets
     - 1 ps
     - 0.050 ps
   * - Liberty
     - read as a black box in OpenSTA, against flat timing of the netlist with the corner's SPEF, setup and hold
       slack at each timed port end
     - 10 ps
     - see below

.. list-table:: Timing model minus flat timing, worst slack difference (ps, release 1.1's layout, run 014)
   :header-rows: 1

   * - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - slow
     - +1.1
     - +1.0
     - -4.7
     - +2.8
   * - typical
     - -1.0
     - +1.0
     - -3.0
     - -2.2
   * - fast
     - -0.8
     - +0.8
     - -2.0
     - -1.4

Some inputs have a setup that a model cannot hold, and the check shows them without holding them to the tolerance.
``dft_scan_en``, ``loc_in_valid`` and ``loc_out_ready`` end at clock-gate latches, where flat timing borrows time,
and in release 1.4 ``up_rx_valid`` and ``dn_rx_valid`` do as well, since they open the gates of the input words. On
release 1.1's layout the model's setup arc gave 1.32 to 3.04 ns more slack at these inputs (run 014).

``rst_n`` and ``dn_rx_rst_n`` are bound by ``set_max_delay -ignore_clock_latency``, while the model's recovery arcs
count from the clock pin, so the model reads more slack than flat timing: 0.764 ns (slow), 0.485 ns (typical) and
0.335 ns (fast) on release 1.1's layout (run 014). The chip must allow for the block's clock latency on these two
resets.

The final netlist leaves out the antenna diodes that the SPEF names (52 in release 1.4's layout, run 019; 55 in run
014). OpenSTA warns for their mentions when it reads the two together (186 warnings at slow in run 019), and their
pin capacitance is then missing from flat timing, which moved input slacks by up to 1.2 ps at slow against timing of
the DEF (run 013).

rp3mux_deep
-----------

rp3mux_deep is built from the same RTL as rp3mux and holds 1,024 messages per direction in its forwarding buffers,
six RM_IHPSG13_1P_1024x64_c2_bm_bist in place of the 512x64 macros. It sits in the same socket as rp3mux, with the
same neighbours on each edge, the same ports (names, directions, clocks and budgets), the same pin order along each
edge, the same supply scheme with TopMetal2 left to the chip, and the same reset, scan, BIST and bring-up procedures.

.. list-table:: What differs in rp3mux_deep
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - rp3mux
     - rp3mux_deep
   * - Cell name
     - ``rp3mux``
     - ``rp3mux_deep``, in every hand-off view of its own layout
   * - ``FEATURES`` (space 0, index 16)
     - reads ``16'h0000``
     - reads ``16'h0001``
   * - ``REVISION`` (space 0, index 15)
     - ``16'h0108`` in release 1.8 (``16'h0107`` in 1.7, ``16'h0106`` in 1.6, ``16'h0104`` in 1.4)
     - ``16'h0108`` in release 2.4 (``16'h0107`` in 2.3, ``16'h0106`` in 2.2, ``16'h0104`` in 2.0)
   * - Read lateness, ``LATE_MAX``
     - 503 slots
     - 1,015 slots
   * - ``DL_DELAY`` range, lag-free map
     - ``DL_DELAY_MIN`` to 1,920 cycles at 6.144 Gbps or 3,840 at 3.072 Gbps
     - ``DL_DELAY_MIN`` to 3,870 cycles at 6.144 Gbps or 7,730 at 3.072 Gbps
   * - ``UL_DELAY`` + F, lag-free map
     - at most 1,928 cycles at 6.144 Gbps or 3,848 at 3.072 Gbps
     - at most 3,878 cycles at 6.144 Gbps or 7,738 at 3.072 Gbps
   * - Self-test
     - ``bist_done`` 5,136 cycles (41.8 us) after the start edge in the bench of run 013
     - about 10,255 cycles (83.5 us) after the start edge (the exact cycle is in the specification, section rp3mux_deep)

``DL_DELAY_MIN`` and the latency of 14 cycles at 6.144 Gbps and 16 at 3.072 Gbps are the same in both blocks.
``FEATURES`` is read only, and rp3mux reads zero at index 16, so software that reads it before it programs a longer
delay runs on both blocks.

Outline and pins
~~~~~~~~~~~~~~~~

The outline of rp3mux_deep is larger, because its macro rows are 336.46 um high instead of 191.34 um: core 3420.48 x
1428.84 um, die 3439.68 x 1451.52 um (4,992,764 um2). Every signal pin stays on its edge and layer and in its order
along the edge, and the pins are spread over the longer edges, so their coordinates differ. The LEF of the
derivative's layout (``rp3mux_deep.lef``) is the reference for them.

.. list-table:: Signal pins by edge (routed DEFs of run 026, pin centres in um)
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - rp3mux, first to last
     - rp3mux_deep, first to last
   * - West
     - 147
     - Metal3
     - 4.20 (``up_rx_valid``) to 1239.42 (``up_tx_valid``)
     - 5.04 to 1446.48
   * - East
     - 148
     - Metal3
     - 4.20 (``dn_tx_valid``) to 1239.42 (``dn_rx_valid``)
     - 5.04 to 1446.48
   * - South
     - 44
     - Metal2
     - 181.44 (``dft_scan_in[0]``) to 2761.44 (``dft_scan_out[7]``)
     - 212.64 to 3227.04
   * - North
     - 308
     - Metal2
     - 4.80 (``loc_out_data[0]``) to 2938.08 (``loc_in_ready``)
     - 5.76 to 3433.92

Supply
~~~~~~

The TopMetal1 straps keep rp3mux's width, pitch and x positions and run further: 45 VDD straps (centres 61.00 to
3387.40 um) and 46 VSS straps (23.20 to 3425.20 um), from y = 11.12 um to 1440.40 um. The chip's TopMetal2 straps
follow the rule given under Power, at most 200 um apart and no more than 100 um from the ends of the TopMetal1
straps, which over the derivative's 1,429 um takes at least eight straps of each net (seven over rp3mux). Sign-off
fed the grid at the crossings of the TopMetal1 straps with TopMetal2 straps every 200 um from y = 111 um
(``signoff/power_sources_deep.toml``), seven rows that leave the northern 129 um unfed, so the drop below is on the
safe side of the rule.

.. list-table:: Power and supply of rp3mux_deep (run 020, typical corner, workload)
   :header-rows: 1

   * - Item
     - rp3mux (release 1.4)
     - rp3mux_deep
   * - Power (mW)
     - 43.57
     - 47.58
   * - Mean supply current at 1.20 V (mA)
     - 36.3
     - 39.7
   * - Static IR drop, VDD and VSS
     - 0.058% and 0.091% (run 019)
     - 0.070% and 0.065%

The derivative's extra 4.0 mW are almost all in the 1024x64 macros' accesses (15.83 mW against 12.11 mW).

Clocks, self-test and delays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The six buffer macros are clocked ahead of their capture registers by 0.902 to 0.921 ns at slow in release 2.2
(sign-off's slow extraction, read by hand on run 025's layout; the flow's own report after routing gives 0.842 to
0.861 ns; release 2.0: 0.890 to 0.901 ns at slow and 0.406 to 0.421 ns at fast, run 020), within the designed 1.0 ns
and its tolerance of 0.15 ns. The chip sees the clock ports only, with the
same budgets as rp3mux. The self-test ends with ``bist_done`` in cycle ``p + 10,255`` (83.5 us at 122.88 MHz), where
``p`` is the first cycle with ``bist_start`` high, and ``bist_fail`` keeps rp3mux's bit order.

Software tells the blocks apart by ``FEATURES`` bit 0 and takes the bound of the read lateness from it, 1,015 slots
here. The rules of section Bring-up and delay programming hold with that bound: the lag of a map across rates, the
``frm_sync`` offset, and from release 2.1 the guard that sends a read past the bound as the empty message and sets
``STATUS`` bit 17 or 18. Release 2.0 has no guard: just past the bound its reads can send the header of one message
with the payload of the message 1,024 slots later (probes of runs 020 and 022, up to 13 cycles wide).

.. list-table:: Delays past the bound in rp3mux_deep (run ``late_read``, seed 13)
   :header-rows: 1

   * - Rates and maps
     - ``DL_DELAY``, ``UL_DELAY`` (cycles)
     - Lateness (slots)
     - Late bits
   * - 6.144 Gbps, lag-free
     - 4,002, 4,010
     - 1,047 to 1,048
     - set
   * - 6.144 Gbps, lag-free
     - 3,912, 3,921 and 3,911, 3,920 (inside the former torn windows)
     - 1,023 to 1,025
     - set
   * - 6.144 Gbps, lag-free
     - 3,903, 3,911 and 3,888, 3,896
     - 1,017 to 1,022
     - set
   * - 6.144 Gbps, lag-free
     - 3,865, 3,873
     - 1,011 to 1,012
     - clear, whole messages
   * - 3.072 Gbps, lag-free
     - 7,782, 7,790
     - 1,019 to 1,020
     - set
   * - 3.072 Gbps, lag-free
     - 7,721, 7,729
     - 1,011 to 1,012
     - clear, whole messages
   * - 6.144 Gbps into 3.072 Gbps, lagging downlink map
     - ``DL_DELAY`` 7,656 / 3,739 / 3,709
     - 2,007 to 2,048 / 979 to 1,019 / 971 to 1,012
     - set / set / clear
   * - 6.144 Gbps into 3.072 Gbps, lagging uplink map
     - ``UL_DELAY`` 7,664 / 3,747 / 3,717
     - 2,007 to 2,048 / 979 to 1,019 / 970 to 1,011
     - set / set / clear

No message left torn. On release 2.0's RTL the same run sends 1,165 torn messages (run 023). Software must keep ``DL_DELAY``, the map offsets and the uplink's ``frm_sync`` timing within the
bound of the read lateness that ``FEATURES`` gives.

Spare cells and changes in metal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

rp3mux_deep carries the same 577 spare cells as rp3mux, of the same kinds and counts and with the same names, spread
in 8 by 4 bins over its larger core. The procedure of Changes in metal applies to it as written. The round of
``eco/metal_1_5`` on release 2.0's routed database (``signoff/rp3mux_deep_metal15.toml``, at commit e6f550d) moved
bit 0 to ``spare_revision_0``, changed Metal1 to Metal4 and Via1 to Via3 and moved no cell, and sign-off gave SIGNOFF
PASS with ``[frozen]`` 7 of 7 (run 022). It was not released.

Hand-off views
~~~~~~~~~~~~~~

The hand-off views are ``rp3mux_deep.gds``, ``.lef``, ``.v``, and ``.lib``, ``.spef`` and ``.sdc`` for each corner and
mode (``make BLOCK=rp3mux_deep handoff``), each timing view written in a session with its corner alone. All 14
read-backs pass. The other figures of these notes are rp3mux's.
