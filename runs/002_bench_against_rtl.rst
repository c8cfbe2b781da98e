Run 002: the testbench against the first complete RTL
======================================================

The self-checking testbench and its reference model were written from the specification alone and first run
against the complete RTL at commit 704716e, in Verilator as ``signoff run --only design,bench`` builds it, with the
same failures in the simulator. Eight of twelve runs passed. Each failure was traced to a clause of the specification,
and every check that found one stays in the bench.

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - Id
     - Failing run and port
     - Cause
     - Fix (commit)
   * - F1
     - ``latency``, ``core_reset``: a ``dn_tx`` group with its K character in the new comma lane and its messages at
       the old offsets, after the upstream comma lane changed
     - ``link_tx`` took up a new lane in the middle of a frame
     - the lane is taken up only with the first word of a frame, at frame start events (ac48320); the specification
       now says so
   * - F3
     - ``bist``: a forwarded slot under way when BIST started left with 11 bytes of its message, then zeros
     - the memories were switched off in the first BIST cycle, before the slot's slice 1 and 2 reads
     - ``mbist`` holds the schedulers eight cycles before it takes the memories (d692928)
   * - F4
     - ``downstream_reset``: ``up_tx`` sent a header with a zero payload after ``dn_rx_rst_n``
     - the message's slice 0 was stored, its payload was still in the receive FIFO when the FIFO was cleared
     - ``fwd_buffer`` voids a message whose last slice does not follow its header within 16 cycles (d87aee5)
   * - F5
     - ``kflip``: an assertion in ``fwd_buffer`` stopped the run after a quick re-hunt of the upstream link
     - the read-after-write assertion also covered messages that are never forwarded
     - the assertion covers forwardable messages only (d87aee5)
   * - F6
     - ``downstream_stop``: the first slot of an ``up_tx`` frame started one cycle after a group start left empty
     - at a frame cut the cut slot and the new frame's first slot read one macro in consecutive cycles, and one
       read was dropped
     - both reads are issued, with a one-entry write pre-stage on slices 0 and 1 (d87aee5)

After these fixes all twelve runs pass (commit e762572 and later), with ``dl_cycles_per_msg`` and
``ul_cycles_per_msg`` 3.8095, no message lost, ``dl_latency_cycles`` 14 at 6.144 Gbps and 16 at 3.072 Gbps, and a
spread of 0.

Mutants (``signoff run --only coverage,mutants``, commit 50676f7): 28 of 30 caught over all modules and 19 of 20 in
control logic, line coverage 99.21% and branch coverage 99.11%. Three survivors remain, each with its reason:

* ``u_cfg.cmd_resp_addr`` without reset: the register is always loaded before it is read, so no input sequence can
  show the lost reset.
* ``u_dn_cdc.u_rd_ptr_sync.stage1`` without reset: the specification requires each reset to be held for at least
  four cycles of both clocks, and during that time the stage samples the cleared pointer, so the lost reset cannot
  show at the ports.
* ``u_ul_buf.pre_valid``, the hold term of the write pre-stage stuck at 0: the hold needs three reads of one slice
  in consecutive cycles, two read pairs two cycles apart, or writes of one slice in consecutive cycles. None can
  happen with legal stimulus (slices are written at most every second cycle, ``up_tx`` slots are at least three
  cycles apart except for the one pair at a frame cut, and two frame start events are at least four cycles apart).
  An exhaustive search of the slice's control logic under those spacing rules found the condition unreachable. The
  ``downstream_stop`` run places 16 frame cuts onto pending writes so that the pre-stage itself is exercised; a
  copy in which the pre-stage drops its write fails that run.
