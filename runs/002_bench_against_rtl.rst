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

Requests that meet, and the pre-stage survivor
----------------------------------------------

The specification now states, for every pair of requests that can meet on one register, table entry, map entry,
queue or memory, the outcome, or the window in which either outcome may be seen (its section on requests that meet,
with Memory self-test and Resets). The model follows each rule to the cycle, and the bench places requests on both
sides of each boundary (commits 65fc383, 33b4099 and 691b433). The runs print how close the requests came. From the
``config`` run (seed 6) and the ``bist`` run (seed 11):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Rule (boundary)
     - Old value expected
     - New value expected
   * - Table write before a header (2 cycles)
     - 39 headers 0 cycles after the write, 10 at 1
     - 15 headers at 2, 10 at 3
   * - Map entry write before a slot (13 and 18 cycles; 14 to 17 either)
     - dn_tx 9 slots at 10 to 13, up_tx 16 at 10 to 12
     - dn_tx 15 slots at 18 to 21, up_tx 2 at 19 and 20
   * - ``MAP_VALID`` write before a slot (10 cycles)
     - dn_tx 54 slots at 6 to 9
     - dn_tx 51 slots at 10 to 13
   * - Delay write before a boundary (3 cycles)
     - 4 upstream boundaries at 0, 3 ``frm_sync`` pulses at 2
     - 4 upstream boundaries at 3, 3 ``frm_sync`` pulses at 6
   * - ``STEER`` write before a ``loc_in`` message (3 cycles)
     - 4 messages each at 0, 1 and 2 cycles after the write
     - 4 messages each at 3, 4 and 5
   * - ``bist_start`` edge against a running test
     - edges mid-test and at ``X - 2`` ignored
     - edge at ``X - 1`` starts the next test; ``bist_done`` at 5,135 in all four tests

Each boundary was then moved by one cycle in a scratch copy of the model, outside the project, and the run fails:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Model changed to
     - ``config`` run
   * - a table write seen by a header 1 cycle behind it
     - 20 errors, at ``loc_out`` and ``dn_tx``
   * - a table write not seen by a header 2 cycles behind it
     - 30 errors
   * - a map write seen by a slot 13 cycles after it
     - 3 errors
   * - a map write not seen by a slot 18 cycles after it
     - 27 errors
   * - ``MAP_VALID`` seen by a slot 9 cycles after the write
     - 5 errors
   * - ``MAP_VALID`` not seen by a slot 10 cycles after the write
     - 646 errors
   * - a delay taken by a boundary 2 cycles after the write
     - 1,001 errors
   * - a delay not taken by a boundary 3 cycles after the write
     - 1,162 errors
   * - ``STEER`` seen by a message accepted 2 cycles after the write
     - 5,200 errors
   * - ``STEER`` not seen by a message accepted 3 cycles after the write
     - 5,031 errors

The window of empty slots around a self-test was not moved in this way.

A local slot that goes out empty while its queue held a message long enough is now an error in every run (73 and 389
such slots checked at dn_tx and up_tx in ``config``). Three checks were seen to fail on a bad design, each built
from a copy that a script in ``tests/cases`` writes: ``hidden_local_message.py`` (the downlink queue shows as empty
in the cycle of a push; ``config`` fails with 186 errors, and the 40 it shows are local slots gone out empty),
``short_bist_lead.py`` (a lead of seven cycles; ``bist`` reports ``bist_done`` 5,134 cycles after the edge) and
``repeated_frame_start.py`` (below). The way to repeat each, with ``DIR`` a scratch folder::

    python3 tests/cases/short_bist_lead.py rtl/mbist.sv DIR/mbist.sv
    # build the bench as the sign-off bench does, with DIR/mbist.sv in place of rtl/mbist.sv, then
    DIR/bench +test=bist +seed=11 +period_ns=8.138

Mutant 92, the hold term of the write pre-stage (``pre_valid[s] & ~stage_free`` stuck at 0), survives again. The
term decides only when a write held in the pre-stage meets another read of its slice, which needs three reads of one
slice in consecutive cycles, two pairs of such reads a few cycles apart, or writes of one slice in consecutive
cycles. An assertion on the buffer's own signals cannot go into the bench, which sign-off keeps at the ports and also
runs on the flat netlists. The bench therefore checks the read side at the ports: a slice is read a fixed number of
cycles before the word that carries its first byte (byte 0, 3 or 11 of the message) leaves, and every run checks at
``dn_tx`` and ``up_tx`` that such words come in consecutive cycles at most once in 16 cycles. On the RTL the check
never fails, and the pairs it counts are the frame cuts (46 at ``up_tx`` in ``downstream_stop``, 13 at ``dn_tx``
and 11 at ``up_tx`` in ``config``, 9 at ``dn_tx`` in ``latency``). The write side needs no check, because a message
is 19 bytes long, so the same slice of two messages is written at least two words apart. On a copy of the transmitter whose frame start
event is never cleared (``repeated_frame_start.py``), 24 and 23 of the 40 errors that ``workload`` and
``downstream_stop`` show are of this kind, before an assertion in the buffer stops the run.

In a scratch build, also outside the project, a monitor bound to both buffers watched the term itself through all
twelve runs: the pre-stage held a write in 16 cycles (the cuts that ``downstream_stop`` places on writes), and the
term decided the outcome in none of them.

Mutants, coverage and the gate-level check with this bench (``signoff run signoff/rp3mux.toml --only
lock,design,bench,coverage,mutants,gatesim``, commit 189262d, RTL of fc881ea):

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 50676f7
     - Commit 189262d
   * - Mutants over all modules
     - 28 of 30
     - 28 of 30
   * - Mutants in control logic
     - 19 of 20
     - 19 of 20
   * - Line coverage
     - 99.21%
     - 99.21%
   * - Branch coverage
     - 99.11%
     - 99.11%

The survivors are the same three, for the reasons given above. The twelve runs take 21.7 s together in the sign-off
bench, against 16 s with the bench of commit 7fe3368. Sign-off's gate-level check passes all twelve runs from three
random starts and from all ones, 24 of 24 items, on the synthesized netlist in ``build/flow`` at the time (RTL of
fc881ea) and on the final netlist of the routed layout (RTL of e762572).

Not checked by a run: a ``loc_in`` message that waits in the skid register while ``STEER`` changes, the same-cycle
case of a read meeting a response that leaves the full response queue, the index and base at a change of map length
while the map is valid, control accesses to the maps in the first and last cycles of a self-test, and a
``MAP_VALID`` write that arrives in the last four cycles of one.
