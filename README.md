# rp3mux

rp3mux is the OBSAI RP3-01 forwarding multiplexer of a remote radio chip, a hard block on IHP SG13G2 at
122.88 MHz. It receives messages from the upstream link, drops those addressed to the local front end through an
address-and-mask table, executes in-band control messages, and forwards the rest on the downstream link at a constant
latency. In the other direction it forwards the downstream link's messages and the front end's own messages onto the
upstream link, slot by slot as two programmable maps say. Six 512x64 SRAM macros buffer the messages and two 512x32
macros hold the maps.

<img src="doc/layout.png" width="480" alt="rp3mux layout">

## Targets and results

Release 1.3 is release 1.1's routed layout changed by a functional ECO of 127 cells (run 017): a read-only
`REVISION` register (index 15 of space 0, `16'h0103`), patched at the gates of the response registers' data inputs,
52 groups of spare cells and an ECO stage. It supersedes release 1.2 (run 015), whose ECO copied the changed logic's
whole fan-in cones. Figures come from release 1.3's layout (design commit 605f25b, run 017: the ECO stage, its
whole sign-off run and the own checks) unless a row names another run; those that the ECO cannot change keep run 014
(design commit 44bce15). "Sign-off" means the installed `signoff` command.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Core clock, `clk` and `dn_rx_clk` | 122.88 MHz (8.138 ns) at slow 1.08 V 125 C with 5% OCV, hold also at fast | setup met in both modes at every corner: worst flip-flop setup +0.921 ns (`u_dl_buf.u_buf2.rdata[26]`, as in release 1.1) and +1.552 ns at the patch's endpoints, recovery +0.426 ns at slow (clock-gate latches borrow time and read 0); hold +0.037 ns at fast | sign-off slack, 51 of 51 items, run 017; flip-flop figures on sign-off's extraction (`make eco-rc-check`) | closed |
| Scan shift | 25 MHz | +14.37 ns setup at slow in `shift` | sign-off slack, run 017 | closed |
| Uncertainty, port budgets, derates | 0.25 / 0.05 ns; 3.3, 4.4, 3.7 ns; 5% | as required | sign-off sdc, 21 of 21, run 017 | closed |
| Throughput, each direction | at most 3.81 cycles per message, none lost | 3.8095 cycles, 0 lost; at 16 and 48 table entries in run 014 | bench `workload`, run 017; `make throughput-sizes`, run 014 | closed |
| Downlink latency | constant, at most 16 cycles | 14 at 6.144 Gbps, 16 at 3.072 Gbps, spread 0 | bench `latency`, `latency_slow`, `mixed_*`, run 017 | closed |
| Address decision | registered one cycle after header assembly | assertion in `addr_extract`, never fails | bench, every run | closed |
| `REVISION` register | reads `16'h0103`, read only; release 1.1 reads 0 | read, written with its complement and read again in the `config` run; the model holds the value itself; six hand-made faults each fail that run; each bit from a tie cell of its own, with a spare tie cell of the other value beside it | bench 16 of 16 on the patched RTL, sign-off equiv and rtl, `make eco-equiv`, `make eco-revision-mutants`, run 017 | closed |
| ECO on the routed database | `ports`, `pins`, `pin_order`, `outline`, `placement`, `clock_tree` kept but for the ECO's cells; goals derived from the patch before the first run | frozen 7 of 7, only the spare flip-flops excepted; 127 patch cells, each with its reason; cells added 703 (at most 906), removed 0, resized 0, moved 0; nets rerouted 558 (at most 1,076) | sign-off frozen and goals, run 017 | closed |
| Spare cells | about 1% of the logic, by its density, out of the scan chains and the clock tree | 416 logic cells in 52 groups (1% of 41,735 logic cells) with 156 tie cells, and 16 revision spares; inputs tied, outputs open | `make eco-layout-check`, run 017; `doc/eco.png` | closed |
| Metal-only round | `REVISION` to `16'h0104` by tie cells alone, `base_layers` kept | bits 0, 1 and 2 moved to the spare tie cells beside their own; Metal1 to Metal5 and Via1 to Via4 changed, no cell placement; SIGNOFF PASS with 30 checks, `[frozen]` 7 of 7 with 0 changes to the base layers; 3 cells added and 3 removed in the netlist (the tie cells, all in place), 4 nets rerouted | sign-off frozen, `make eco-metal-layers`, run 017 | closed (recorded, not released) |
| Size | about 32,000 cells (`TABLE_ENTRIES` 16 to 48) | release 1.3: 28,094 synthesized (sign-off's `logic_cells` 26,311, without buffers and ties); 43,359 placed cells with scan, tree, hold, patch and spare cells (fill aside) | sign-off size and placement, run 017 | closed; planned size corrected, see below |
| Outline | 2.4:1 along the data flow, 52%; die at most 3,660,000 um2 | core 2920.32 x 1217.16 um (2.40:1), die 2939.52 x 1239.84 um (3,644,534 um2); 52.0% at the floorplan and 56.5% after routing (run 014), 56.7% after the ECO | sign-off placement and goals, `make eco-layout-check`, run 017 | closed |
| Edges, macro orientation, layers, keep-outs | per the plan | as planned, 100 um channels, 9 hard blockages free of cells | `make eco-layout-check`, sign-off routing, run 017 | closed |
| Power grid | Metal1, Metal5 and TopMetal1; TopMetal2 free | Metal1 rails, Metal5 straps over the rows and the macros, TopMetal1 supply pins; each supply in one piece | sign-off grid, run 017; `doc/grid.png` (run 014) | closed |
| Full scan, clock gating | eight chains, one per clock domain | 7 `clk` chains of 1,268 to 1,269 and one `dn_rx_clk` chain of 669, shifted end to end | `make eco-scan-sim`, run 017 | closed |
| Static IR drop | 3% per rail | 0.095% (1.14 mV), fed at the crossings with the chip's TopMetal2 straps every 200 um | sign-off ir, run 017 | closed |
| DRC, LVS | no violation, no waiver | 0 with the main rules; LVS 11 of 11; the kit's extra rules 0 on release 1.3's GDS (`make eco-drc-extra`, 82 minutes, run 017) | sign-off drc, lvs, run 017; `make eco-drc-extra` | closed |
| Density | the kit's rules, after fill | the block holds no fill and breaks 12 density rules (92 markers) on release 1.3's GDS, as on release 1.1's; the chip fills inside the outline, and that fill keeps every end positive by estimate on release 1.1 (worst setup +0.409 ns, hold +0.047 ns) | `make eco-drc-density`, run 017; `make fill-estimate`, run 015; `doc/integration.rst` | closed for the block; the chip's fill is the chip's |
| Equivalence | final netlist equal to synthesis and RTL | equiv 6 of 6 and rtl 6 of 6; the ECO's routed netlist proved equal to the patched RTL from reset | sign-off equiv, rtl, run 017; `make eco-equiv` | closed |
| Global route | no overflow | 0 gcell edges after the last incremental route (run 014); the ECO's incremental routes left the detailed router clean | flow, runs 014 and 017 | closed |
| Layer RC fitted to extraction | capacitance within 10%, 200 worst endpoints within 0.2 ns | release 1.1's fit, not fitted again: -5.9% and every end within 0.129 ns on release 1.3's layout (0.128 ns on release 1.1's, run 014) | `make eco-rc-check`, run 017 | closed |
| Stage setup margins | no endpoint passing a stage misses sign-off by more than 0.1 ns | placement 1.0, clock tree 0.7, global route 0.7 ns: 0 misses (release 1.1); the ECO reruns no stage | `make stage-margins`, run 014; `doc/stage_margins.rst` | closed (release 1.1's figure) |
| Power | reported | 52.5 mW on the workload at typical | sign-off power, run 017 | reported |

## What is closed and what is open

Release 1.3 is **signed off** on the ECO's layout: `signoff run signoff/rp3mux_eco13.toml --release` gives SIGNOFF
PASS with 31 checks, `[frozen]` included and the recorded figures compared (run 017). CI (`.ci/run` on a clean clone of 605f25b, empty HOME) passed 15 of 15 in 10 minutes. `make signoff` from a clean checkout of 605f25b
(76 minutes on 8 threads) rebuilt release 1.1's layout with the same DEF and release 1.3's with the same DEF
as the recording run, gave SIGNOFF PASS for release 1.1 (30 checks) and for release 1.3 (30 checks), and passed
every own check of both releases, each also failing on its bad input. `signoff/pending` is empty.

Closed in run 017, against release 1.2: the patch is 127 cells at the gates of the 32 response data inputs, each
with its reason, and no cell of release 1.1 is removed, moved or resized (release 1.2: 1,141 cells in, 772 out).
The patch's endpoints keep +1.55 ns, and the layer RC check passes on the ECO's layout with release 1.1's fit
(every end within 0.129 ns), where release 1.2 left 19 ends beyond 0.2 ns. The reference model holds the revision
itself, and the goals were derived from the patch before the first sign-off run. Mutant 12 of the patched RTL's
draw is equivalent to the design and is proved so by an own check (`make mutant12-equiv`, run 016); sign-off's
mutant check also proved it equivalent in run 017. The kit's extra DRC rules pass on release 1.3's GDS with 0
violations, and its density rules break as on release 1.1's GDS (both in group runs of their own, run 017).

The metal-only round (`make metal-round`, run 017) moved `REVISION` to `16'h0104` on release 1.3's layout by tie
cells alone, with `base_layers` kept; it is recorded and not released.

Release 1.1 stays **signed off** at its targets (run 014), and `make signoff` builds and passes it first. Mutant
survivors: 28 of 30 and 19 of 20 mutants are caught, on release 1.1's RTL and on the patched RTL. Survivors 2 and 15
are registers without reset whose value never reaches an output before it is written; survivor 92 is a hold term of
the forwarding buffer's pre-stage that no legal stimulus reaches, argued by a port-level check in every bench run
(run 002).

Weaknesses found in run 017: the detailed router, while it routes the ECO's new nets, moves the wires of 214 nets
that the patch does not touch, 31 of them clock nets. The clock tree keeps its cells and connections, but one
branch arrives 12 ps later at fast, and the worst hold end went from +0.048 ns to +0.037 ns. Fixing the clock nets
for the router left 35 pins of new cells without access, so it was not kept. Sign-off counts 703 added cells where
the netlist holds 715 new instances; the difference was not traced.

The block's GDS holds no metal fill. The kit's density rules, which sign-off's runs leave out, fail on it (12 rules,
92 markers, on release 1.1's and release 1.3's GDS), and the chip fills Activ, GatPoly and Metal1 to TopMetal2
inside the outline as well; `doc/integration.rst` gives the densities, the fill that meets the rules and its
estimated effect on timing on release 1.1. Not run on release 1.3: `stage-margins`, since the ECO reruns no stage,
and the fill estimate. Fill on Activ was not tried.

Cell counts: the size table below counts every kit cell of the synthesized netlist but buffers, so it includes the
tie cells (10 in release 1.1, 26 in releases 1.2 and 1.3); sign-off's `logic_cells` leaves out buffers and tie
cells. Release 1.1's synthesis thus gives 26,446 and 26,436.

## Releases

| Release | Release commit | Design commit | Layout | Rebuild |
|---|---|---|---|---|
| 1.3 | 0b56b60 | 605f25b | run 017: release 1.1's routed database and the ECO (`make eco`) | `git checkout 0b56b60 && make signoff`; `make metal-round` for the metal-only round |
| 1.2 | b46e241 | 81bbdef | run 015: release 1.1's routed database and the ECO (`make eco`) | `git checkout b46e241 && make signoff` (ends at the open `eco-rc-check`); `make metal-round` for the metal-only round |
| 1.1 | c094dab | 44bce15 | run 014 | `git checkout c094dab && make signoff` |
| 1.0 | 20689be | 4d43102 | run 013, not signed off | `git checkout 20689be && make route` |

The repository carries no tags: each release is named by its commits. A release commit adds only documents, run
records, pictures and recorded figures to its design commit. `make signoff` on a release commit rebuilds every
layout of that release from the committed files into an empty build folder and gives the same DEF.

Release 1.3's hand-off views come from the ECO's database (`make eco-handoff`, in `build/handoff_eco`: GDS, LEF,
netlist, and Liberty, SPEF and SDC for each corner and mode), with all 14 read-backs passing (run 017). Release
1.1's come from its own routed database (`make handoff`). The integration notes (`doc/integration.rst`) cover the
new register, the patch, the spare cells and the procedure of a metal-only fix. Main's `make signoff` builds
releases 1.1 and 1.3; release 1.2 is rebuilt from its own commit.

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
| `rtl/` | SystemVerilog RTL of release 1.1, one module per file; top `rp3mux` |
| `eco/` | patches of release 1.3 (`release_1_3`: RTL, model, testbench) and of the metal-only round (`metal_1_4`) |
| `model/`, `tb/` | reference model and the self-checking testbench (twelve runs) |
| `tests/` | own checks: scan shift, four-state reset check, throughput at 16 and 48 table entries, faults of `REVISION` in the patched RTL, the mutant copy of the mutant 12 proof, and their failing cases |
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
and 48 table entries, each own check also on its bad input, then applies release 1.3's patches and runs sign-off's
lock, design and bench checks on them, and ends with a line `ci: N passed, N failed`.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route` (to GDS), `power-sources` (sign-off's supply feed
points from the routed DEF), `handoff` (the hand-off views in `build/handoff`, with a manifest and read-backs),
`layout-picture`, `grid-picture`, `signoff` (release 1.1: every stage to GDS, the hand-off views, the feed points,
the whole sign-off run and the own checks; then release 1.3: the ECO, its hand-off views, its whole sign-off run and
its own checks), `eco` (the patches applied to a copy in `build/eco`, the patched RTL synthesized, the ECO stage run
on release 1.1's routed database and the screen of the changed endpoints), `eco-handoff`, `eco-own-checks`,
`eco-picture`, `metal-round` (the metal-only round, the GDS layers it changed and its sign-off), `drc-extra` and
`eco-drc-extra` (the kit's extra DRC rules in a group run, on release 1.1's and release 1.3's GDS), `drc-density`
and `eco-drc-density` (the kit's density rules in a group run), `mutant12-equiv` (sign-off's mutant 12 proved
equal to the RTL), `fill-estimate` (timing with metal fill), `bench`, `early`,
`equiv-place`, `scan-sim`, `xsim`, `throughput-sizes`, `cell-check`, `stage-margins`, `rc-fit` and `rc-check`
(layer RC against extraction), `rc-crowding` and `rc-net-caps` (the comparisons of run 012). Each own check has a
`-case` target that shows it failing on a bad input. Every stage is rebuilt from committed files and restarts from
the stage whose inputs changed; on 8 threads the flow took about 12 minutes to GDS and the whole sign-off 26 minutes
more (run 014). The commands of the team's tools and their versions are in `tools/` (`tools/README.rst`).
