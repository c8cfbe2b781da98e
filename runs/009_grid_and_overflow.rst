Run 009: Metal5 straps over the rows, and a floorplan without global route overflow
===================================================================================

The grid of run 003 had Metal5 straps over the macros only, and its global route left 4 to 6 gcell edges one
track over their adjusted capacity. Both were open. This record covers the trials that decided the new grid and
floorplan, all built with ``make route`` in trial folders outside ``build/flow``. Trials 1 and 2 used the RTL of
e762572, the rest the RTL of fc881ea, all with the flow of fae2615 plus the change under test and 8 threads unless
a row says otherwise. Overflow is counted after the last incremental route of the global route step.

Why the straps stopped the grid generator
-----------------------------------------

Metal5 runs east-west, like the Metal1 rails. With Metal5 straps in the same grid as the rails, the generator left
a band of about 19 um around each strap pair in which no rail got its via stack to TopMetal1, and stopped::

   [WARNING PDN-0178] Remaining channel (9.6000, 67.8200) - (2933.2800, 87.1600) on Metal1 for nets: VDD, VSS
   ... (51 such bands)
   [ERROR PDN-0179] Unable to repair all channels.

The same happened with the straps over rails of their own net, in mid-row, with a direct Metal1 to Metal5
connection added (44 bands left), and with the TopMetal1 straps spaced differently. In a second pass, on the
finished rails and stacks, the generator places the straps and ties them to TopMetal1 without touching the rails.
``flow/pdn.tcl`` now builds the rails and TopMetal1 first, then the Metal5 straps (1.6 um wide, a VDD and VSS
pair every 60.48 um, each strap in the middle of a row, clear of both rails' stacks) and the macro grid.
``check_power_grid`` after the grid (``flow/pdn_post.tcl``) finds each supply in one piece. Every rail still
reaches TopMetal1 through its own stacks, and no strap of the other net lies over a stack.

The strap share was taken from the routed Metal5 of run 003: averaged over each 28.8 um band across the width, the
east-west wiring of the central band used 10 to 41% of the Metal5 tracks. A strap blocks its width plus a spacing
and a wire on each side, six tracks of 0.42 um, so a pair every 16 rows takes 12 of 144 tracks, about 8%. The
global router's Metal5 capacity fell by 6.0%, from 907,491 to 852,989.

Overflow, trial by trial
------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflow (edges / tracks)
     - Where
   * - run 003
     - old grid, 60 um channels
     - 4 / 4
     - ``dl_map`` north-west corner, channel mouths of the uplink row
   * - 1
     - Metal5 straps added
     - 38 / 38 (67 at the first route)
     - vertical, in the uplink row's channels
   * - 2
     - rows cut in the channels, pin edges at 50% density over 20 um
     - 477 / 1,707
     - vertical, in the uplink row's channels
   * - a
     - 80 um channels without rows
     - 10 / 11
     - ``dl_map`` corner, in front of ``ul_buf1``'s pins
   * - b
     - a, with pin edges at 50% density
     - 17 / 23
     - the same, worse
   * - c
     - a, with a 30 um strip at 50% beside each map, Metal3 adjustment 0.45
     - 5 / 5
     - in front of ``ul_buf1``'s pins
   * - d
     - c, with 10 um free beyond the halo in front of every buffer's pin edge
     - 13 / 13
     - ``dl_map`` corner again
   * - e
     - c, with Metal3 adjustment 0.40 (6 threads)
     - 2 / 2
     - in front of ``ul_buf1``'s pins
   * - f
     - e, with the free strip in front of every buffer (6 threads)
     - 13 / 13
     - ``dl_map`` corner, channels
   * - g
     - e, with the free strip in front of the uplink buffers only
     - 0 / 0 (6 and 8 threads)
     -
   * - v1
     - g, at commit a5baff3 with the fitted layer RC and the strip's far edge on a whole row
     - 1 / 1
     - ``dl_map`` north-west corner
   * - v2
     - v1, with the strips beside the maps at 30%
     - 1 / 1
     - the same
   * - v3
     - v1, with those strips 50 um wide at 40%
     - 1 / 2
     - the same
   * - v4
     - v1, with the free strip in front of the maps' pin edges too (commit 7febb33)
     - 0 / 0
     -
   * - v5
     - v1, with the strips beside the maps reaching 30 um past the pin-edge corner
     - 2 / 3
     - the same corner
   * - w1
     - v4 with the stage repairs of run 011 (commit c799ac2), each map's pin edge moved onto the global routing grid
     - 6 / 9
     - around the same corner
   * - w2
     - the same, each map's side towards the band moved onto that grid instead
     - 6 / 6
     - around the same corner

Trial 1 showed the channels as the cause: each TopMetal1 strap that crosses a channel stands on a via stack at
every rail there, although no cell can use those rails, and the channel's vertical capacity fell from 17 to 11
or 15 tracks per gcell. Cutting the rows there (``cut_rows -row_min_width``) removes the rails and stacks. Trial 2
added lower density at every pin edge and doubled the demand through the channels: 691 nets crossed the uplink
row instead of 570, because logic of the band moved into the north strip. Run 003 had 132 and 126 nets through
the two channels of the uplink row. At 60 um a channel holds about 150 vertical tracks on Metal2 and Metal4 after
the adjustments, which those nets fill to nearly 90%. At 80 um it holds about 200, and the nets fill it to 65%.

What remained came from two clusters. The downlink transmitter's gearbox gathered in the column beside
``dl_map``, where the map blocks Metal2 to Metal4, and every vertical wire of the cluster passed its north-west
corner. Half density in a 30 um strip along each map's inner side spreads it. In front of ``ul_buf1`` the 64
read-data wires of the macro, which leave along its 784 um pin edge, converge on the capture registers, where a
TopMetal1 strap's stacks also cut the east-west capacity. Keeping the rows 10 um beyond the halo free of cells
clears it, but the same strip in front of the downlink buffers pushed logic of the lower band against
``dl_map`` again (trials d and f), so it stands in front of the uplink buffers only. Metal3 gives back part of the
east-west capacity that the straps took, with its adjustment lowered from 0.5 to 0.40.

Trial g routed with no overflow, no router violation and no antenna violation, setup WNS +0.817 ns at slow and
hold +0.237 / +0.061 ns at slow and fast in the flow's own figures.

With the fitted layer RC in every stage (trials v1 to v5, RTL of fc881ea, 8 threads each) the repairs place other
cells, and one edge at the downlink map's north-west corner came back, 12 tracks of capacity where the macro covers
part of the gcell. The map's own pins reach that corner, so the rows in front of both maps' pin edges are now kept
free as well (v4). Lower density beside the map or a strip reaching past the corner did not clear it.

Sign-off's IR check on the routed layout of trial g, with feed points from that layout (``signoff run --only
power,ir``): 0.117% (1.41 mV) worst drop at 51.2 mW, against 0.12% (1.47 mV) at 49.5 mW in run 006. The rails are fed
through their own stacks in both grids, so the straps change the drop little.

The stage repairs of run 011 place the cells differently again, and the final layout of run 013, built from v4's
floorplan with those repairs, leaves one edge of one track at that corner (12 tracks, 13 used). Moving the maps onto
the global routing grid (w1, w2) made it worse, so the floorplan of v4 stands, and the overflow stays open with that
figure.

