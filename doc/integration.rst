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
