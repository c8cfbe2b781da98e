# rp3mux

rp3mux is the OBSAI RP3-01 forwarding multiplexer of a remote radio chip, a hard block on IHP SG13G2 at
122.88 MHz. It receives messages from the upstream link, drops those addressed to the local front end through an
address-and-mask table, executes in-band control messages, and forwards the rest on the downstream link at a constant
latency. In the other direction it forwards the downstream link's messages and the front end's own messages onto the
upstream link, slot by slot as two programmable maps say. Six 512x64 SRAM macros buffer the messages and two 512x32
macros hold the maps.

<img src="doc/layout.png" width="480" alt="rp3mux layout">

## Targets and results

Figures come from the layout of commit 17497d7 (RTL frozen at e762572) and the whole sign-off run 006 on it (configuration of commit 0e1945b), unless a row says otherwise. "Sign-off" means the installed `signoff` command.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Core clock, `clk` and `dn_rx_clk` | 122.88 MHz (8.138 ns) at slow 1.08 V 125 C with 5% OCV, hold also at fast | setup met in both modes at every corner: worst flip-flop endpoint +0.43 ns at slow (clock-gate latches borrow time and read 0); hold +0.045 ns at fast | sign-off slack, 51 of 51 items | closed |
| Scan shift | 25 MHz | +14.39 ns setup at slow in `shift` | sign-off slack | closed |
| Uncertainty, port budgets, derates | 0.25 / 0.05 ns; 3.3, 4.4, 3.7 ns; 5% | as required | sign-off sdc, 21 of 21 | closed |
| Throughput, each direction | at most 3.81 cycles per message, none lost | 3.8095 cycles, 0 lost, at 16 and 48 table entries | bench `workload`; `make throughput-sizes` | closed |
| Downlink latency | constant, at most 16 cycles | 14 at 6.144 Gbps, 16 at 3.072 Gbps, spread 0 | bench `latency`, `latency_slow`, `mixed_*` | closed |
| Address decision | registered one cycle after header assembly | assertion in `addr_extract`, never fails | bench, all runs | closed |
| Size | about 32,000 cells (`TABLE_ENTRIES` 16 to 48) | 28,590 synthesized, 26,815 without buffers and ties, at 48 entries; 42,145 placed with scan, tree and hold cells | sign-off size | closed; planned size corrected, see below |
| Outline | 2.4:1 along the data flow, 52% | core 2923.68 x 1220.94 um (2.39:1), die 2942.88 x 1243.62 um; 52% at the floorplan, 55.3% after routing | sign-off placement | closed |
| Edges, macro orientation, layers | per the plan | checked | `make layout-check`, sign-off routing | closed |
| Full scan, clock gating | eight chains, one per clock domain | 7 `clk` chains and one `dn_rx_clk` chain, shifted end to end | `make scan-sim` | closed |
| Static IR drop | 3% per rail | 0.12% (1.47 mV), fed at the crossings with the chip's TopMetal2 straps every 200 um | sign-off ir | closed |
| DRC, LVS | no violation, no waiver | 0 (main rules, whole run); main and extra rules clean on the same layout in a group run; LVS 11 of 11 | sign-off drc, lvs | closed |
| Equivalence | final netlist equal to synthesis and RTL | equiv and rtl pass; the units whose registers synthesis joins are listed as retimed, and the placed netlist is proved equal to the RTL from reset | sign-off equiv, rtl; `make equiv-place` | closed |
| Global route | no overflow | 4 to 6 gcell edges, one track each; detailed routing clean | run 003 | open |
| Layer RC fitted to extraction | capacitance within 10%, 200 worst endpoints within 0.2 ns | 0.0%; 13 endpoints beyond 0.2 ns (worst 0.353 ns) | `make rc-check`, run 004 | open |
| Stage setup margins | no endpoint passing a stage misses sign-off by more than 0.1 ns | no endpoint fails sign-off; 945 (tree) and 1,638 (global route) lose more than the 0.3 ns margin plus 0.1 ns | `make stage-margins`, run 007 | open |
| Power | reported | 49.5 mW on the workload at typical | sign-off power | reported |

## What is closed and what is open

The sign-off command gives **SIGNOFF PASS** on the routed block (run 006: 29 checks passed, none failed), but the
block is **not signed off** as a whole: four targets that the command does not measure are open and stand in
`signoff/pending`, each with its figure.

Closed: the specification (`doc/interface.rst`) and plan, the full RTL with its self-checking testbench (twelve runs,
all passing, coverage 99.2% of lines and 99.1% of branches, mutants 28 of 30 and 19 of 20 caught, the three survivors
explained in `runs/002_bench_against_rtl.rst`), the flow from synthesis to a merged GDS with scan, clock gating, an
early memory clock and hold repair, the hand-off views (`make handoff`: GDS, LEF, Liberty at three corners, netlist,
SPEF, SDC by mode), and every check of the sign-off command: timing in both modes at every corner, electrical,
clocks, crossings, gate-level simulation, equivalence with synthesis and with the RTL, power and IR drop, placement,
routing, antennas, DRC and LVS.

Open (`signoff/pending`):

* global route overflow on 4 to 6 gcell edges, one track each (detailed routing is clean); four attempts did not
  clear it;
* the layer RC fitted to extraction matches capacitance (0.0%) but 13 of the 200 worst setup endpoints differ by
  more than 0.2 ns (`make rc-check` fails; run 004);
* the stage setup margins: no endpoint misses sign-off at all, but 945 endpoints after the tree and 1,638 at global
  route lose more than the 0.3 ns margin plus 0.1 ns on the way to sign-off (run 007; the data backs 0.9 and 1.6 ns);
* the power grid has Metal5 straps over the macros only, not over the standard cells.

The kit's extra DRC rules are left out of the whole run, as at a release of this size, and passed on the same layout
in a run of their own (run 003). The SPEF of the hand-off views is the same at every corner, since the flow has one
set of extraction rules; sign-off scales it to maximum and minimum RC itself.

The RTL is frozen at commit e762572 (the design files have not changed since): 28,590 cells at synthesis (26,815
without buffers and ties) with `TABLE_ENTRIES` = 48, the largest setting, which is the nearest to the planned 32,000.
Every setting from 16 to 48 synthesizes below 32,000 (22,666, 23,744 and 25,519 cells without buffers at 16, 32 and
48), so the planned size is corrected to about 28,600 cells. At 52% and 2.4:1 this gives a core of 2923.68 x 1220.94
um and a die of 2942.88 x 1243.62 um. After the freeze an RTL change needs a reason from a report, a review finding
or a failing test, named in its commit.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `rp3mux` |
| `model/`, `tb/` | reference model and the self-checking testbench (twelve runs) |
| `tests/` | own checks: scan shift, four-state reset check, throughput at 16 and 48 table entries, and their failing cases |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own SDC |
| `flow/` | floorplan, pins, macros, power grid, scan swap and stitch, clock tree, routing and report scripts, and the layout check |
| `tools/` | the synthesis script and the commands of the team's tools (see `tools/README.rst`) |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification (`interface.rst`), plan (`plan.rst`), sizes and margins (`budgets.rst`), design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The block needs the tools of this machine: the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Yosys,
KLayout and the sign-off command `signoff`, which is the project's sign-off. Only `SIGNOFF PASS` from it is signed off.

The test command is `make ci` (what `.ci/run` calls). It runs sign-off's lock, design, bench, coverage and mutant
checks, the flow through placement, the floorplan and scan check, the equivalence check of the placed netlist, the
early sign-off of the placed design, the scan shift simulation, the four-state reset check and the throughput at 16
and 48 table entries, each own check also on its bad input, and ends with a line `ci: N passed, N failed`.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route` (to GDS), `handoff` (the hand-off views in
`build/handoff`), `layout-picture`, `signoff` (every stage to GDS, the hand-off views, the whole sign-off run and
then the own checks), `bench`, `early`, `equiv-place`, `scan-sim`, `xsim`, `throughput-sizes`, `cell-check`,
`rc-fit` and `rc-check` (layer RC against extraction). Each own check has a `-case` target that shows it failing on
a bad input. Every stage is rebuilt from committed files and restarts from the stage whose inputs changed; a
run on 8 threads takes about 10 minutes to GDS and the whole sign-off about 27 minutes more.
