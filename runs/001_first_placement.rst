Run 001: first synthesis and placement at 8.138 ns
===================================================

Commit c5c91a1, ``make place`` from an empty build folder, 8 threads. Synthesis took 6 s, the floorplan 16 s and
placement with the scan stitch 25 s.

The whole RTL at its first synthesis gave 25,051 cells (23,487 without buffers) and 8,588 registers with
``TABLE_ENTRIES`` = 32, about 575,700 um2 of standard cells before the scan swap and 1,060,054 um2 of macros. The
outline tool sized the core from that area at 52% and 2.4:1: 2849.76 x 1190.70 um (3.393 mm2), die 2868.96 x
1213.38 um. After placement, utilization was 53.4% with 32,088 instances, and 8,484 flip-flops were stitched into
seven ``clk`` chains of 1,116 or 1,117 and one ``dn_rx_clk`` chain of 669.

Setup at the slow corner, with OCV derates and 0.25 ns uncertainty and ideal clocks, was +0.654 ns worst and TNS 0.
The ten worst paths all run from a macro's read data to its capture register::

   u_dl_buf.u_buf2.u_mem/A_DOUT[35] -> read capture register     +0.654 ns
   ... (nine more A_DOUT to capture paths)                        +0.691 ns

This matches the SRAM read path estimate in the plan (0.75 ns before skew), so the capture registers stand where
they must, next to the pins. Hold into the macros' data inputs was -0.69 ns at this stage, as the design review
expected; it is met after the clock tree by the early macro clock and delay cells.

The clock-gate latches read zero setup slack because they borrow time; the report lists latch endpoints apart.

Decision: the RTL needs no change for setup at placement; the worst cycle in the estimate of the units
(``link_rx`` sequence counter, -1.3 to -1.6 ns in a standalone synthesis with ideal wires) did not show after the
placement repairs. Not run at this stage: clock tree, routing, equivalence, simulation of the netlist.
