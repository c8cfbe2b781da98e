Interface specification
=======================

rp3mux forwards OBSAI RP3-01 messages between the upstream link (west), the downstream link (east) and the digital
front end (north). This document states what is seen at its ports and at its programmer-visible registers, fully
enough to verify the block from. Sizes, floorplan and clocking are in the plan (``plan.rst``).

The same text specifies rp3mux_deep, a derivative with forwarding buffers of 1,024 messages per direction. Everything
here applies to both blocks, except the items listed under rp3mux_deep at the end, whose values there replace those
given for rp3mux.

Conventions
-----------

All ports except ``dn_rx_*`` are synchronous to the rising edge of ``clk``. ``dn_rx_data``, ``dn_rx_k`` and
``dn_rx_valid`` are synchronous to ``dn_rx_clk``. A cycle is one period of the clock named for the port. A pulse is
high for exactly one cycle. Multi-byte fields in messages are big-endian.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 122.88 MHz, recovered from the upstream link.
   * - ``rst_n``
     - in
     - async
     - Core reset, active low. Asserted asynchronously, released through a synchronizer.
   * - ``up_rx_data[63:0]``, ``up_rx_k[7:0]``, ``up_rx_valid``
     - in
     - ``clk``
     - Decoded words from the upstream link PCS.
   * - ``up_tx_data[63:0]``, ``up_tx_k[7:0]``, ``up_tx_valid``
     - out
     - ``clk``
     - Words to the upstream link PCS.
   * - ``dn_rx_clk``
     - in
     -
     - Downstream receive clock, 122.88 MHz, asynchronous to ``clk``.
   * - ``dn_rx_rst_n``
     - in
     - async
     - Downstream receive reset, active low.
   * - ``dn_rx_data[63:0]``, ``dn_rx_k[7:0]``, ``dn_rx_valid``
     - in
     - ``dn_rx_clk``
     - Decoded words from the downstream link PCS.
   * - ``dn_tx_data[63:0]``, ``dn_tx_k[7:0]``, ``dn_tx_valid``
     - out
     - ``clk``
     - Words to the downstream link PCS.
   * - ``loc_out_data[151:0]``, ``loc_out_valid``
     - out
     - ``clk``
     - Downlink messages whose address hits the address table, to the front end.
   * - ``loc_out_ready``
     - in
     - ``clk``
     - Front end accepts ``loc_out_data``.
   * - ``loc_in_data[151:0]``, ``loc_in_valid``
     - in
     - ``clk``
     - Messages from the front end, for either link.
   * - ``loc_in_ready``
     - out
     - ``clk``
     - rp3mux accepts ``loc_in_data``.
   * - ``frm_sync``
     - in
     - ``clk``
     - Node frame strobe, one pulse per frame. Times the uplink transmit frame.
   * - ``frm_rx``
     - out
     - ``clk``
     - Pulse at each upstream receive frame boundary, two cycles after the boundary word was at ``up_rx_*``.
   * - ``cfg_node_addr[12:0]``
     - in
     - ``clk``
     - Node address (static strap). Control messages are addressed to it.
   * - ``bist_start``
     - in
     - ``clk``
     - A rising edge starts the memory self-test.
   * - ``bist_done``, ``bist_fail[7:0]``
     - out
     - ``clk``
     - Self-test finished, and one fail bit per memory.
   * - ``dft_scan_en``, ``dft_test_mode``
     - in
     - ``clk``
     - Scan shift enable and test mode. Both are 0 in functional operation.
   * - ``dft_scan_in[7:0]``, ``dft_scan_out[7:0]``
     - in, out
     - ``clk``
     - Scan chains. Chain 7 is clocked by ``dn_rx_clk``.

Every data port is registered next to its pin. The only combinational path from a port is ``loc_out_ready``, which
enables the load of the ``loc_out_*`` output register in the same cycle.

Message and link format
-----------------------

A message is 19 bytes, 152 bits. Byte 0 is ``msg[151:144]`` and byte 18 is ``msg[7:0]``, and the same layout is
used on ``loc_out_data`` and ``loc_in_data``.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Bytes
   * - Address
     - ``msg[151:139]``
     - 0 and 1
   * - Type
     - ``msg[138:134]``
     - 1
   * - Timestamp
     - ``msg[133:128]``
     - 2
   * - Payload
     - ``msg[127:0]``
     - 3 to 18 (payload byte ``i`` is message byte ``3 + i``)

The **empty message** has type ``5'h1F`` and every other bit zero. rp3mux sends it in every outgoing slot that has
no message to carry.

On the link, a word carries eight bytes. Lane ``j`` is ``data[8j+7:8j]`` with its K flag ``k[j]``, and lane 0 is the
earliest byte in time. Words with ``valid`` low carry nothing and are ignored on receive. Only valid words count in
what follows.

A **message group** is 400 bytes: one K character followed by 21 messages (byte 1 + 19m is byte 0 of message m).
The K character is K28.5 (``8'hBC``) in every group except the last group of a frame, which starts with K28.7
(``8'hFC``). A group takes exactly 50 valid words. The lane that holds the K character is the **comma lane**; it is
the same for every group on a link, so the group's bytes run from the comma lane of its first word to the lane before
the comma lane of the word after its fiftieth. No other byte of the stream has its K flag set.

.. list-table:: Link rates
   :header-rows: 1

   * - Rate register value
     - Line rate
     - Valid words
     - Cycles per group
     - Groups per 10 ms frame
   * - 0
     - 6.144 Gbps
     - 5 in every 8 cycles
     - 80
     - 15,360
   * - 1
     - 3.072 Gbps
     - 5 in every 16 cycles
     - 160
     - 7,680

A **slot** is the place of one message in the stream. Slots of a frame are numbered from 0 at message 0 of the first
group of the frame.

Receive
-------

Both receivers (upstream link at ``up_rx_*``, downstream link at ``dn_rx_*``) work alike.

Group alignment
  The receiver hunts for a byte with its K flag set and value K28.5 or K28.7. The first one found sets the comma
  lane and starts a group. From then on the receiver expects a K character in the comma lane every 50 valid words.
  When three expected K characters in a row are missing (a byte without K flag or of another value), the receiver
  returns to the hunt, which starts in the lanes after the comma lane of the word with the third missing one.
  Messages are assembled from the first group onwards; a group cut short by the hunt is discarded from its first
  incomplete message on.

Frame alignment (flywheel)
  The flywheel counts groups, ``FRAME_GROUPS`` per frame (a register per link), and decides at the start of each
  group. Out of frame, a group that starts with K28.7 is taken as the last group of a frame. If the group
  ``FRAME_GROUPS`` later also starts with K28.7, the receiver is **in frame** from the next group on, which is a
  frame boundary; if it does not, the hunt starts again, and a K28.7 in between restarts the count from its own
  group. In frame, the frame boundary is the start of the group after each expected last group, whether or not that
  group's K character was K28.7, and a K28.7 in an unexpected group is ignored. When the third expected K28.7 in a
  row is missing, the receiver is out of frame from that group on, and no boundary follows it. A loss of group
  alignment also takes the receiver out of frame. So a single bit error that turns one K character into the other
  moves no slot and no frame boundary.

Incoming slot sequence
  Every received message gets a 39-bit incoming slot sequence number, which counts every message received since
  reset. It is not reset at frame boundaries and not changed by a loss of alignment. A message is **in frame** if
  the receiver was in frame when its group started. At each frame boundary the receiver records the sequence number
  of message 0 of the frame (the frame's **base**).

Address extraction (downlink only)
  One cycle after the three header bytes of a message from the upstream link are assembled, the decision is
  registered:

  * **control** if the address equals ``cfg_node_addr``;
  * otherwise **hit** if any enabled table entry matches: ``((address ^ entry.address) & entry.mask) == 0``;
  * otherwise **forward**.

  A hit message is delivered at ``loc_out_*``. A control message is executed (see Control messages). Neither is
  forwarded: its slot leaves the downlink as forwarded-empty (see Transmit). Messages from the downstream link are
  all forwarded.

Forwarding buffers
  Each direction stores every received message at entry (sequence number mod 512). The entry's tag holds the
  sequence number and a valid bit, which is set only for messages that are forwarded and in frame, and is clear
  while BIST runs. A message cut short by ``dn_rx_rst_n`` or a loss of group alignment after its
  header was stored has its valid bit cleared again, so its slot leaves as the empty message. So has a message whose
  last slice does not reach the buffer within 16 cycles after its header (its last word at ``up_rx_*`` 18 or more
  cycles after its word with byte 2, at ``dn_rx_*`` 17 or more ``clk`` cycles, give or take one for the crossing), as
  when its link stalls or stops; a read at a lateness of 0 already under way then leaves as Read lateness says. An
  entry stays readable until the message 512 slots later overwrites it.

Transmit
--------

Each transmitter sends message groups on its own cadence, from its own frame start, with the frame length of its
link (``FRAME_GROUPS`` of the upstream link for ``up_tx``, of the downstream link for ``dn_tx``). The last group of
each transmit frame starts with K28.7, the others with K28.5. Cycles without a valid word have ``valid``, ``data``
and ``k`` all zero.

Cadence and comma lane
  ``up_tx`` sends in the comma lane ``UP_TX_LANE``. ``dn_tx`` sends in the comma lane found by the upstream receiver
  (lane 0 until one is found), and takes up a new lane at its next frame start event. When both links run at the
  same rate, ``dn_tx`` repeats the valid pattern that the upstream receiver saw in the first 16 cycles of its latest
  frame, from its own frame start onward, and so reproduces the received byte positions exactly. Otherwise a
  transmitter sends valid words in the cycles ``{0, 2, 3, 5, 6}`` of every 8 (6.144 Gbps) or ``{0, 3, 6, 9, 12}`` of
  every 16 (3.072 Gbps), counted from its frame start.

  ``dn_tx`` repeats all 16 recorded cycles. A changed upstream pattern is taken up cycle by cycle as it is recorded,
  so the ``dn_tx`` frame that runs meanwhile can follow neither pattern until its next frame start. Until the
  upstream receiver has had a frame boundary since ``rst_n``, ``dn_tx`` sends the fixed pattern. ``up_tx`` always
  sends the fixed pattern.

  A new comma lane is taken up only with the first word of a frame. When the frame before ended at a group boundary
  (on time, or by an event between two of its groups), the lanes below the new comma lane in that word carry the end
  of its last group, laid out in its own lane. With the same or a higher lane that group is whole, and the lanes
  between its last byte and the new K character carry idle bytes (``8'h00`` with the K flag clear). With a lower lane
  the last message of the group loses as many of its last bytes as the lane moved, and its slot is cut (Slot
  contents).

Frame start
  ``dn_tx`` starts a frame ``DL_DELAY`` cycles after the cycle in which the upstream receiver's frame boundary word
  (the word with the first byte of the frame's first group) was at ``up_rx_*``; the K character of that group is at
  ``dn_tx_*`` in that cycle. ``up_tx`` starts a frame ``UL_DELAY`` cycles after the cycle in which the
  ``frm_sync`` pulse of a flywheel boundary was (or, in frame, was expected) at its pin. ``UL_DELAY`` must be at least
  16. Between such events a transmitter runs on, starting a new frame every ``FRAME_GROUPS`` groups, and from
  reset it starts its first frame at once. An event in the middle of a transmit frame starts a new frame, and one in
  the middle of a group cuts that group short.

``frm_sync`` flywheel
  ``frm_sync`` is checked like the K28.7 of a receiver. Its frame is ``FRAME_GROUPS`` x 80 cycles (6.144 Gbps) or x
  160 cycles (3.072 Gbps) of the upstream link. Two pulses one frame apart bring it in frame; in frame, a boundary is
  made every frame whether or not the pulse came, pulses at other times are ignored, and three missing pulses in a
  row take it out of frame. Boundaries are made only in frame. The second of the two pulses that bring it in frame is
  its first boundary.

Slot map
  Outgoing slot ``j`` of a transmit frame uses map entry ``j mod MAP_LEN``.

  .. list-table::
     :header-rows: 1

     * - Bits
       - Field
     * - ``[31:30]``
       - Source: ``2'b01`` forwarded, ``2'b10`` local, ``2'b00`` and ``2'b11`` empty
     * - ``[29:16]``
       - Reserved, stored and read back
     * - ``[15:0]``
       - Offset from the incoming base

Incoming base
  At each transmit frame start, the scheduler takes as its incoming base the base of the latest receive frame
  boundary of its source link (upstream receiver for ``dn_tx``, downstream receiver for ``up_tx``), if no earlier
  transmit frame has taken that boundary. Otherwise the base is void for the whole transmit frame. After each map
  period (``MAP_LEN`` outgoing slots) the base advances by ``MAP_LEN`` when both links run at the same rate, by
  ``2 x MAP_LEN`` when the incoming link is the faster, and by ``MAP_LEN / 2`` when the outgoing link is the faster.
  In that last case ``MAP_LEN`` must be even: bit 0 of the written length is ignored, and a length of 1 acts as 512.

Slot contents
  For outgoing slot ``j`` with map entry ``e``:

  * forwarded: the buffer entry ``(base + e.offset) mod 512`` is sent if the base is valid, the map is valid
    (``MAP_VALID``), BIST is not running, the entry's tag is valid and equal to ``base + e.offset``, and the guard
    does not drop the read (Late-read guard below). Otherwise the empty message is sent.
  * local: the head of the direction's local queue is sent and removed, or the empty message if the queue is empty.
    A local slot is cut when some of its bytes do not leave in their place: by a frame start event in the middle of
    its group, or by a lower comma lane (Cadence and comma lane). Its message then stays at the head of the queue,
    and a later local slot sends it whole. A local slot that is not cut sends its message once.
  * empty, and every slot while ``MAP_VALID`` is clear: the empty message.

  The local queue of the downlink holds front-end messages steered to it. The local queue of the uplink holds
  configuration read responses and front-end messages steered to it.

Latency
  When both links run at 6.144 Gbps or both at 3.072 Gbps, the downlink transmitter reproduces the received byte
  positions, so every forwarded message leaves ``dn_tx`` exactly ``DL_DELAY`` cycles after it arrived at ``up_rx``
  (first word in to first word out). ``DL_DELAY`` must be at least ``DL_DELAY_MIN``, which is 14 cycles at 6.144 Gbps
  and 16 cycles at 3.072 Gbps (the plan derives it). With a ``DL_DELAY`` longer than a frame, each ``dn_tx`` frame
  start takes the base of the latest upstream boundary, so the latency is ``DL_DELAY`` less the whole frames it spans,
  and that remainder must be at least ``DL_DELAY_MIN``. Across rates the latency of each map entry is the same in every
  frame. The uplink has no latency bound. On both links the delay, the map offsets and, on the uplink, the
  ``frm_sync`` timing must keep every read within the bound of its lateness (Read lateness below).

Read lateness
  The lateness of a forwarded read is counted in incoming slots in the cycle in which slice 0 of its entry is read.
  It is the sequence number of the newest header that the buffer has staged (in the stage of slice 0, or in its
  pre-stage while that holds a write), less the expected ``base + e.offset``, taken modulo 2^39. It adds up the
  delay, the receive and read pipelines, on the uplink the time from the downstream receive frame boundary to the
  ``frm_sync`` boundary that starts the transmit frame, and the lag of the map entry across rates (Map offsets across
  rates below). Every read must come at a lateness of at most ``LATE_MAX``, which is 503 slots, the depth less 9.
  Within it no message is read in part: between the read of slice 0 and the read of slice 2 (at most 8 cycles) at
  most three more headers reach the staging, and the message one depth later can write no payload before it. From a
  lateness of 1 on, a message is read whole.

  With equal rates and each map offset equal to its entry, the lateness is (``DL_DELAY`` - 10) / c on the downlink
  and (``UL_DELAY`` + F - 18) / c on the uplink, to within one slot, where c is the cycles per slot of the incoming
  link (80 / 21 at 6.144 Gbps, 160 / 21 at 3.072 Gbps) and F the cycles from the downstream receive frame boundary to
  the ``frm_sync`` boundary (negative when ``frm_sync`` comes first). ``LATE_MAX`` then gives these largest delays,
  which hold the released limits of 1,900 and 3,800 cycles:

  .. list-table:: Largest delays with lag-free maps
     :header-rows: 1

     * - Incoming link
       - ``DL_DELAY``
       - ``UL_DELAY`` + F
     * - 6.144 Gbps
       - 1,920 cycles
       - 1,928 cycles
     * - 3.072 Gbps
       - 3,840 cycles
       - 3,848 cycles

  At a lateness of 0 the payload of the message can still be on its way to the buffer. Such a read leaves as the
  empty message while the last slice of its message has not reached the buffer, unless slice 1 has, byte 11 of the
  slot leaves 5 or more cycles after its byte 0, and one cycle after the read the last slice has reached the buffer
  or its word is in the receiver. On the downlink that word may instead be at ``up_rx_*`` in that cycle if byte 11
  leaves 6 or more cycles after byte 0. The last slice is then written before slice 2 is read, whatever the link
  does next. A slice is written in the first cycle after it reaches the buffer in which that slice is not read, and
  a read that takes slices 0 and 1 in one cycle while its slice 1 still waits to be written leaves as the empty
  message. A read whose header is not yet written leaves empty by the tag check. At the ports, with t the cycle in
  which the first word of the slot leaves, a downlink read at equal rates leaves:

  * whole if the last word of its message was at ``up_rx_*`` in cycle t - 8 or earlier, or if its word with byte 10
    was there by t - 9, its header by t - 10, its last word by t - 5, and byte 11 of the slot leaves in cycle t + 5
    or later, or the same with the last word in t - 4 and byte 11 in t + 6 or later; in slot 0 of a frame whose
    frame start event cut the slot before it short, the last word by t - 9 and the word with byte 10 by t - 10;
  * empty if its header was at ``up_rx_*`` in cycle t - 9 or later, or its last word was not there by t - 4;
  * whole or empty otherwise.

  With equal rates and lag-free maps every downlink read at ``DL_DELAY_MIN`` or above is read whole. Across rates a
  downlink message is read whole when its first word was at ``up_rx_*`` 40 or more cycles before t, and empty when it
  came fewer than 4 cycles before t. On the uplink the clock crossing varies the receive delay, and a message is read
  whole when its last word was at ``dn_rx_*`` 40 or more cycles of ``clk`` before t, and empty when its first word
  came fewer than 6 cycles before t. Between these bounds it leaves whole or empty.

Map offsets across rates
  Outgoing slot ``j`` uses entry ``e = j mod MAP_LEN``, and the base advances by the incoming slots of one map
  period. An entry therefore adds ``lag_e = e x r - e.offset`` incoming slots to the lateness above, where r is the
  cycles per outgoing slot over the cycles per incoming slot: 1 at equal rates, 2 with 6.144 Gbps in and 3.072 Gbps
  out, and 1/2 with 3.072 Gbps in and 6.144 Gbps out. A map whose offsets are ``2e`` (and ``2e + 1`` for the second
  slot of each pair) or ``floor(e / 2)`` has no lag. The bound applies to the entry with the largest lag, so the
  largest delay above is reduced by that lag times c. A map with offset ``e`` at 6.144 Gbps in and 3.072 Gbps out
  lags by ``e`` slots, 511 at entry 511 (1,947 cycles), and exceeds the bound at any ``DL_DELAY``. An entry with a
  negative lag reads ahead of its message: the slot leaves as the empty message and nothing is flagged.

Late-read guard
  A forwarded read whose lateness is at least ``GUARD_SLOTS`` (504, one more than ``LATE_MAX``) and below 2^38
  leaves as the empty message, whatever its tag, and sets the late bit of its direction: ``STATUS`` bit 17 for
  ``dn_tx``, bit 18 for ``up_tx``. The decision is made when slice 0 is read, so no message can leave with the header
  of one message and the payload of another at any delay. The dropped band therefore starts at the first lateness
  past the bound and reaches every lateness that a 21-bit delay, a ``frm_sync`` offset of up to a frame and any map
  can give. A read whose message has not yet been received (a lateness of 2^38 or more, which is below zero modulo
  2^39), as after the downstream link stopped or ``dn_rx_rst_n`` reset its receiver, or with an entry ahead of its
  base, sets nothing, and its slot leaves as the empty message whatever its tag. So does every read before the first
  header that the buffer receives after ``rst_n``, because ``rst_n`` restarts the sequence numbers and leaves the tags
  in the buffers. Release 1.4 of rp3mux and release 2.0 of rp3mux_deep have no guard and no late bits: there a read
  from about one slot below the depth to a few slots beyond it can leave with the header of its message and part of
  the payload of the message one depth later, and later reads leave empty.

The PCS must deliver valid words in a pattern that repeats every 8 cycles (6.144 Gbps) or 16 cycles (3.072 Gbps),
with at most 2 (or 4) cycles between valid words. The latency is constant only under that condition.

Local ports
-----------

``loc_out_*``
  Hit messages enter an 8-message queue in arrival order. ``loc_out_valid`` is high while the output register holds a
  message, and a message is taken in every cycle in which ``loc_out_valid`` and ``loc_out_ready`` are both high.
  ``loc_out_ready`` may change in any cycle. A hit that finds the queue full is dropped and counted in
  ``LOC_OUT_DROPS``. The queue drains at one message per cycle, so a front end that is ready at least one cycle in
  three loses nothing at full link rate.
  The queue holds 8 messages besides the output register, so 9 hits are held before one is dropped.

``loc_in_*``
  A message is accepted in every cycle in which ``loc_in_valid`` and ``loc_in_ready`` are both high.
  ``loc_in_ready`` is registered. The skid register holds two messages. Each message is steered by its address: to
  the downlink local queue if ``((address ^ STEER_ADDR) & STEER_MASK) == 0``, else to the uplink local queue. Each
  queue holds four messages. Messages leave the skid register in arrival order, so a message for a full queue holds
  back the ones behind it. A configuration read response takes precedence over the skid register for the uplink
  queue in the same cycle. A message leaves its local queue 3 cycles before the word with byte 11 of its slot is at
  ``dn_tx_*`` or ``up_tx_*``, or, when the next valid word leaves 8 or more cycles after that word, 10 cycles before
  the next valid word. Its place can be filled in the next cycle. It stays at the head of the queue if its slot is
  cut (Slot contents).

Control messages
----------------

A control message is a message from the upstream link addressed to ``cfg_node_addr``. Control messages are executed
in arrival order, every one at the full link rate. Its payload:

.. list-table::
   :header-rows: 1

   * - Payload bytes
     - Field
   * - 0
     - Opcode: ``8'h01`` write, ``8'h02`` read. Any other value is ignored and counted in ``CTRL_ERRORS``.
   * - 1
     - Space: ``8'h00`` registers, ``8'h01`` address table, ``8'h02`` downlink map, ``8'h03`` uplink map. Any other
       value is ignored and counted in ``CTRL_ERRORS``.
   * - 2 and 3
     - Index
   * - 4 to 7
     - Write data
   * - 8 and 9
     - Response address (bits 12 to 0)
   * - 10
     - Transaction tag
   * - 11 to 15
     - Ignored

A write always executes. A write to an index that does not exist, or to a read-only register, is ignored.

A read produces one response message, which joins the uplink local queue: address = the response address, type =
the request's type, timestamp = the request's timestamp, payload byte 0 = ``8'h82``, bytes 1 to 3 = the request's
space and index, bytes 4 to 7 = the data read, bytes 8 and 9 = ``cfg_node_addr``, byte 10 = the tag, bytes 11 to 15
zero. A read of an index that does not exist returns zero. Responses wait in a two-message queue for the uplink
local queue. A read that finds that queue full is discarded, counted in ``READ_DISCARDS`` and never delays the
control messages behind it.

Registers (space 0)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 20 10 12 50

   * - Index
     - Name
     - Access
     - Reset
     - Function
   * - 0
     - ``DL_DELAY[20:0]``
     - RW
     - 16
     - Cycles from the upstream receive frame boundary to the downlink transmit frame start.
   * - 1
     - ``UL_DELAY[20:0]``
     - RW
     - 16
     - Cycles from the ``frm_sync`` boundary to the uplink transmit frame start.
   * - 2
     - ``UP_RATE[0]``
     - RW
     - 0
     - Upstream link rate, both directions (0: 6.144 Gbps, 1: 3.072 Gbps).
   * - 3
     - ``DN_RATE[0]``
     - RW
     - 0
     - Downstream link rate, both directions.
   * - 4
     - ``UP_FRAME_GROUPS[13:0]``
     - RW
     - 15,360
     - Groups per frame on the upstream link and for ``frm_sync``, 1 to 16,383 (0 is not allowed).
   * - 5
     - ``DN_FRAME_GROUPS[13:0]``
     - RW
     - 15,360
     - Groups per frame on the downstream link, 1 to 16,383 (0 is not allowed).
   * - 6
     - ``DL_MAP_LEN[9:0]``
     - RW
     - 0
     - Downlink map length, 1 to 511, and 0 for 512. A length of 512 to 1,023 acts as 512.
   * - 7
     - ``UL_MAP_LEN[9:0]``
     - RW
     - 0
     - Uplink map length.
   * - 8
     - ``MAP_VALID[1:0]``
     - RW
     - 0
     - Bit 0 downlink map, bit 1 uplink map. Cleared when BIST ends.
   * - 9
     - ``STEER[28:0]``
     - RW
     - ``{13'h1FFF, 3'b0, 13'h0}``
     - ``STEER_MASK`` in bits 28 to 16, ``STEER_ADDR`` in bits 12 to 0. Bits 31 to 29 and 15 to 13 read as zero.
   * - 10
     - ``UP_TX_LANE[2:0]``
     - RW
     - 0
     - Comma lane of ``up_tx``.
   * - 11
     - ``STATUS``
     - RO
     -
     - Bit 0 upstream group aligned, bit 1 upstream in frame, bits 4 to 2 upstream comma lane, bit 8 downstream
       group aligned, bit 9 downstream in frame, bits 12 to 10 downstream comma lane, bit 16 ``frm_sync`` in frame,
       bit 17 downlink read late, bit 18 uplink read late, bit 24 BIST running. Bits 17 and 18 are cleared by a
       write of one (see below); the other bits ignore writes. A read returns the state of the cycle in which it
       executes (3 cycles after it arrived). A word at ``up_rx_*`` shows in bits 0 to 4 from 2 cycles after it was at
       the pins, a word at ``dn_rx_*`` in bits 8 to 12 from 7 to 9 cycles after (through the receive FIFO), and a
       ``frm_sync`` pulse, or the cycle of a missing one, in bit 16 from 2 cycles after. Bits 1 and 9 rise with the
       second K28.7 that brings the receiver in frame, one group before its first boundary.
   * - 12
     - ``LOC_OUT_DROPS[15:0]``
     - RW
     - 0
     - Hits dropped at a full ``loc_out`` queue. Saturates; any write clears it.
   * - 13
     - ``READ_DISCARDS[15:0]``
     - RW
     - 0
     - Reads discarded for lack of response space. Saturates; any write clears it.
   * - 14
     - ``CTRL_ERRORS[15:0]``
     - RW
     - 0
     - Control messages with an unknown opcode or space. Saturates; any write clears it.
   * - 15
     - ``REVISION[15:0]``
     - RO
     - ``16'h0106``
     - Release number, major in bits 15 to 8 and minor in bits 7 to 0, ``16'h0106`` for release 1.6. Present from
       release 1.2. Releases 1.2 to 1.5 read ``16'h0102`` to ``16'h0105``.
   * - 16
     - ``FEATURES[15:0]``
     - RO
     - ``16'h0000``, rp3mux_deep ``16'h0001``
     - Options of the block. Bit 0 is set for forwarding buffers of 1,024 entries. Bits 15 to 1 are zero. Every
       release of rp3mux reads zero here.

Release 1.1 has no register at index 15 and reads zero there, so software tells release 1.1 from later releases by
a read of ``REVISION``.

``REVISION`` is the revision of the RTL source and reads the same in rp3mux_deep: ``16'h0104`` in its release 2.0,
``16'h0105`` in 2.1, ``16'h0106`` in 2.2, ``16'h0107`` in 2.3 and ``16'h0108`` in 2.4. Software tells the two blocks apart by ``FEATURES`` bit 0, and with it
the bound of the read lateness. A ``REVISION`` of ``16'h0105`` or later tells that the late-read guard and ``STATUS``
bits 17 and 18 are present.

``STATUS`` bits 17 and 18 are set by a late read (Late-read guard) and stay set until a write of ``STATUS`` with a
one in the bit, or a reset by ``rst_n``. A late read in the cycle of the write keeps its bit set. A corrected
``DL_DELAY`` or ``UL_DELAY`` applies only from the next frame start event of its transmitter, and the frame that runs
until then keeps the old delay and can set the bit again. Software therefore clears the bit after that frame start:
it writes the corrected delay, waits for the transmitter's next frame start event (at most one transmit frame,
``FRAME_GROUPS`` groups), and then writes ``STATUS`` with the bit set. From then on the bit stays clear as long as
the new delay keeps every read within its bound.

Address table (space 1)
  Index 0 to ``TABLE_ENTRIES - 1``. Bit 31 enable, bits 28 to 16 mask, bits 12 to 0 address; other bits read as
  zero. After ``rst_n`` every entry reads zero.

Maps (space 2 and 3)
  Index 0 to 511, 32 bits, format as in Slot map. The maps are not reset; ``MAP_VALID`` must be set after they are
  written.

Requests that meet on one resource
----------------------------------

Where two requests can reach one register, table entry, map entry, queue or memory in the same cycle, or close
enough that their order matters, the table below gives the outcome, or the window in which either outcome may be seen.
Times are counted in cycles of ``clk`` at the ports: a control message "arrives" in the cycle in which its last byte
(byte 18) is at ``up_rx_*``, a header ends in the cycle in which byte 2 of its message is at ``up_rx_*``, and a slot
"leaves" in the cycle in which its byte 0 is at ``dn_tx_*`` or ``up_tx_*``. The last column names the bench run or
assertion that checks each rule.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Requests
     - Outcome
     - Checked by
   * - Address match and a control write to the address table
     - A message is matched against the table as changed by every write that arrived at least two cycles before its
       header ended. A write that arrives in the cycle in which the header ends, or one cycle before, applies from the
       next header on.
     - Run ``config``: 32 writes, each followed at once by messages to the address it enables or disables.
   * - Control write and control read of one register, table entry or map entry
     - Control messages execute one at a time in arrival order. A read returns what every earlier write left, also
       when it directly follows the write.
     - Run ``config``: reads behind writes, directly and later.
   * - Slot map read and a control write to the entry in use
     - The scheduler reads the entry of a slot 9 cycles before the slot leaves. A write applies to every slot that
       leaves 18 or more cycles after the write arrived and to no slot that leaves 13 or fewer cycles after it. A slot
       that leaves 14 to 17 cycles after it may use either entry, because the write waits while the scheduler reads
       the map (at most two cycles, at a frame start event) and while the map access of the control message before it
       waits. An entry is written as one 32-bit word, so no slot sees part of a write.
     - Run ``config``: 14 rounds of writes in front of the slots that use the entry, 10 to 21 cycles before they
       leave, on both maps.
   * - Slot map read and a control read or write of the same map in one cycle
     - The scheduler read goes first. The control access takes the next cycle without a scheduler read.
     - Run ``config``: maps read back while traffic flows.
   * - ``MAP_VALID`` written while traffic flows
     - A slot that leaves 10 or more cycles after the write arrived uses the new value, and one that leaves 9 or fewer
       cycles after it the old value.
     - Run ``config``: 24 writes that clear and set bit 0, met by slots 6 to 13 cycles later; every run sets the
       bits with traffic running.
   * - ``DL_MAP_LEN`` or ``UL_MAP_LEN`` written while the map is valid
     - The new length applies from the slot that leaves 14 or more cycles after the write arrived. The map index
       runs on from where it stands, the first slot whose index is at least the new length minus one ends the map
       period, and the incoming base advances at that point by the amount for the new length. From the next transmit
       frame start on, slot ``j`` uses entry ``j mod MAP_LEN`` again. The base advances by the amount for the length
       in force when the last slot of a period is read, 6 cycles before it leaves, so a period whose last slot leaves
       11 to 13 cycles after the write arrived ends at the old length and advances by the amount for the new one.
       To avoid the transition, a length is written while its ``MAP_VALID`` bit is clear, and the bit is set again
       only after the next frame start of that transmitter, because the index and base run on while it is clear.
     - Run ``mixed_dn_fast`` writes a length while the map is valid, with entries that give the same slots for both
       lengths; the index and base at the change are not checked on their own.
   * - A rate or ``*_FRAME_GROUPS`` written while a link runs
     - A receiver takes a new ``*_FRAME_GROUPS``, and the ``frm_sync`` flywheel a new ``UP_FRAME_GROUPS`` or
       ``UP_RATE``, when a frame count starts: at a K28.7 (a pulse) out of frame, which starts, restarts or confirms
       the count, and at each expected last group (pulse) in frame. A count takes the new value if its word is at
       ``up_rx_*`` 3 or more cycles after the write arrived (a word at ``dn_rx_*`` counts as at ``up_rx_*`` 5 to 7
       cycles later) or its pulse is at ``frm_sync`` 4 or more cycles after it. A transmitter uses a new rate
       or ``*_FRAME_GROUPS`` for the words that leave 14 or more cycles after it, in the middle of a group if it comes
       there, and its groups are whole again from its next frame start event. Until then a slot carries a message
       that was received for forwarding, a local message or the empty message.
     - Every run writes them while the links run; the bench then checks only that each message sent was received
       or local, until the next frame start event.
   * - ``UP_TX_LANE`` written while ``up_tx`` runs
     - Taken for the first ``up_tx`` frame, run-on or started by an event, whose first word leaves 14 or more cycles
       after the write arrived. At a frame start on a group boundary, the same or a higher lane leaves the last group
       of the frame before whole, and a lower lane cuts its last slot (Cadence and comma lane).
     - Test ``lane_move`` (run ``kflip``): eight moves of ``up_tx`` and four of ``dn_tx`` to higher and lower lanes
       at on-time frame starts, with a local message in the last slot of every frame. Test ``group_start`` (run
       ``local``): ``up_tx`` events between groups 1 and 2 in the same, a higher and a lower lane, with a local
       message in slot 41. Every run writes it while ``up_tx`` runs, and the bench checks every frame from the write
       on.
   * - ``DL_DELAY`` or ``UL_DELAY`` written while frames run
     - The new delay applies to every upstream frame boundary (``frm_sync`` boundary) whose word (pulse) is at the
       pins 3 or more cycles after the write arrived, and not to one 2 or fewer cycles after it. A frame start already
       due keeps the delay it was set with.
     - Run ``downstream_stop`` (writes between boundaries), run ``config``: writes that arrive 0 and 3 cycles before
       an upstream boundary word, 2 and 6 cycles before a ``frm_sync`` pulse.
   * - A read past the bound of its lateness (from release 1.5 and 2.1)
     - The slot leaves as the empty message and sets ``STATUS`` bit 17 (``dn_tx``) or 18 (``up_tx``), from a lateness
       of ``GUARD_SLOTS`` to 2^38 - 1. A read ahead of its message sets nothing.
     - Run ``late_read``: both delays swept from the bound across the former torn window to several depths past it,
       at both rates and both mixed rate pairs, with lag-free and lagging maps; every message leaves whole or empty.
   * - A late read and a ``STATUS`` write that clears its bit, in one cycle
     - The bit stays set. A clear written before the frame start that takes up a corrected delay can be undone by
       the frame that runs until then.
     - Run ``late_read``: the bit cleared before and after the frame start that takes up the corrected delay.
   * - A frame boundary while the frame start of an earlier one is still due
     - A boundary whose word (pulse) is at the pins 12 or more cycles before the frame start of an earlier boundary
       leaves makes no frame start event, whatever the delay then. One 11 or fewer cycles before that frame start
       makes a frame start event of its own. With a steady delay longer than a frame, the transmitter's run-on frame
       start falls where that event would have been.
     - Run ``config``: ``UL_DELAY`` set longer than a frame and back.
   * - Read response and a full uplink local queue
     - The response waits in the two-message response queue, and responses leave in the order of their reads. A read
       that executes (3 cycles after it arrived) while two responses wait, or are still being read from a map, is
       discarded and counted in ``READ_DISCARDS``, also when one of the two enters the uplink queue in that cycle.
       A discarded read never delays the control messages behind it.
     - Run ``config``: two reads fill the response queue, the next two are discarded, and the writes behind them
       execute.
   * - Read response and a ``loc_in`` message for the uplink local queue
     - Each keeps its own order, and the order between the two streams is free. In one cycle the response goes
       first and the ``loc_in`` message stays in the skid register.
     - Runs ``config``, ``local`` and ``workload``.
   * - Local slot and the arrival of a local message
     - A local slot sends the head of its queue as it stands 3 cycles before the slot leaves, or the empty message if
       the queue is empty then. A ``loc_in`` message accepted in cycle ``a`` is in its queue from cycle ``a + 2``
       unless a message ahead of it in the skid register waits for a full queue or for read responses that enter
       the uplink queue first. A response to a register or table
       read is in the uplink queue from 5 cycles after the read arrived, and one to a map read from 9 cycles
       after it plus the map's waits, unless the queue is full.
     - Every run: a local slot that goes out empty while its queue held a ``loc_in`` message accepted 5 or more
       cycles before (9 with responses waiting) is an error, unless the other queue held five messages.
   * - Local message and a received message for the same outgoing slot
     - The map entry alone decides. A received message whose slot no forwarded entry names is not sent, and a local
       message never takes a forwarded slot, even one that goes out empty.
     - Runs ``workload``, ``latency``, ``mixed_*`` (local entries in maps that forward every other slot).
   * - Hit and a full ``loc_out`` queue
     - The hit is dropped and counted in ``LOC_OUT_DROPS``. Hits behind it are delivered in order.
     - Run ``local``.
   * - Counter event and a write to the counter
     - Every event comes from an upstream message, so events and writes take effect in arrival order. A write
       clears the counts of messages that arrived before it.
     - Runs ``local`` and ``config``.
   * - ``STEER`` written while ``loc_in`` messages wait
     - A message is steered when it leaves the skid register, by the value of that cycle. A message accepted 3 or
       more cycles after the write arrived is steered by the new value. One accepted earlier is steered by the old
       value if it leaves the skid register at once, and by the new one if it waits there.
     - Run ``config``: 24 writes, each met by one message accepted 0 to 5 cycles after it with both queues nearly
       empty. A message that waits in the skid register while the value changes is not exercised.
   * - Forwarding buffer write and read of one memory in one cycle
     - The read goes first. The write waits in a staging register and, where a frame start event makes two reads of
       one slice in consecutive cycles, in a pre-stage, and is written in the next cycle without a read. With lag-free
       maps a slot is never read before its message was written at ``DL_DELAY_MIN`` and above.
     - Assertions in the forwarding buffer (every write is taken, a read that meets its own header before it is
       written does not hit, and a read at a lateness of 0 that is not voided finds its payload written), every
       run. The bench checks at both transmit ports that words carrying byte 0, 3 or 11 of a slot come in
       consecutive cycles at most once in 16 cycles, so no write waits in the pre-stage a second time.
   * - BIST start and a running test, BIST and traffic
     - See Memory self-test.
     - Runs ``bist`` and ``config``.
   * - A memory that fails its self-test
     - ``bist_fail`` sets the bit of that memory alone, ``bist_done`` rises in its cycle, and the block returns to
       traffic once the maps are written again.
     - Run ``bist``: one bit that the bench makes fail in the macro models, in turn in a buffer word below 512, map
       words 511 and 0 (stuck at 0 or 1, and a bit that a write to the neighbouring word sets), and in rp3mux_deep
       buffer words 512 and 1,023. Each is on for one test only.
   * - A reset of one clock domain during a transfer
     - See Resets.
     - Runs ``core_reset``, ``downstream_reset`` and ``downstream_reset_write``. The last lowers ``dn_rx_rst_n``
       while ``dn_rx_clk`` is low and a receive FIFO write is due at its next rising edge. An assertion in the
       receive FIFO fails if a word's write enable changes while ``dn_rx_clk`` is low, in every run.

Resets
------

``rst_n`` resets the whole core and the downstream receive side. While it is low, ``loc_in_ready``,
``loc_out_valid``, ``up_tx_valid``, ``dn_tx_valid``, ``frm_rx`` and ``bist_done`` are low, and ``dn_rx_*`` is
ignored. After it rises, ``loc_in_ready`` rises at the third rising edge of ``clk``, ``up_rx_*`` is accepted from
the third rising edge of ``clk`` on, and ``dn_rx_*`` from the third rising edge of ``dn_rx_clk`` on.

``dn_rx_rst_n`` resets the downstream receive side alone. While it is low ``dn_rx_*`` is ignored. Within four
cycles of ``clk`` the core stops reading the receive FIFO, clears it and the downstream receiver, which drops its
partial message and returns to the comma hunt. The rest of the core keeps running: the downlink, the local ports,
control messages and the uplink transmitter are undisturbed, and uplink slots whose source has not arrived go out
empty. A downstream message whose last word was at ``dn_rx_*`` 24 or more cycles before ``dn_rx_rst_n`` fell is
forwarded as usual. One that ended later, or was cut short, leaves whole or its slot goes out empty, never in part.
The downstream sequence number is not restarted, and the latest downstream frame boundary and its base are kept.
The receive FIFO takes ``dn_rx_rst_n`` through a synchronizer in ``dn_rx_clk`` and clears its write side at a rising
edge, so the fall never rewrites a word that the core may still read. Words at ``dn_rx_*`` in up to three rising
edges after the fall may still enter the FIFO, but they are never read. After ``dn_rx_rst_n`` rises, ``dn_rx_*`` is
accepted from the third rising edge of ``dn_rx_clk`` on. Each reset must be held low for at least four cycles of both
clocks.

Memory self-test
----------------

A rising edge of ``bist_start`` starts March C- on all eight memories at once. With ``p`` the first cycle in which
``bist_start`` is high, ``bist_done`` is low from cycle ``p + 2`` and rises in cycle ``X = p + 5,135``, when the
test ends, with ``bist_fail`` valid: bits 0 to 2 ``dl_buf0`` to ``dl_buf2``, bits 3 to 5 ``ul_buf0`` to
``ul_buf2``, bit 6 ``dl_map``, bit 7 ``ul_map``. Edges from ``p + 1`` to ``X - 2`` are ignored. An edge in cycle
``X - 1`` starts the next test, so ``bist_done`` is then high in cycle ``X`` only.

While a test runs, traffic on the links is received and counted as usual, and:

* every slot that leaves from ``p + 5`` to ``X + 7`` carries the empty message, on both links, and the local queues
  are not read for these slots; slots that leave earlier or later are not affected, so a slot already under way
  when the test starts leaves whole;
* nothing is written to the forwarding buffers from ``p + 10`` to ``X - 2``;
* a control access to a map is ignored (a read returns zero) if its message arrives from ``p + 6`` to ``X - 10``,
  and executed if it arrives by ``p + 1`` or from ``X - 5`` on; in between it may go either way;
* ``STATUS`` bit 24 is set from ``p + 2`` to ``X - 2``.

When the test ends, the buffers hold no valid entry and ``MAP_VALID`` is cleared in cycle ``X - 2``, also when a
control message wrote it during the test (a write that arrives from ``X - 4`` on is kept). Both links then send empty
messages until control messages have rewritten the maps and set ``MAP_VALID`` again.

Throughput
----------

Each direction sustains 6.144 Gbps with every slot full: one message per 3.81 cycles (21 messages in 80 cycles), none
lost, with any ``TABLE_ENTRIES`` from 16 to 48.

rp3mux_deep
-----------

rp3mux_deep is rp3mux with forwarding buffers of 1,024 messages per direction. It has the ports, clocks, resets,
registers and message formats of rp3mux. Both blocks are built from one RTL source, in which the define
``RP3MUX_DEEP``, given without a value, selects rp3mux_deep. Without the define the source is rp3mux.

.. list-table:: Items in which rp3mux_deep differs
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - rp3mux
     - rp3mux_deep
   * - Top module
     - ``rp3mux``
     - ``rp3mux_deep``
   * - Forwarding buffer entry
     - incoming sequence number mod 512, overwritten by the message 512 slots later
     - incoming sequence number mod 1,024, overwritten by the message 1,024 slots later
   * - Forwarded slot
     - entry ``(base + e.offset) mod 512``, sent if its tag is valid and equal to ``base + e.offset``
     - entry ``(base + e.offset) mod 1024``, with the same tag check
   * - ``LATE_MAX`` and ``GUARD_SLOTS``
     - 503 and 504 slots
     - 1,015 and 1,016 slots
   * - Largest ``DL_DELAY`` with a lag-free map
     - 1,920 cycles at 6.144 Gbps, 3,840 at 3.072 Gbps (released limits 1,900 and 3,800)
     - 3,870 cycles at 6.144 Gbps, 7,730 at 3.072 Gbps (released limits 3,850 and 7,700)
   * - Largest ``UL_DELAY`` + F with a lag-free map
     - 1,928 cycles at 6.144 Gbps, 3,848 at 3.072 Gbps
     - 3,878 cycles at 6.144 Gbps, 7,738 at 3.072 Gbps
   * - ``FEATURES``
     - ``16'h0000``
     - ``16'h0001``
   * - Memory self-test
     - March C- over the 512 words of every memory, ``X = p + 5,135``
     - March C- over 1,024 words of the buffers and the 512 words of the maps, ``X = p + 10,255``

The rate in the delay rows is that of the incoming link. ``LATE_MAX`` is the depth less 9 slots in both blocks,
because the margin comes from the staging and the read order, which the depth does not change. The released limits
of 3,850 and 7,700 cycles were set as 1,024 slots (3,900.95 and 7,801.9 cycles) less the staging wait and a margin
of about 51 and 101 cycles, and lie within the bound. ``DL_DELAY`` keeps its 21 bits.
``DL_DELAY_MIN`` (14 and 16 cycles) and the latency bound of 16 cycles are those of rp3mux, because nothing is added
between the buffer read and the output register.

The tag keeps the whole 39-bit sequence number and the map entry keeps its 16-bit offset, so no register or map field
changes. Only the entry is taken mod 1,024.

One March C- sequencer drives all eight memories with one address, which runs from 0 to 1,023 in rp3mux_deep. A map
takes a self-test access, and the compare of its read, only while that address is below 512. Each map is therefore
tested over its 512 words in every element of the test, and the steps at addresses 512 to 1,023 leave it untouched.
The ``X`` of rp3mux_deep is ten operations on each of 1,024 addresses and the same 15 cycles as in rp3mux. Every rule
under Memory self-test holds with it, and ``bist_fail`` keeps its bits.
