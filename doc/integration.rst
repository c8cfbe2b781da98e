Integration notes
=================

rp3mux is one flat hard block with eight SRAM macros. It is placed once per chip between the two link PCS blocks
and the digital front end. This note states what the chip must provide around it.

Link PCS
--------

Both PCS blocks deliver decoded 64-bit words with eight K flags and a valid, lane 0 first in time. 8B/10B coding,
comma alignment to bytes and clock recovery stay in the PCS.

The downlink latency is constant only if each receiving PCS delivers its valid words in a pattern that repeats
every 8 cycles at 6.144 Gbps (5 valid words) or every 16 cycles at 3.072 Gbps (5 valid words), with at most 2
cycles (6.144 Gbps) or 4 cycles (3.072 Gbps) between consecutive valid words. ``DL_DELAY_MIN`` in the
specification assumes these gaps. A PCS whose pattern drifts (an elastic buffer that inserts or removes words
between frames) changes the latency of the messages behind the change by a cycle.

``clk`` is recovered from the upstream link and drives the upstream PCS interface in both directions and the
downstream transmit interface. ``dn_rx_clk`` comes from the downstream PCS, is asynchronous to ``clk`` and within
the link's frequency tolerance of it, and clocks only ``dn_rx_*``.

Straps, strobes and resets
--------------------------

``cfg_node_addr`` is a static strap. It is registered at its pin and timed like any input, so it may also be
driven from a register that changes only while the block is idle.

``frm_sync`` is the node's frame strobe, one ``clk`` cycle wide, once per 10 ms frame. ``frm_rx`` is one cycle wide
at each upstream receive frame boundary.

``rst_n`` and ``dn_rx_rst_n`` are asynchronous, active low, and must be held low for at least four cycles of both
clocks. Either may be asserted alone, as the specification states.

Power
-----

The block's supply pins are its TopMetal1 straps. TopMetal2 is left to the chip. The static IR drop limit of 3% per
rail is the block's own share. It assumes that the chip's TopMetal2 straps cross the block's TopMetal1 straps with
a via stack at every crossing, on a pitch of at most 200 um in both directions. The supply sources given to
sign-off model those crossings.

Test
----

Eight scan chains, ``dft_scan_in[i]`` to ``dft_scan_out[i]``. Chain 7 is clocked by ``dn_rx_clk`` and the others by
``clk``. In shift mode ``dft_test_mode`` is high, ``dft_scan_en`` is high, and both clocks run at 25 MHz from their
ports. ``dft_test_mode`` bypasses the reset synchronizers, so that ``rst_n`` and ``dn_rx_rst_n`` are directly
controllable in test. BIST is started by a rising edge of ``bist_start`` in functional mode and runs on ``clk``.

Hand-off views
--------------

``make handoff`` writes the views of the routed block that the chip needs into ``build/handoff``. They are made
from the routed database of the flow's final stage and the committed scripts alone, and each is remade only when
the content of its inputs changes. The layout tool writes the abstract, the parasitics and the timing views with
OpenROAD's commands (``flow/handoff.mk`` and the ``flow/handoff_*.tcl`` scripts).

=========================== ===============================================================================
File                        Content
=========================== ===============================================================================
``rp3mux.gds``              merged layout, with the SRAM macros' own layout, as the final stage wrote it
``rp3mux.lef``              abstract written by ``write_abstract_lef -bloat_occupied_layers``
``rp3mux.v``                final netlist
``rp3mux_<corner>.lib``     timing model of the corner, written by ``write_timing_model``
``rp3mux_<corner>.spef``    parasitics of the corner
``rp3mux_func.sdc``         functional mode constraints, copied from ``constraints/``
``rp3mux_shift.sdc``        scan shift constraints, copied from ``constraints/``
``rp3mux_common.sdc``       the constraints that both mode files source from their own folder
=========================== ===============================================================================

The abstract has each signal pin on its own layer at the block's edge, and VDD and VSS on the TopMetal1 straps.
Every layer that the block uses, Metal1 to TopMetal1, is obstructed over the whole block, so the chip crosses it on
TopMetal2 alone.

========= ===================== ===================== ============================
Corner    Cells                 SRAM macros           Extraction rules
========= ===================== ===================== ============================
slow      1.08 V, 125 C         1.08 V, 125 C         the platform's rules
typical   1.20 V, 25 C          1.20 V, 25 C          the platform's rules
fast      1.32 V, -40 C         1.32 V, -55 C         the platform's rules
========= ===================== ===================== ============================

The platform has one set of extraction rules, which the flow's final extraction applies at every corner. Each
corner's parasitics are extracted with them in a session of their own, so the three SPEF files hold the same
nominal parasitics.

Each timing model is written in a session that loads only its corner's libraries and parasitics, because with
several corners loaded a model can take another corner's clock-to-output. Its constraints are the flow's functional
constraints, flattened by ``flow/views_sdc.py`` into one file without ``set_driving_cell`` and
``set_clock_uncertainty``. The driving cell would otherwise be counted into every arc and the uncertainty into every
check, and the chip's constraints add both. Clocks are propagated, the port budgets count from the mean arrival of
the built tree, and the 5% derates stay in, so the arcs include the block's own on-chip variation and its clock
latency. ``dft_scan_en`` is left free, so the scan paths have arcs. ``dft_test_mode`` is held at 0 and has no arc,
so the chip must hold it static. The model leaves out exceptions with ``-to``, which in this block concern only
paths between the two clocks inside it.

``make handoff`` ends with two checks, and keeps a check's result only when it passes:

* OpenROAD reads the abstract with the kit's technology LEF. Its pins must be the final netlist's ports with the
  same directions, each with a shape, VDD and VSS must lie on TopMetal1 alone, and each layer that holds a pin must
  be obstructed.
* OpenSTA reads each timing model. Its ports must be the netlist's ports with the same directions, both clocks must
  be clock pins, and each port that the constraints time against a clock, apart from those held constant, must have
  a setup, hold, recovery or removal arc (inputs) or a delay arc (outputs) from a clock pin.

``make handoff-check-case`` passes only if the first check fails on an abstract without the pin ``frm_rx`` and the
second on a slow model whose input ``up_rx_valid`` has lost its arcs. The GDS, the SPEF files and the copied
constraints are not checked by the target. The timing sessions read each SPEF file, and the GDS is a copy of the
one that sign-off judges.
