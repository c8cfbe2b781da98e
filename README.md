# rp3mux

rp3mux is the OBSAI RP3-01 forwarding multiplexer of a remote radio chip, a hard block on IHP SG13G2 at
122.88 MHz. It receives messages from the upstream link, drops those addressed to the local front end through an
address-and-mask table, executes in-band control messages, and forwards the rest on the downstream link at a constant
latency. In the other direction it forwards the downstream link's messages and the front end's own messages onto the
upstream link, slot by slot as two programmable maps say. Six 512x64 SRAM macros buffer the messages and two 512x32
macros hold the maps.

<img src="doc/layout.png" width="480" alt="rp3mux layout">

## Targets and results

Figures come from the final layout of commit 44bce15 (run 014: the routed block, its whole sign-off run and the own
checks), unless a row names another run. "Sign-off" means the installed `signoff` command.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Core clock, `clk` and `dn_rx_clk` | 122.88 MHz (8.138 ns) at slow 1.08 V 125 C with 5% OCV, hold also at fast | setup met in both modes at every corner: worst flip-flop setup +0.924 ns and recovery +0.427 ns at slow (clock-gate latches borrow time and read 0); hold +0.048 ns at fast | sign-off slack, 51 of 51 items, run 014 | closed |
| Scan shift | 25 MHz | +14.37 ns setup at slow in `shift` | sign-off slack, run 014 | closed |
| Uncertainty, port budgets, derates | 0.25 / 0.05 ns; 3.3, 4.4, 3.7 ns; 5% | as required | sign-off sdc, 21 of 21, run 014 | closed |
| Throughput, each direction | at most 3.81 cycles per message, none lost | 3.8095 cycles, 0 lost, at 16 and 48 table entries | bench `workload` and `make throughput-sizes`, run 014 | closed |
| Downlink latency | constant, at most 16 cycles | 14 at 6.144 Gbps, 16 at 3.072 Gbps, spread 0 | bench `latency`, `latency_slow`, `mixed_*`, run 014 | closed |
| Address decision | registered one cycle after header assembly | assertion in `addr_extract`, never fails | bench, every run | closed |
| Size | about 32,000 cells (`TABLE_ENTRIES` 16 to 48) | 28,248 synthesized (26,446 without buffers) at 48 entries; 42,640 placed with scan, tree and hold cells | sign-off size, run 014 | closed; planned size corrected, see below |
| Outline | 2.4:1 along the data flow, 52%; die at most 3,660,000 um2 | core 2920.32 x 1217.16 um (2.40:1), die 2939.52 x 1239.84 um (3,644,534 um2); 52.0% at the floorplan, 56.5% after routing | sign-off placement and goals, run 014 | closed |
| Edges, macro orientation, layers, keep-outs | per the plan | as planned, 100 um channels, 9 hard blockages free of cells | `make layout-check`, sign-off routing, run 014 | closed |
| Power grid | Metal1, Metal5 and TopMetal1; TopMetal2 free | Metal1 rails, Metal5 straps over the rows and the macros, TopMetal1 supply pins; each supply in one piece | sign-off grid, run 014; `doc/grid.png` | closed |
| Full scan, clock gating | eight chains, one per clock domain | 7 `clk` chains of 1,268 to 1,269 and one `dn_rx_clk` chain of 669, shifted end to end | `make scan-sim`, run 014 | closed |
| Static IR drop | 3% per rail | 0.095% (1.14 mV), fed at the crossings with the chip's TopMetal2 straps every 200 um | sign-off ir, run 014 | closed |
| DRC, LVS | no violation, no waiver | 0 with the main rules and 0 with the kit's extra rules in a group run (density not checked); LVS 11 of 11 | sign-off drc, lvs and `make drc-extra`, run 014 | closed |
| Equivalence | final netlist equal to synthesis and RTL | equiv 6 of 6 and rtl 6 of 6 with no register left to random runs; placed netlist proved equal to the RTL from reset | sign-off equiv, rtl, run 014; `make equiv-place` | closed |
| Global route | no overflow | 0 gcell edges over their capacity after the last incremental route; detailed routing clean | flow, run 014 | closed |
| Layer RC fitted to extraction | capacitance within 10%, 200 worst endpoints within 0.2 ns | -5.9%; every endpoint within 0.128 ns | `make rc-check`, run 014 | closed |
| Stage setup margins | no endpoint passing a stage misses sign-off by more than 0.1 ns | placement 1.0, clock tree 0.7, global route 0.7 ns: 0 misses; least margins without misses 0.78, 0.43, 0.35 ns | `make stage-margins`, run 014; `doc/stage_margins.rst` | closed |
| Power | reported | 52.4 mW on the workload at typical | sign-off power, run 014 | reported |

## What is closed and what is open

The sign-off command gives **SIGNOFF PASS** on the final layout (run 014: 29 checks passed in the recording run,
none failed), and `make signoff` from a clean checkout of commit 4549e23 rebuilt the same layout, gave SIGNOFF PASS
with 30 checks (the recorded figures compared) and passed every own check. `signoff/pending` is empty: the block is
**signed off** at its targets.

Closed in run 014: no global route overflow, with the free rows in front of each map's pin edge reaching past the
ends of its halo, 100 um channels between the buffers and a Metal3 global-route adjustment of 0.35; the layer RC
correlation, with the fit of all nets scaled per layer for the slack of the worst setup ends and the design repair
after global placement held to 0.5 ns transitions. Closed before: the Metal5 straps over the rows (run 009), the
stage setup margins (runs 011 and 014), the redundant registers removed so that sign-off's RTL comparison needs no
retimed units (run 008), the rules of the specification for requests that meet on one address or resource, each with
a bench run or check (run 002), and the hand-off views at each corner with sign-off's parasitic scaling and
read-backs (`make handoff`).

Mutant survivors: 28 of 30 and 19 of 20 mutants are caught. Survivors 2 and 15 are registers without reset whose
value never reaches an output before it is written; survivor 92 is a hold term of the forwarding buffer's pre-stage
that no legal stimulus reaches, argued by a port-level check in every bench run (run 002). The kit's extra DRC rules
are left out of the whole run, as at this size, and passed on the final layout in a group run of their own
(`make drc-extra`). Open: nothing. Not checked: the density rules of the kit's decks, which sign-off's runs leave
out.

## Releases

Release 1.1 is the commit tagged `v1.1`. Its design, constraints, flow and tool scripts are those of commit 44bce15,
whose final layout is run 014; the commits after it add only documents, run records, pictures, the recorded
sign-off figures and the emptied pending list. `signoff run signoff/rp3mux.toml --release` on a clean checkout of 4549e23 gave SIGNOFF PASS with
30 checks. The release holds that routed database's hand-off views (`make handoff`: GDS, LEF, netlist, and Liberty,
SPEF and SDC for each corner and mode), the integration notes (`doc/integration.rst`) and the stage margin table
(`doc/stage_margins.rst`).

Release 1.0 is the commit tagged `v1.0`, the layout of run 013 (commit 4d43102). It went out with the global route
overflow and the layer RC correlation open and was not signed off.

## Size

The RTL was frozen at commit e762572; commit fc881ea then removed redundant registers, a reason named in run 008.
Every setting of `TABLE_ENTRIES` synthesizes below the planned 32,000 cells (synthesis of commit 15a33c1, the RTL of
fc881ea):

| `TABLE_ENTRIES` | Cells | Without buffers |
|---|---|---|
| 16 | 25,534 | 23,997 |
| 32 | 26,796 | 25,115 |
| 48 (built) | 28,248 | 26,446 |

The block is built at 48, the nearest to the plan, and the planned size is corrected to about 28,250 cells. The
outline follows from that synthesis at 52% and 2.4:1.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `rp3mux` |
| `model/`, `tb/` | reference model and the self-checking testbench (twelve runs) |
| `tests/` | own checks: scan shift, four-state reset check, throughput at 16 and 48 table entries, and their failing cases |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own SDC |
| `flow/` | floorplan, pins, macros, power grid, scan swap and stitch, placement repairs, clock tree, routing, hand-off and report scripts, the layout check, the layer RC fit and the stage margins |
| `tools/` | the synthesis script and the commands of the team's tools (see `tools/README.rst`) |
| `signoff/` | sign-off configuration, the locked limits, the supply feed points (generated) and the pending list |
| `doc/` | specification (`interface.rst`), plan (`plan.rst`), sizes and margins (`budgets.rst`), stage margin table (`stage_margins.rst`), design review, integration notes, layout and grid pictures |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The block needs the tools of this machine: the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Yosys,
KLayout and the sign-off command `signoff`, which is the project's sign-off. Only `SIGNOFF PASS` from it is signed off.

The test command is `make ci` (what `.ci/run` calls). It runs sign-off's lock, design, bench, coverage and mutant
checks, the flow through placement, the floorplan and scan check, the equivalence check of the placed netlist, the
early sign-off of the placed design, the scan shift simulation, the four-state reset check and the throughput at 16
and 48 table entries, each own check also on its bad input, and ends with a line `ci: N passed, N failed`.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route` (to GDS), `power-sources` (sign-off's supply feed
points from the routed DEF), `handoff` (the hand-off views in `build/handoff`, with a manifest and read-backs),
`layout-picture`, `grid-picture`, `signoff` (every stage to GDS, the hand-off views, the feed points, the whole
sign-off run and then the own checks), `drc-extra` (the kit's extra DRC rules in a group run), `bench`, `early`,
`equiv-place`, `scan-sim`, `xsim`, `throughput-sizes`, `cell-check`, `stage-margins`, `rc-fit` and `rc-check`
(layer RC against extraction), `rc-crowding` and `rc-net-caps` (the comparisons of run 012). Each own check has a
`-case` target that shows it failing on a bad input. Every stage is rebuilt from committed files and restarts from
the stage whose inputs changed; on 8 threads the flow took about 12 minutes to GDS and the whole sign-off 26 minutes
more (run 014). The commands of the team's tools and their versions are in `tools/` (`tools/README.rst`).
