Sizes and margins
=================

rp3mux holds eight SRAM macros and about 32,000 standard cells on a 2.4:1 core at 52% utilization, and its core
clock runs at 122.88 MHz (8.138 ns). The sizes and margins below are derived from the installed PDK: macro and site
sizes and layer pitches from its LEF files, cell areas, delays and constraints from its Liberty files, and wire RC,
track grid and pin layers from the IHP SG13G2 flow platform. Each table is printed by a script in
``doc/budgets/``, run from the repository root with ``PDK_ROOT`` and ``FLOW_HOME`` set (for example
``python3 doc/budgets/area.py``), and is copied here unchanged. The period, uncertainties, port budgets, port driver
and port load are read from ``signoff/rp3mux.limits.toml``.

Every timing figure is an estimate, marked so in its table. It rests on Liberty tables and wire models only, before
synthesis, placement or extraction. The slow corner is 1.08 V and 125 C for cells and macros. The fast corner is
1.32 V, at -40 C for cells and -55 C for the macros. Timing includes the 5% derate on cells and wires that sign-off
applies, early and late, with 0.25 ns setup and 0.05 ns hold uncertainty.

The clock is modelled by levels. One level is an sg13g2_buf_8 that drives eight sg13g2_buf_8 inputs (the Liberty
fanout limit) over 100 um of clock wire, 0.188 ns at slow and 0.095 ns at fast. The insertion delay from the clock
port to the mean arrival at the registers is taken as 1.0 to 1.5 ns at slow until the tree is built.

Area and outline
----------------

The standard cells are 32,000 cells, of which 8,000 are sg13g2_sdfrbpq_1 scan flops and 24,000 are logic in the mix
below, plus the clock tree buffers and the hold delay cells of the macro inputs (``area.py``).

.. table:: Logic cell mix

   ==============  =======  ========
   cell            share %  area um2
   ==============  =======  ========
   sg13g2_inv_1    10       5.443
   sg13g2_buf_2    10       9.072
   sg13g2_nand2_1  14       7.258
   sg13g2_nor2_1   10       7.258
   sg13g2_and2_1   5        9.072
   sg13g2_or2_1    3        9.072
   sg13g2_nand3_1  2        9.072
   sg13g2_nor3_1   2        9.072
   sg13g2_a21oi_1  10       9.072
   sg13g2_o21ai_1  10       9.072
   sg13g2_a22oi_1  6        10.85
   sg13g2_mux2_1   14       18.14
   sg13g2_xor2_1   2        14.52
   sg13g2_xnor2_1  2        14.52
   mean                     9.868
   ==============  =======  ========

Macro sizes come from their LEF, and the clock tree has one sg13g2_buf_4 for every eight sinks with sg13g2_buf_8
levels above (``area.py``).

.. table:: Area

   =================================  ======  ================  =========
   item                               count   each (um or um2)  area um2
   =================================  ======  ================  =========
   RM_IHPSG13_1P_512x64_c2_bm_bist    6       784.48 x 191.34   900,614
   RM_IHPSG13_1P_512x32_c2_bm_bist    2       416.64 x 191.34   159,440
   macros                                                       1,060,054
   sg13g2_sdfrbpq_1 (scan flops)      8,000   63.504            508,032
   logic, mean of the mix             24,000  9.868             236,834
   clock tree buffers                 1,147   buf_4, buf_8      17,964
   sg13g2_dlygate4sd3_1 (macro hold)  593     16.3296           9,683
   standard cells                     33,740                    772,513
   cells and macros                                             1,832,568
   core at 52%                                                  3,524,169
   =================================  ======  ================  =========

The core is the cell and macro area over 0.52, drawn at 2.4:1 and rounded up to whole rows of 3.78 um and sites of
0.48 um, and the die adds the platform's core margin on each side (``area.py``).

.. table:: Outline

   ==========================================================  =================
   item                                                        value
   ==========================================================  =================
   core (width x height, um)                                   2908.32 x 1213.38
   core area (mm2)                                             3.529
   rows of 3.78 um                                             321
   utilization (cells and macros)                              51.9%
   core margin (um)                                            17.50
   die (width x height, um)                                    2943.32 x 1248.38
   macro row with 100 um channels (um)                         2553.44
   row ends left, both together (um)                           354.88
   central band height (um)                                    630.70
   band left beside the two maps (um)                          2075.04
   standard-cell density outside macros                        31.3%
   core added per 1,000 cells moved from logic to flops (mm2)  0.103
   ==========================================================  =================

The flops alone take 0.51 mm2, two thirds of the standard-cell area. Every 1,000 cells that the first synthesis
moves from logic to flops add about 0.10 mm2 to the core, so the outline is fixed from that synthesis.

Pins
----

Every signal port has one pin on the edge that faces its source or sink (``pins.py``).

.. table:: Signal pins by edge

   =====  =====================================================  ====
   edge   ports                                                  pins
   =====  =====================================================  ====
   west   up_rx_data, up_rx_k, up_rx_valid                       73
   west   up_tx_data, up_tx_k, up_tx_valid                       73
   west   clk                                                    1
   east   dn_rx_data, dn_rx_k, dn_rx_valid                       73
   east   dn_rx_clk, dn_rx_rst_n                                 2
   east   dn_tx_data, dn_tx_k, dn_tx_valid                       73
   north  loc_out_data, loc_out_valid, loc_out_ready             154
   north  loc_in_data, loc_in_valid, loc_in_ready                154
   south  dft_scan_en, dft_test_mode, dft_scan_in, dft_scan_out  18
   south  bist_start, bist_done, bist_fail                       10
   south  frm_sync, frm_rx                                       2
   south  cfg_node_addr                                          13
   south  rst_n                                                  1
   all                                                           647
   =====  =====================================================  ====

The share of an edge is the pin count times the pin layer's pitch over the die edge, with Metal3 on the west and
east edges and Metal2 on the north and south edges as the platform's pin placer uses them (``pins.py``).

.. table:: Pins against edge length

   =====  ====  =======  ======  =========  =====  =====  =============  =====  ===============
   edge   pins  edge um  layer   LEF pitch  slots  share  platform grid  share  mean spacing um
   =====  ====  =======  ======  =========  =====  =====  =============  =====  ===============
   west   147   1,248    Metal3  0.420      2,972  4.9%   0.480          5.7%   8.492
   east   148   1,248    Metal3  0.420      2,972  5.0%   0.480          5.7%   8.435
   north  308   2,943    Metal2  0.480      6,131  5.0%   0.420          4.4%   9.556
   south  44    2,943    Metal2  0.480      6,131  0.7%   0.420          0.6%   66.89
   =====  ====  =======  ======  =========  =====  =====  =============  =====  ===============

The platform's track script swaps the two pitches (Metal2 at 0.42 um, Metal3 at 0.48 um), and either way no edge uses
more than 6% of its slots. The link and local pins can therefore be spread under their registers at 8.4 to 9.6 um,
and no edge constrains the outline.

Metal5 over the macro rows
--------------------------

The macros block Metal1 to Metal4, so only Metal5 carries signals over a macro row, and repeaters stand only in the
100 um channels and at the row ends. The Metal5 power straps run over the macro rows only, 2.2 um wide, with one VDD
and one VSS strap every 75.6 um (20 rows). They cross the macros' Metal4 supply pins and reach the TopMetal1 straps
above, while the core is fed by its Metal1 rails under TopMetal1. A strap takes its own width, the 0.24 um wide-metal
spacing on each side and one wire (``metal5.py``).

.. table:: Metal5 tracks over a macro row (191.34 um)

   ===================  ========  ======  ======  ===================  ===========
   grid                 pitch um  tracks  straps  tracks under straps  free tracks
   ===================  ========  ======  ======  ===================  ===========
   technology LEF       0.420     455     6       42                   413
   platform track grid  0.480     398     6       36                   362
   ===================  ========  ======  ======  ===================  ===========

A strap connects to the macro's Metal4 supply pins where it crosses them, and the VDDARRAY! pins leave out the 45 um
next to the signal pins (``metal5.py``).

.. table:: Straps of one net across a macro's Metal4 supply pins, worst alignment

   =========  =======  ======  ======
   pin        from um  to um   straps
   =========  =======  ======  ======
   VDD!       0.000    191.34  2
   VDDARRAY!  45.47    191.34  1
   VSS!       0.000    191.34  2
   =========  =======  ======  ======

At the worst alignment only one VDD strap crosses the VDDARRAY! pins, so the rows and the strap offset are placed to
give two on every macro. The macro's supply current is its largest access energy in Liberty at one write and one
read per message (``metal5.py``).

.. table:: Supply current of one 512x64 macro (estimate)

   ======  ================  ========  ===============  ==========
   corner  access energy pJ  supply V  accesses per us  current mA
   ======  ================  ========  ===============  ==========
   slow    71.40             1.080     64.50            4.264
   fast    108.33            1.320     64.50            5.294
   ======  ================  ========  ===============  ==========

That current is at most 2.65 mA for each of the two VDD straps, against 4.40 mA that the LEF's current density
allows a 2.2 um Metal5 strap, and each strap also meets a TopMetal1 strap every 75.6 um along the row.

The platform's track script lays Metal5 at 0.48 um rather than at the LEF pitch of 0.42 um, and the demand is
counted on that tighter grid. The buses below cross most of the width, and each is given a route (``metal5.py``).

.. table:: East-west buses across the full width

   =========================================================  ====  =======================
   bus                                                        nets  route
   =========================================================  ====  =======================
   loc_out data and valid, u_extract to the output register   153   uplink row, north strip
   loc_in data and valid, skid register to both local queues  153   uplink row, north strip
   downlink slice 0 write (header and tag)                    64    central band
   downlink slice 2 read                                      64    central band
   uplink slice 0 write (header and tag)                      64    central band
   uplink slice 2 read                                        64    central band
   configuration to the downlink map and scheduler            75    central band
   incoming slot, frame boundary and comma lane               23    central band
   BIST data, address and controls, per row                   164   central band
   =========================================================  ====  =======================

Demand is counted in nets against free tracks, and half of the Metal3 and Metal5 tracks in a placed region are left
to its own cells (``metal5.py``).

.. table:: Demand against free tracks on the platform's grid

   ===============================  ====  ===========  ===
   region                           nets  free tracks  use
   ===============================  ====  ===========  ===
   uplink row, Metal5 only          306   362          85%
   uplink row and north strip       306   612          50%
   central band, Metal3 and Metal5  518   1,313        39%
   downlink row, Metal5 only        0     362          0%
   ===============================  ====  ===========  ===

The loc buses would take 85% of the tracks over the uplink row on their own (74% on the LEF pitch), so they are
shared between the row and the north strip. The central band carries the buffer, configuration and BIST buses with
room to spare, and the Metal5 over the downlink row is kept free for the band's overflow.

Metal5 straps over the rows
---------------------------

The grid also has Metal5 straps over the standard-cell rows, a VDD and VSS pair every 16 rows (60.48 um), 1.6 um wide.
A strap blocks its width, a spacing and a wire on each side, six tracks of 0.42 um, so the pair takes 12 of 144
tracks, 8.3%. The routed Metal5 of run 003 used 10 to 41% of the tracks across the central band (28.8 um bands
averaged over the width), and the band's east-west buses above need 39% of the Metal3 and Metal5 tracks, so the
straps leave the band at about half of its Metal5. The straps only add paths to the supply: each rail is fed through
its own via stacks to TopMetal1, as without them, and the static drop stays far below the limit (run 009).

SRAM read path
--------------

Read data is captured next to the macro pins. The path runs from the macro clock to A_DOUT at the load of the capture
flop's D pin and 20 um of wire, then to that flop's setup, with the derate on the macro delay and on one clock level
on each side (``sram_read.py``).

.. table:: Macro read path at slow, zero offset (ns, estimate)

   ======  =======  ===============  =====  =========  =====  ============  ===========  =====
   macro   load fF  clock to A_DOUT  wire   derate 5%  setup  clock derate  uncertainty  slack
   ======  =======  ===============  =====  =========  =====  ============  ===========  =====
   512x64  6.056    6.463            0.000  0.323      0.336  0.019         0.250        0.748
   512x32  6.056    6.428            0.000  0.321      0.336  0.019         0.250        0.784
   ======  =======  ===============  =====  =========  =====  ============  ===========  =====

The macro clock pins are driven from the clock tree ahead of the levels that feed the flops around them, so they see
the clock early by an offset. The offset is gained on the read path, lost on every path into the macro, and gives
the hold credit used under Macro input hold. "Left before" is the time for logic and wire between a launching flop
and the macro pin. The insertion columns give the least flop insertion delay that lets the farthest macro clock pin
(2,686 um from the clock port) be early by the offset, over the platform's clock wire estimate and over a Metal5 trunk
(``sram_read.py``).

.. table:: Early macro clock at slow (ns, estimate)

   ======  ==========  =================  ==================  =================  ===========  =====================  =======================
   offset  read slack  left before A_DIN  left before A_ADDR  left before A_MEN  hold credit  insertion, clock wire  insertion, Metal5 trunk
   ======  ==========  =================  ==================  =================  ===========  =====================  =======================
   0.000   0.748       7.891              7.679               6.731              -0.019       1.307                  0.554
   0.500   1.223       7.391              7.179               6.231              0.456        1.807                  1.054
   0.750   1.460       7.141              6.929               5.981              0.694        2.057                  1.304
   1.000   1.698       6.891              6.679               5.731              0.931        2.307                  1.554
   ======  ==========  =================  ==================  =================  ===========  =====================  =======================

The planned offset is 0.5 ns at slow. It needs the clock trunk on Metal5 along the central band, where the farthest
macro clock pin is reached in 0.55 ns and the flops then need at least 1.05 ns of insertion. On the platform's
clock wire estimate the farthest macro alone needs 1.31 ns, which leaves at most 0.19 ns of offset within 1.5 ns. An offset of
1.0 ns would need 1.55 ns of insertion and is not used. The write side keeps more than 7 ns before A_DIN and A_ADDR
and 6.2 ns before the control pins at 0.5 ns.

Full-width crossing
-------------------

A net from a flop at one end of the core to a flop 2.7 mm away runs on Metal5 through the fastest chain of
sg13g2_buf_4, sg13g2_buf_8 or sg13g2_buf_16 whose slew stays within the macros' input limit of 0.595 ns. The dense
bus has a neighbour on each side at minimum spacing, with its capacitance taken from the platform's extraction
rules. A spacing of at most 884 um leaves repeaters only in the channels and row ends (``crossing.py``).

.. table:: A 2.7 mm east-west net at slow, flop to flop (estimate)

   ==============================================  ========  =======  =============  =======  ==========  =======  =====  ========
   wire                                            r ohm/um  c fF/um  buffer         buffers  spacing um  wire ns  ns/mm  slack ns
   ==============================================  ========  =======  =============  =======  ==========  =======  =====  ========
   Metal5, platform RC                             0.684     0.086    sg13g2_buf_16  1        2,700       0.356    0.132  6.518
   Metal5, platform RC, spacing at most 884 um     0.684     0.086    sg13g2_buf_16  4        675.00      0.617    0.229  6.390
   Metal5, technology LEF                          0.515     0.089    sg13g2_buf_16  1        2,700       0.322    0.119  6.588
   Metal5, technology LEF, spacing at most 884 um  0.515     0.089    sg13g2_buf_16  4        675.00      0.597    0.221  6.412
   Metal5, dense bus                               0.684     0.253    sg13g2_buf_16  2        1,350       0.822    0.305  6.064
   Metal5, dense bus, spacing at most 884 um       0.684     0.253    sg13g2_buf_16  4        675.00      0.929    0.344  6.039
   ==============================================  ========  =======  =============  =======  ==========  =======  =====  ========

The worst case is set out below, with all of the insertion delay derated because the two flops share little of the
clock tree (``crossing.py``).

.. table:: Dense bus with spacing at most 884 um (ns, estimate)

   =========================================  =====
   item                                       ns
   =========================================  =====
   launch clock-to-Q                          0.352
   repeated wire                              0.929
   5% derate on the data path                 0.064
   setup                                      0.354
   uncertainty                                0.250
   clock derate, 1.5 ns insertion not shared  0.150
   period                                     8.138
   slack                                      6.039
   =========================================  =====

Metal5 has little resistance, so a full-width crossing costs about 1 ns at worst, and one register-to-register cycle
across the core leaves about 6 ns.

Macro input hold
----------------

The macro inputs are driven by staging flops under the pins. Hold is taken from the macros' Liberty at the clock slew
of one clock level and the data slew of an sg13g2_sdfrbpq_1 driving the pin over 20 um, and the delay cell is
sg13g2_dlygate4sd3_1 at its smaller edge delay (``hold.py``).

.. table:: Flop and delay cell at the macro pins (ns, estimate)

   ======  ==========  =========  =====================  ================  ===========
   corner  clock slew  data slew  flop clock-to-Q (min)  delay cell (min)  clock level
   ======  ==========  =========  =====================  ================  ===========
   slow    0.091       0.067      0.344                  0.601             0.188
   fast    0.059       0.029      0.147                  0.259             0.095
   ======  ==========  =========  =====================  ================  ===========

The shortfall is the hold time plus 0.05 ns less the flop's minimum clock-to-Q, derated by 5%, with zero clock skew.
The BIST port (A_BIST_DIN, A_BIST_ADDR, A_BIST_MEN, A_BIST_WEN, A_BIST_REN) has the same tables as the functional
port, and A_BM and A_BIST_BM are tied, so they are not listed (``hold.py``).

.. table:: Macro input hold at zero skew (ns, estimate)

   ======  ======  =========  =========  ==============  ==============
   macro   pin     hold slow  hold fast  shortfall slow  shortfall fast
   ======  ======  =========  =========  ==============  ==============
   512x64  A_DIN   1.020      0.399      0.743           0.309
   512x64  A_ADDR  0.869      0.363      0.592           0.273
   512x64  A_MEN   0.398      0.203      0.121           0.113
   512x64  A_WEN   0.397      0.200      0.120           0.110
   512x64  A_REN   0.433      0.212      0.156           0.122
   512x32  A_DIN   0.881      0.347      0.603           0.257
   512x32  A_ADDR  0.869      0.363      0.592           0.273
   512x32  A_MEN   0.398      0.203      0.121           0.113
   512x32  A_WEN   0.397      0.200      0.120           0.110
   512x32  A_REN   0.433      0.212      0.156           0.122
   ======  ======  =========  =========  ==============  ==============

The offset is made of clock levels, so at fast it shrinks in the ratio of the level delays. Its credit at a corner
is that offset less 5%, less the 5% derate on one level on each side. A net needs as many delay cells as the larger
of its two corners asks for (``hold.py``).

.. table:: Early macro clock against delay cells (estimate)

   ==============  ===========  ===========  ===========  ========
   offset at slow  credit slow  credit fast  delay cells  area um2
   ==============  ===========  ===========  ===========  ========
   0.500           0.456        0.230        593          9,683
   0.750           0.694        0.349        448          7,316
   1.000           0.931        0.469        0            0.000
   ==============  ===========  ===========  ===========  ========

At the planned 0.5 ns offset the control pins need nothing, and every data and address net needs one delay cell.
BIST data and address are shared nets, so they are paid once per net, and the 512x32 macros take the low half of the
same BIST data nets (``hold.py``).

.. table:: Delay cells at an offset of 0.5 ns (estimate)

   ======  ======  =========  =========  =============  ===============  =========  =====
   macro   pin     left slow  left fast  cells per net  functional nets  BIST nets  cells
   ======  ======  =========  =========  =============  ===============  =========  =====
   512x64  A_DIN   0.286      0.080      1              384              64         448
   512x64  A_ADDR  0.136      0.043      1              54               9          63
   512x64  A_MEN   -0.335     -0.117     0              6                6          0
   512x64  A_WEN   -0.337     -0.119     0              6                6          0
   512x64  A_REN   -0.301     -0.108     0              6                6          0
   512x32  A_DIN   0.147      0.027      1              64               0          64
   512x32  A_ADDR  0.136      0.043      1              18               0          18
   512x32  A_MEN   -0.335     -0.117     0              2                2          0
   512x32  A_WEN   -0.337     -0.119     0              2                2          0
   512x32  A_REN   -0.301     -0.108     0              2                2          0
   total                                                                            593
   ======  ======  =========  =========  =============  ===============  =========  =====

The 593 delay cells (9,683 um2) are counted in the area. Flop-to-flop paths need no delay cells while the skew
between abutted flops stays under 0.17 ns at fast (``hold.py``).

.. table:: Flop to flop hold at fast, abutted (ns, estimate)

   ==========  ===  ================  ======  ==========
   path        pin  clock-to-Q (min)  hold    skew taken
   ==========  ===  ================  ======  ==========
   functional  D    0.139             -0.089  0.171
   scan shift  SCD  0.140             -0.087  0.170
   ==========  ===  ================  ======  ==========

Address match
-------------

The header address is compared with TABLE_ENTRIES address and mask pairs in one cycle. Each bit has an xor2 and an
and2 with its mask bit, each nibble a nor4, each entry an and4, and the entries are reduced to one hit by an or4, or3
and or2 tree into an a21oi in front of the decision register. Each header bit reaches its entries through an
sg13g2_buf_8 root and sg13g2_buf_4 leaves of at most eight loads. Each net's length is the square root of its pin
count times the area it spans, with the table placed at 60% density and the platform's signal wire RC
(``match.py``).

.. table:: Address match at slow, header register to decision register (estimate)

   =======  ==============  ==============  =====  =======  =========  ========  ========
   entries  table area um2  OR tree fan-in  depth  path ns  derate ns  setup ns  slack ns
   =======  ==============  ==============  =====  =======  =========  ========  ========
   16       53,755          4x4             9      2.920    0.146      0.341     4.462
   32       107,509         4x4x2           10     3.459    0.173      0.341     3.897
   48       161,264         4x4x3           10     3.785    0.189      0.341     3.554
   =======  ==============  ==============  =====  =======  =========  ========  ========

The stages of the largest table are listed below (``match.py``).

.. table:: Stages of the 48-entry match (estimate)

   ======================  ================  =======  =====
   stage                   cell              wire um  ns
   ======================  ================  =======  =====
   header register         sg13g2_sdfrbpq_1  20.00    0.375
   fanout root, 6 leaves   sg13g2_buf_8      983.66   0.407
   fanout leaf, 8 entries  sg13g2_buf_4      463.70   0.523
   bit compare             sg13g2_xor2_1     5.000    0.243
   mask                    sg13g2_and2_1     5.000    0.155
   nibble match            sg13g2_nor4_1     28.98    0.304
   entry match             sg13g2_and4_1     57.96    0.349
   hit, 4 entries          sg13g2_or4_1      115.93   0.461
   hit, 16 entries         sg13g2_or4_1      200.79   0.546
   hit, 48 entries         sg13g2_or3_1      10.00    0.304
   decision                sg13g2_a21oi_1    10.00    0.119
   ======================  ================  =======  =====

Even 48 entries leave 3.5 ns, so TABLE_ENTRIES can be set by cell count alone.

Ports
-----

Port budgets count from the mean clock arrival at the registers, so the insertion delay itself cancels and only its
5% derate is charged. An input runs from the outside driver (sg13g2_buf_4, beyond its unloaded delay) through a port
buffer and 50 um of wire to the port register. An output runs from the port register through a port buffer and 50 um
to the 10 fF port load. The slack is the distance from the mean arrival that the port registers' clocks can take
(``ports.py``).

.. table:: Port paths at slow from the mean clock arrival (ns, estimate)

   =============  ======  =========  ==========  =====  ===========  ==========  =============  ============
   edge           budget  insertion  input path  setup  input slack  clock-to-Q  output buffer  output slack
   =============  ======  =========  ==========  =====  ===========  ==========  =============  ============
   west and east  3.300   1.000      0.143       0.327  4.061        0.344       0.161          4.008
   west and east  3.300   1.500      0.143       0.327  4.036        0.344       0.161          3.983
   north          4.400   1.000      0.143       0.327  2.961        0.344       0.161          2.908
   north          4.400   1.500      0.143       0.327  2.936        0.344       0.161          2.883
   south          3.700   1.000      0.143       0.327  3.661        0.344       0.161          3.608
   south          3.700   1.500      0.143       0.327  3.636        0.344       0.161          3.583
   =============  ======  =========  ==========  =====  ===========  ==========  =============  ============

loc_out_ready drives the load enable of the 153 output flops directly, which leaves 8.138 - 4.4 - 0.25 = 3.488 ns.
Its pin is placed at the middle of the north edge, and a repeated trunk runs 1,472 um each way to 20 leaves. With clock gates
the enable must also arrive before the gate's clock, which is one level ahead of the flops (``ports.py``).

.. table:: loc_out_ready to the output register's load enable (ns, estimate)

   ========================================  ==============  ==============  =====  ================  ============  =====
   structure                                 port and trunk  leaf and logic  setup  gate clock early  clock derate  slack
   ========================================  ==============  ==============  =====  ================  ============  =====
   20 clock gates, one per 8 flops           0.611           0.756           0.150  0.188             0.075         1.639
   153 enable multiplexers, 20 leaf buffers  0.611           0.785           0.328  0.000             0.075         1.619
   ========================================  ==============  ==============  =====  ================  ============  =====

Both structures leave more than 1.6 ns, so the choice between clock gates and enable multiplexers can follow area and
power.

Not derived
-----------

No synthesis, placement, clock tree or extraction was run for these figures. The cell count, the logic mix and the
flop count are assumptions until the first synthesis. The clock insertion, the level delay and the Metal5 trunk are
assumptions until the tree is built. Bus capacitance is bounded by the dense-bus case, and layer RC has still to be
fitted to extraction on this block. Routing demand is counted by bus, not measured by global routing. The static IR
drop of the proposed straps is not computed here.

rp3mux_deep outline
-------------------

rp3mux_deep's core is derived as rp3mux's was, from its first synthesis with ``TABLE_ENTRIES`` 48 (commit c992711,
28,488 cells against the planned 29,000): standard cells with every flip-flop at the area of its scan twin, and the
macros, over the core at 52% utilization, drawn at 2.4:1 and rounded up to whole rows of 3.78 um and sites of 0.48 um
(``flow/outline.tcl``). The die adds the platform's margins of 9.60 um east and west and 11.34 um north and south.
The figures are frozen with the RTL, as ``OUTLINE_CORE`` in the derivative's flow settings.

.. table:: Outline of rp3mux_deep

   ==========================================================  =================
   item                                                        value
   ==========================================================  =================
   standard cells at scan size (um2)                           791,619
   macros: 6 x 1024x64 and 2 x 512x32 (um2)                    1,743,117
   cells and macros (um2)                                      2,534,736
   core at 52% (um2)                                           4,874,492
   core (width x height, um)                                   3420.48 x 1428.84
   core area (mm2)                                             4.887
   rows of 3.78 um                                             378
   aspect                                                      2.394:1
   utilization (cells and macros)                              51.9%
   die (width x height, um)                                    3439.68 x 1451.52
   die area (um2)                                              4,992,764
   macro row with 120 um channels, as placed (um)              2594.08
   row ends left, each side, as placed (um)                    413
   macro rows (height, um)                                     336.46
   central band between the rows, as placed (um)               551.84
   ==========================================================  =================

The first synthesis came 1.8% under the planned 29,000 cells, within the estimate, so the planned size stands. The
standard cells at scan size take 0.792 mm2, against about 0.80 mm2 in the plan. The macros take 69% of the cells and
macros together, so the core follows the macro area more than the logic. The placed figures (row, row ends, band) are
those of run 020.

Metal5 over the taller rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1024x64 macros block Metal1 to Metal4 as the 512x64 do, so only Metal5 crosses a macro row, and the taller row
gives it more tracks. The counts below are at the 0.42 um pitch of ``flow/tracks.tcl``, with each memory strap (2.0 um,
every 30.24 um) taking its width, its spacing and half a wire. They were counted on placed layouts with the same
floorplan as the final ones: run 019's for rp3mux and the derivative's trial build of run 020.

.. table:: Metal5 tracks over one macro row

   ====================================  ============  ================
   item                                  rp3mux        rp3mux_deep
   ====================================  ============  ================
   row height (um)                       191.34        336.46
   Metal5 tracks across the row          456           802
   memory straps over the row            12            22
   tracks taken by the straps            84            154
   free tracks                           372           648
   loc_in and loc_out buses (nets)       306           306
   share of the free tracks              82%           47%
   ====================================  ============  ================

The repeaters of these crossings stand where the rows leave room: in the north strip and at the row ends, 413 um on
each side. The channels between the buffers carry hard blockages and take none. On the trial build the repair and
repeater buffers (clock, hold and port buffers aside) stood 11,416 in the band, 765 at the row ends, 619 in the north
strip and 52 in the south strip.

Memory clock of rp3mux_deep
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The six 1024x64 buffers are clocked ahead of their capture registers by a designed offset of 1.0 ns at slow, with a
tolerance of 0.15 ns either way, on a branch of the clock tree of their own. The lower end keeps the read capture
above +0.5 ns after extraction, and the upper end keeps every macro input above 3 ns of setup at slow and the
macro inputs' hold at fast within what the delay cells of the flow already give. The table gives the built offset
with the margins that it leaves, from the layout of run 020 and its sign-off.

.. table:: Memory clock of rp3mux_deep (run 020)

   =======================================  ========================
   item                                     value
   =======================================  ========================
   designed offset at slow (ns)             1.0, within 0.85 to 1.15
   built offset at slow, six buffers (ns)   0.890 to 0.901
   built offset at fast, six buffers (ns)   0.406 to 0.421
   read capture setup at slow (ns)          +0.570
   least macro input setup at slow (ns)     +3.23 (``A_BIST_DIN``)
   least functional macro input setup (ns)  +3.37 (``A_MEN``)
   least macro input hold at fast (ns)      +0.19 (``A_DIN``)
   =======================================  ========================
