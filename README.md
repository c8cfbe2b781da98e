# rp3mux and rp3mux_deep

rp3mux is the OBSAI RP3-01 forwarding multiplexer of a remote radio chip, a hard block on IHP SG13G2 at
122.88 MHz. It receives messages from the upstream link, drops those addressed to the local front end through an
address-and-mask table, executes in-band control messages, and forwards the rest on the downstream link at a constant
latency. In the other direction it forwards the downstream link's messages and the front end's own messages onto the
upstream link, slot by slot as two programmable maps say. Six 512x64 SRAM macros buffer the messages and two 512x32
macros hold the maps.

rp3mux_deep is its derivative for longer link delays: the same socket, ports, edges, clocks, modes and targets, with
forwarding buffers of 1,024 messages per direction on six 1024x64 macros, so that `DL_DELAY` reaches 3,850 cycles at
6.144 Gbps (1,900 in rp3mux). Both blocks come from one RTL source: the define `RP3MUX_DEEP` sets the buffer depth,
the read-only `FEATURES` register and the top's name, and without it the source is release 1.4 of rp3mux.
rp3mux_deep is released as 2.0.

Releases 1.5 of rp3mux and 2.1 of rp3mux_deep add the late-read guard as an ECO on the released routed databases: a
read that comes later than the bound of its lateness (503 incoming slots, 1,015 in rp3mux_deep) leaves as the empty
message and sets `STATUS` bit 17 or 18, where releases 1.4 and 2.0 could send a header with another message's
payload. `REVISION` reads `16'h0105`. The change lives as patches in `eco/late_read` and a scripted stage on each
released database (`make BLOCK=... eco-late-read`), at the levels `rp3mux_eco15` and `rp3mux_deep_eco21`.

<img src="doc/layout.png" width="480" alt="rp3mux layout">

rp3mux, release 1.4 (above); rp3mux_deep's layout (release 2.0) is `doc/layout_deep.png` and its grid
`doc/grid_deep.png`.

## Status

| Block | State | Figures from |
|---|---|---|
| rp3mux | **signed off**, release 1.4 (commit 05593e9); main's source rebuilds its layout byte for byte, and `--release` passes on main with the bench of release 2.0 | run 019, layout of 955f62e; run 021 for the bench, the fill estimate and the `--release` run on main |
| rp3mux_deep | **signed off, release 2.0** (release commit 910bf34, design commit 3a31d35); RTL frozen at c992711, the layout of run 020; metal-only round recorded on main | layout: run 020; sign-off with the die goal, bench, margins, fill and hand-off: run 021; metal-only round and `UL_DELAY` probe: run 022 |
| rp3mux_eco15 (rp3mux 1.5) | **SIGNOFF PASS** with `--record` (30 checks) and `--release` (31 checks); not signed off as a whole, since two own checks are open (`signoff/pending`): the layer RC check at the guard's paths and one surviving fault of the guard | run 023 |
| rp3mux_deep_eco21 (rp3mux_deep 2.1) | **SIGNOFF PASS** with `--record` (30 checks) and `--release` (31 checks); not signed off as a whole: the same two own checks open, and with the chip's fill the estimate misses setup by 0.078 ns on the guard's path (`signoff/pending`) | run 023 |

`make signoff` from a clean checkout of design commit 3a31d35 (86 minutes on 8 threads beside other runs, empty
HOME) rebuilt rp3mux with release 1.4's DEF and rp3mux_deep with run 020's DEF, both byte for byte, and gave SIGNOFF
PASS for rp3mux, its metal-only round and rp3mux_deep, with the recorded figures compared and every own check of both
blocks passing and failing on its bad input (run 021). CI (`.ci/run`) on a clean clone of 3a31d35 passed 21 of 21 in
21 minutes.

After the release (run 022): on a new machine, `make signoff` in a checkout of
9b2b1c6 with an empty build folder rebuilt both DEFs byte for byte and gave the same three SIGNOFF PASS verdicts
(63 minutes), and CI passed 21 of 21 in 694 s. The metal-only round now runs on either block, and `make signoff`
ends each block with it: rp3mux_deep's round on commit 3223c4c gave SIGNOFF PASS with `[frozen]` 7 of 7. A probe of `UL_DELAY` past
its bound found the bounds held with 12 to 20 cycles of margin and torn messages just past them (integration notes,
section Bring-up and delay programming). `make throughput-sizes` now runs its bench at 1 ps, as sign-off does.
`make signoff` from a clean clone of 2f4fec4 (83 minutes, empty HOME) rebuilt both releases and both metal-only rounds
with the recorded DEFs and gave SIGNOFF PASS for rp3mux, rp3mux_metal15, rp3mux_deep and rp3mux_deep_metal15, the
recorded figures compared, with every own check passing and failing on its bad input; CI on a clean clone of
2f4fec4 passed 21 of 21 in 878 s. Later commits change only documents.

## rp3mux: targets and results

Release 1.4 is a new layout of the whole block with release 1.1's outline, edges, macro places and floorplan, and
release 1.3's function with `REVISION` at `16'h0104`. It recovers power: 43.57 mW on the workload against 52.45 mW
for release 1.3 (run 017), by clock gates on the registers that load in a fraction of the cycles and a clock tree
that each gate stops (runs 018 and 019). Release 1.4 is commit 05593e9. Figures come from run 019, the layout of
design commit 955f62e, its recording sign-off run and the own checks on it, unless a row names another run.
"Sign-off" means the installed `signoff` command.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Power | at most 47.0 mW on the workload at typical | 43.57 mW (release 1.3: 52.45 mW, run 017; release 1.1's layout: 52.44 mW, run 018); clock tree 7.68 mW | sign-off power and goals, run 019 | closed |
| Core clock, `clk` and `dn_rx_clk` | 122.88 MHz (8.138 ns) at slow 1.08 V 125 C with 5% OCV, hold also at fast | setup met in both modes at every corner: worst flip-flop setup +1.053 ns (`u_dn_rx.seq_next[38]`), recovery +0.570 ns at slow (clock-gate latches borrow time and read 0); hold +0.078 ns at fast (release 1.3: +0.037 ns) | sign-off slack, 51 of 51 items, run 019 | closed |
| Scan shift | 25 MHz | +32.60 ns flip-flop setup at slow in `shift` (+14.18 ns at a clock gate's latch) | sign-off slack, run 019 | closed |
| Uncertainty, port budgets, derates | 0.25 / 0.05 ns; 3.3, 4.4, 3.7 ns; 5% | as required | sign-off sdc, 21 of 21, run 019 | closed |
| Throughput, each direction | at most 3.81 cycles per message, none lost | 3.8095 cycles, 0 lost, also at 16 and 48 table entries | bench `workload`; `make throughput-sizes`, run 019 | closed |
| Downlink latency | constant, at most 16 cycles | 14 at 6.144 Gbps, 16 at 3.072 Gbps, spread 0 | bench `latency`, `latency_slow`, `mixed_*`, run 019 | closed |
| Address decision | registered one cycle after header assembly | assertion in `addr_extract`, never fails | bench, every run | closed |
| Function | release 1.3's, apart from `REVISION` | the synthesized netlist proved equal to release 1.3's RTL (`REVISION` set to `16'h0104`) from reset, registers free, exit 0 in 112 s; its case (one gate changed) exit 1 | `make release13-equiv`, run 019 | closed |
| `REVISION` register | reads `16'h0104`, read only | read, written with its complement and read again in the bench's `config` run (which also reads `FEATURES`, zero in rp3mux); six hand-made faults each fail that run; each bit from a tie cell of its own, with a spare tie cell of the other value beside it | bench 16 of 16; `make revision-mutants`, run 019 | closed |
| Spare cells | about 1% of the logic, by its density, out of the scan chains and the clock tree | 51 groups placed by the flow before global route: 408 logic cells and 153 tie cells, and 16 revision spare tie cells (577 cells); inputs tied, outputs open, spare flip-flops clocked by tie cells | `make layout-check`, run 019; `doc/eco.png` | closed |
| Metal-only round | `REVISION` to `16'h0105` by tie cells alone, `base_layers` kept; recorded, not released | bit 0 moved to the spare tie cell beside its own; Metal1 to Metal3 and Via1 to Via2 changed, no cell placement; SIGNOFF PASS with 30 checks, `[frozen]` 7 of 7 with 0 changes to the base layers; 1 cell added and 1 removed in the netlist (the tie cells, both in place), 2 nets rerouted | sign-off frozen, `make eco-metal-layers`, run 019 | closed (recorded, not released) |
| Size | about 32,000 cells (`TABLE_ENTRIES` 16 to 48) | 28,442 synthesized (sign-off's `logic_cells` 26,586, without buffers and ties); 42,881 placed cells with scan, tree, hold and spare cells (fill aside) | sign-off size, run 019 | closed; planned size corrected, see below |
| Outline | 2.4:1 along the data flow, 52%; die at most 3,660,000 um2; release 1.1's edges and floorplan | core 2920.32 x 1217.16 um (2.40:1), die 2939.52 x 1239.84 um (3,644,534 um2), as release 1.1; 54.7% placed, 56.4% routed | sign-off placement and goals, `make layout-check`, run 019 | closed |
| Edges, macro orientation, layers, keep-outs | per the plan | as planned, 100 um channels, 9 hard blockages free of cells; the density-limited strip beside each map is 60 um wide (30 um in release 1.1) | `make layout-check`, sign-off routing, run 019 | closed |
| Power grid | Metal1, Metal5 and TopMetal1; TopMetal2 free | Metal1 rails, Metal5 straps over the rows and the macros, TopMetal1 supply pins; each supply in one piece | sign-off grid, run 019; `doc/grid.png` | closed |
| Full scan, clock gating | eight chains, one per clock domain | 7 `clk` chains of 1,268 to 1,269 and one `dn_rx_clk` chain of 669, shifted end to end; 157 clock gates, each open in shift | `make scan-sim`, run 019 | closed |
| Static IR drop | 3% per rail | VDD 0.058% (0.69 mV), VSS 0.091% (1.10 mV), fed at the crossings with the chip's TopMetal2 straps every 200 um | sign-off ir, run 019 | closed |
| DRC, LVS | no violation, no waiver | 0 with the main rules; LVS 11 of 11; the kit's extra rules 0 on release 1.4's GDS (`make drc-extra`, 43 minutes) | sign-off drc, lvs, run 019; `make drc-extra` | closed |
| Density | the kit's rules, after fill | the block holds no fill and breaks 12 density rules (92 markers) on release 1.4's GDS, as on release 1.1's and 1.3's; the chip fills inside the outline (`doc/integration.rst`) | `make drc-density`, run 019 | closed for the block; the chip's fill is the chip's |
| Equivalence | final netlist equal to synthesis and RTL | equiv 6 of 6 and rtl 6 of 6; the placed netlist proved equal to the RTL | sign-off equiv, rtl; `make equiv-place`, run 019 | closed |
| Global route | no overflow | 0 gcell edges after the last incremental route | flow, run 019 | closed |
| Layer RC fitted to extraction | capacitance within 10%, 200 worst endpoints within 0.2 ns | fitted again on release 1.4's layout: -4.7%, every end within 0.115 ns | `make rc-check`, run 019 | closed |
| Stage setup margins | no endpoint passing a stage misses sign-off by more than 0.1 ns | placement 1.0, clock tree 0.7, global route 0.7 ns: 0 misses; least margins 0.75 / 0.58 / 0.32 ns | `make stage-margins`, run 019; `doc/stage_margins.rst` | closed |
| Coverage, mutants | lines and branches at least 90%; mutants 85% and 70% | lines 99.2%, branches 97.6%; 26 of 30 and 19 of 20 caught, one more proved equivalent by sign-off | sign-off coverage and mutants, run 019 | closed |

## rp3mux: what is closed and what is open

Release 1.4 is **signed off**: the recording run (`signoff run signoff/rp3mux.toml --record`, 8 threads, 13 minutes)
gave SIGNOFF PASS with 29 checks and the power goal of 47.0 mW met at 43.57 mW, and every own check passed on the
same layout, each also failing on its bad input (run 019). `signoff run signoff/rp3mux.toml --release` on that layout
gave SIGNOFF PASS with 30 checks, the recorded figures compared. `make signoff` from a clean checkout of c1ce662 (39 minutes on 8 threads, empty HOME) rebuilt the
layout and its metal-only round with DEFs identical to the recording runs', gave SIGNOFF PASS for the block (30 checks)
and for the metal-only round (31 checks), the recorded figures compared, and passed every own check, each also
failing on its bad input. CI (`.ci/run` on a clean clone of
955f62e, empty HOME) passed 13 of 13 in 10 minutes. `signoff/pending` is empty.

From the shared source (run 020): without the define the RTL synthesizes to release 1.4's netlist byte for byte, and
the flow gives release 1.4's final DEF byte for byte (`make final-def-check`, with its case), so release 1.4's figures
and its metal-only round hold for main. `make release14-equiv` proves the synthesized netlist equal to release 1.4's
RTL from reset (exit 0; its case exit 1). `make signoff` on main gave SIGNOFF PASS for rp3mux (30 checks, the
recorded figures compared) and for the metal-only round (31 checks), with every own check passing and failing on its
bad input. The bench now also forwards at the specification's largest `DL_DELAY` (1,900 and 3,800 cycles) and reads
`FEATURES` (zero in rp3mux); rp3mux's figures are unchanged.

With release 2.0's bench (run 021), whose `bist` run also meets failing memories, `signoff run signoff/rp3mux.toml
--release` on main gave SIGNOFF PASS with 31 checks (goals 8 of 8, the two self-test faults of `[[fault]]` caught,
the recorded figures compared). Lines and branches rose to 99.6% and 98.1%; mutants stay at 26 of 30 and 19 of 20.
The fill estimate on release 1.4's layout keeps every end positive: flip-flop setup +0.971 ns and recovery +0.429 ns
at slow, hold +0.089 ns at fast, with the fill of `flow/fill_rules.json` (`doc/integration.rst`, section Timing with
fill).

Power, before and after (sign-off power, typical corner, workload):

| Kind | Release 1.1's layout (run 018) | Release 1.4 (run 019) |
|---|---|---|
| Flip-flops | 19.90 mW | 16.12 mW |
| Macros | 12.10 mW | 12.11 mW |
| Clock tree | 10.50 mW | 7.56 mW |
| Clock gates and their copies | 1.47 mW | 0.96 mW |
| Buffers | 6.48 mW | 5.01 mW |
| Logic | 2.00 mW | 1.81 mW |
| Total | 52.44 mW | 43.57 mW |

What remains (run 019): the macros' 12.1 mW are their accesses, which the RTL already limits to the cycles that
read or write them; the free `clk` tree (241 cells) takes 4.5 mW for the flip-flops that load in most cycles, 157 gates and
the memories; the transmitters' and receivers' data words load in every valid cycle; the data buffers' own power
is about 1.1 mW, of which the rules would free some 0.2 mW (run 018).

Open weaknesses: mutant survivor 27 (the forwarding buffer's slice-0 tag bit kept through a self-test) is now proved
to change no output with the macros taken at their function (`make mutant27-proof`, sby k-induction, exit 0 in about
12 s; its case fails at the written data, run 020); sign-off's own analysis still lists it as a survivor, since it
compares the macros at their pins. Survivors 2 and 15 are registers without reset whose value never reaches an output before it is written;
survivor 92 is argued by a port-level check in every bench run (run 002); survivor 12 is proved equivalent by
`make mutant12-equiv` (exit 0 in 227 s, run 019). The block's GDS holds no metal fill: the chip fills inside the
outline; the timing estimate with fill (`make fill-estimate`) keeps every end positive on release 1.4's layout (run
021). Fill on Activ was not tried. Just past the 512-slot bound of `UL_DELAY` (12 to 17 cycles beyond it, run 022)
and of `DL_DELAY`, release 1.4 can send a header with another message's payload before late messages leave empty;
release 1.5 drops every such read and flags it (run 023).

Cell counts: the size table below counts every kit cell of the synthesized netlist but buffers, so it includes the
tie cells; sign-off's `logic_cells` leaves out buffers and tie cells.

## rp3mux_deep: targets and results

The derivative's targets are rp3mux's (`signoff/rp3mux_deep.limits.toml`: clocks, port budgets, IR drop, layers and
the bench's goals) with a ceiling of 58,000 cells and a die of at most 5,000,000 um2, from the outline derived in
`doc/budgets.rst` (section rp3mux_deep outline). Release 2.0 is the layout of run 020 (commit 88e480d, RTL of
c992711); the figures come from that run unless a row names run 021, the release's sign-off on design commit 3a31d35.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Core clock, `clk` and `dn_rx_clk` | 8.138 ns at slow with 5% OCV, hold also at fast | worst flip-flop setup +0.570 ns (read capture of `u_dl_buf.u_buf0`), recovery +0.346 ns at slow; hold +0.048 ns at fast; clock-gate latches borrow time and read 0 | sign-off slack, 51 of 51, run 020 | met in the first pass |
| Scan shift | 25 MHz | +32.41 ns flip-flop setup at slow in `shift` (+13.99 ns at a clock gate's latch) | sign-off slack, run 020 | met |
| Port budgets, uncertainty, derates | as rp3mux | as required | sign-off sdc 21 of 21, constrained 19 of 19, run 020 | met |
| Throughput, latency | 3.81 cycles per message, none lost; constant latency of at most 16 | 3.8095 cycles, 0 lost, also at 16 and 48 entries; 14 and 16 cycles, spread 0 | bench; `make throughput-sizes`, run 020 | met |
| Largest `DL_DELAY` | 3,850 cycles at 6.144 Gbps, 7,700 at 3.072 Gbps (specification, section rp3mux_deep) | every message at exactly its delay and none lost at both bounds and across rates; a probe was clean up to 3,908 and 7,808 cycles | bench tails of `latency`, `latency_slow`, `mixed_*`, run 020 | met |
| `UL_DELAY` bound | each uplink message read within 1,024 incoming slots (3,900 cycles at 6.144 Gbps, 7,801 at 3.072 Gbps) | a probe with `frm_sync` at the downstream boundary was clean up to 3,914 to 3,916 and 7,817 to 7,819 cycles (3.072 into 6.144 Gbps: 7,819 to 7,821); torn messages follow for a few cycles, then empty ones | probe outside the repository, three seeds, run 022 | bound holds, 14 to 20 cycles of margin |
| Metal-only round | `REVISION` to `16'h0105` by tie cells alone, `base_layers` kept; recorded, not released | bit 0 on the spare tie cell beside its own; Metal1 to Metal4 and Via1 to Via3 changed, no cell placement; SIGNOFF PASS with 30 checks, `[frozen]` 7 of 7, 1 cell added and 1 removed, 2 nets rerouted | `make BLOCK=rp3mux_deep metal-round`, run 022 | recorded, not released |
| `FEATURES`, `REVISION` | `16'h0001`, `16'h0104`, read only | read, written with the complement, read again | bench `config`, run 020 | met |
| Self-test over 1,024 words | no fail bit on good macros, maps below address 512; a failing memory named alone | `bist_done` 10,255 cycles after the start edge, no fail bit, traffic returns; with one bit failing in turn in buffer words 300, 512 and 1,023 and map words 511 and 0 (stuck at 0, at 1, and set by a write to the word beside it), the fail bit of that memory alone, `bist_done` in its cycle and traffic after it, at RTL and on both netlists; a maps' compare one cycle early and a buffer compare below 512 only each fail the run | bench `bist`, sign-off gatesim and faults 2 of 2, run 021 | met |
| Size | at most 58,000 cells; planned about 29,000 | 28,488 synthesized (sign-off's `logic_cells` 26,624); 44,081 placed with scan, tree, hold and spare cells | sign-off size, run 020 | met; the plan holds within 2% |
| Outline | 52%, 2.4:1, rp3mux's edges and floorplan with the taller rows | core 3420.48 x 1428.84 um (2.394:1, 51.9%), die 3439.68 x 1451.52 um (4,992,764 um2); 53.8% placed, 55.2% routed | `make layout-check`, run 020; sign-off goals 7 of 7, run 021 | met: die goal at most 5,000,000 um2 |
| Memory clock offset | 1.0 ns with a tolerance of 0.15 ns at slow, on an early branch of the tree (`doc/budgets.rst`, `doc/plan.rst`) | 0.890 to 0.901 ns at slow (spread 0.011 ns), 0.406 to 0.421 ns at fast; read capture +0.570 ns, macro inputs at least +3.23 ns setup at slow and +0.19 ns hold at fast | flow's tree report, run 020; sign-off slack, run 021 | met, within the tolerance |
| Static IR drop | 3% per rail | VDD 0.070%, VSS 0.065%, fed at the chip's TopMetal2 crossings | sign-off ir, run 020 | met |
| DRC, LVS, antennas | none | 0 with the main rules, LVS 11 of 11; the kit's extra rules 0 (`make BLOCK=rp3mux_deep drc-extra`, 43 minutes); the block holds no fill and breaks 13 density rules (103 markers; rp3mux 12 and 92) | sign-off drc, lvs, antenna; `make BLOCK=rp3mux_deep drc-extra`, `drc-density`, run 020 | met; density is the chip's fill |
| Global route | no overflow | 0 gcell edges; detailed route 0 violations | flow, run 020 | met |
| Equivalence | final netlist equal to synthesis and RTL | equiv 6 of 6, rtl 6 of 6; placed netlist proved equal to the RTL | sign-off; `make BLOCK=rp3mux_deep equiv-place`, run 020 | met |
| Layer RC, stage margins | within 10% and 0.2 ns; no miss | -4.8%, worst end 0.142 ns; 0 misses, least margins 0.98 / 0.65 / 0.40 ns; the fit and the margins were made on rp3mux and checked on the derivative | `make BLOCK=rp3mux_deep rc-check`, `stage-margins`, run 021; `doc/stage_margins.rst` | met |
| Timing with fill | every end positive with the chip's fill | flip-flop setup +0.602 ns, recovery +0.166 ns at slow, hold +0.050 ns at fast with the fill of `flow/fill_rules.json` | `make BLOCK=rp3mux_deep fill-estimate`, run 021 | met (estimate, functional mode) |
| Hand-off views | GDS, LEF, netlist, and Liberty, SPEF and SDC per corner and mode, each timing view with one corner loaded | written, 14 of 14 read-backs pass | `make BLOCK=rp3mux_deep handoff`, run 021 | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.6% / 98.1%; 27 of 30 and 19 of 20 | sign-off, run 021 | met |
| Power | no goal in the derivative's limits | 47.58 mW on the workload (release 1.4: 43.57 mW); the 1024x64 macros add 3.7 mW | sign-off power, `make power-report`, run 020 | recorded |

## rp3mux_deep: what is closed and what is open

Release 2.0 is **signed off**. The derivative's RTL is frozen at commit c992711, and its layout is that of run 020.
On design commit 3a31d35, with the die goal in the limits and the bench's failing memories, `signoff run
signoff/rp3mux_deep.toml` gave SIGNOFF PASS with 31 checks, and so did the run with `--record` (30 checks, 19 figures
written, the same as run 020's) and the run with `--release` (31 checks, the recorded figures
compared). Every own check passed on its layout and failed on its bad input, and the 14 hand-off read-backs passed
(run 021). `signoff/pending` holds nothing for it.

Open in release 2.0: a `DL_DELAY` or `UL_DELAY` just past its bound can send a header with another message's payload
for a few cycles before late messages leave empty (runs 020 and 022); release 2.1 drops and flags every such read
(run 023). The bench's memory faults are on for one self-test each, so a
memory that fails in traffic is not modelled. The fill estimate covers the functional mode only; the block holds no
fill and breaks the density rules as rp3mux's does, for the chip's fill. The metal-only round was recorded on the
derivative in run 022 and is not released.

## Releases 1.5 and 2.1: the late-read guard

CI (`.ci/run`) on a clean clone of 4e31d64 with an empty HOME passed 25 of 25 in 19 minutes. `make signoff` from a
clean clone was not run for these levels.

Both bounds of the delays are restated as a read lateness (Interface specification, section Read lateness), and a
guard at the read of slice 0 drops every read past it. The change is a functional ECO on each released routed
database: the guard's subtract-and-compare (247 cells per buffer) is far more than the spare groups near it hold (8
cells each, 2 to 5 groups within 300 um), so its cells are placed among the locked start cells, while the two late
flip-flops and their scan multiplexers are spare cells and bit 0 of `REVISION` moves to its spare tie cell. Figures
come from run 023 (`runs/023_late_read_guard.rst`), on the layouts that commit b622504 builds (patches of 05e90bb).

| Target | Required | rp3mux_eco15 | rp3mux_deep_eco21 | State |
|---|---|---|---|---|
| No torn message at any delay; late reads flagged | every message whole or empty; `STATUS` 17 and 18 set past the bound, clear within it, early reads set nothing, a clear after the frame start holds | bench `late_read` passes (0 torn); on the released RTL it sends 359 torn messages (`make late-read-case`) | passes (0 torn); 1,165 torn on release 2.0's RTL | closed at RTL and on both netlists (sign-off gatesim) |
| Earlier runs unchanged | same output slot by slot | 167,609 slots identical apart from the 8 `REVISION` responses | bench 16 of 16 | closed |
| Function of the layout | the ECO netlist equal to the patched RTL from reset | `make late-equiv` exit 0 (cases: one gate changed exit 1; the released netlist exit 2 naming both `read_cleared` inputs) | the same | closed |
| Sign-off | SIGNOFF PASS, `--record` and `--release` | `--record`: SIGNOFF PASS, 30 checks, `[frozen]` 7 of 7 (0 moved, 0 resized), goals 13 of 13; `--release`: SIGNOFF PASS, 31 checks | the same | closed for sign-off; own checks open below |
| Timing against the release | the release's margins, or the loss stated | new paths +0.571 ns at slow (`u_cfg.ul_late`; release 1.4: +1.053 ns), recovery +0.570 ns, hold +0.078 ns at fast | new paths +0.109 ns at slow (`u_cfg.ul_late`; release 2.0: +0.570 ns), recovery +0.333 ns, hold +0.048 ns | met; rp3mux_deep's new paths are its thinnest ends |
| Power, IR | recorded | 43.68 mW (1.4: 43.57); VDD 0.058%, VSS 0.091% | 47.73 mW (2.0: 47.58); VDD 0.070%, VSS 0.066% | recorded |
| Scan | full scan, the new flip-flops in `clk` chains | chains 2 and 5 at 1,269, `make late-scan-sim` 0 wrong | chains 2 and 4 at 1,272, 0 wrong | closed |
| Layout check of the ECO | used spares held to their new connections, with a case | `make late-layout-check` passes, its case fails | passes, case fails | closed |
| Layer RC | within 10% and 0.2 ns | -5.0%, 4 ends beyond 0.2 ns (worst +0.535 ns, the guard's paths) | -5.1%, 2 ends (worst +0.374 ns) | **open** (`signoff/pending`) |
| Faults of the new logic | each caught by the bench | 5 of 6 caught by `late_read` (`make late-read-mutants`); the guard that ignores the pre-stage survives | the same | **open** (`signoff/pending`) |
| Timing with fill | every end positive | setup +0.483 ns, recovery +0.427 ns at slow, hold +0.089 ns at fast | setup **-0.078 ns** at `u_cfg.ul_late` (+0.109 without fill), recovery +0.156 ns, hold +0.051 ns | rp3mux met; rp3mux_deep **open** after three repairs (`signoff/pending`) |
| DRC with the kit's extra rules | none | 0 (`make late-drc-extra`, 41 minutes); density 12 rules, 92 markers as release 1.4 (no fill) | 0 (39 minutes); density not run | met |

## Releases

| Release | Release commit | Design commit | Layout | Rebuild |
|---|---|---|---|---|
| 2.1 (rp3mux_deep) and 1.5, not signed off as a whole | see the status table | b622504 | run 023: the ECO on the routed databases of releases 2.0 and 1.4 | `make signoff` on main (each block's release layout, then its late-read level) |
| 2.0 (rp3mux_deep) | 910bf34 | 3a31d35 | run 020, signed off in run 021 | `git checkout 910bf34 && make signoff` (both blocks; rp3mux at release 1.4's layout with its metal-only round) |
| 1.4 | 05593e9 | 955f62e | run 019: a new layout from main's RTL, release 1.1's floorplan | `git checkout 05593e9 && make signoff` (the metal-only round to `16'h0105` included) |
| 1.3 | 0b56b60 | 605f25b | run 017: release 1.1's routed database and the ECO (`make eco`) | `git checkout 0b56b60 && make signoff`; `make metal-round` for the metal-only round |
| 1.2 | b46e241 | 81bbdef | run 015: release 1.1's routed database and the ECO (`make eco`) | `git checkout b46e241 && make signoff` (ends at the open `eco-rc-check`); `make metal-round` for the metal-only round |
| 1.1 | c094dab | 44bce15 | run 014 | `git checkout c094dab && make signoff` |
| 1.0 | 20689be | 4d43102 | run 013, not signed off | `git checkout 20689be && make route` |

The repository carries no tags: each release is named by its commits. A release commit adds only documents, run
records, pictures and recorded figures to its design commit. `make signoff` on a release commit rebuilds every
layout of that release from the committed files into an empty build folder and gives the same DEF. Main's `make
signoff` builds and signs off rp3mux (release 1.4's layout, byte for byte) and then rp3mux_deep, each followed by
its late-read level (releases 1.5 and 2.1); the REVISION-only metal rounds stay reachable as `make metal-round`;
releases 1.4, 1.3,
1.2 and 1.1 also rebuild from their own commits.

Release 1.4's hand-off views come from its routed database (`make handoff`, in `build/handoff`: GDS, LEF,
netlist, and Liberty, SPEF and SDC for each corner and mode), with all 14 read-backs passing (run 019). The integration notes
(`doc/integration.rst`) give the power, IR drop and supply current, the clock gates, the revision register, the
spare cells and the procedure of a metal-only fix.

## Size

The RTL was frozen at commit e762572; commit fc881ea then removed redundant registers, a reason named in run 008.
Every setting of `TABLE_ENTRIES` synthesized below the planned 32,000 cells (synthesis of commit 15a33c1, the RTL of
fc881ea):

| `TABLE_ENTRIES` | Cells | Without buffers |
|---|---|---|
| 16 | 25,534 | 23,997 |
| 32 | 26,796 | 25,115 |
| 48 (built) | 28,248 | 26,446 |

The block is built at 48, the nearest to the plan, and the planned size is corrected to about 28,250 cells.
Release 1.4's RTL, with the revision register and 28 more clock gates, synthesizes to 28,442 cells at 48 entries
(run 019). Since release 1.4 the outline is release 1.1's, fixed in the block's flow settings (`OUTLINE_CORE` in
`flow/blocks/rp3mux.mk`), whatever the synthesized area; the synthesized area alone would now ask for a slightly
larger core (run 019).

rp3mux_deep's first synthesis at 48 entries gave 28,488 cells (26,650 without buffers) against the planned 29,000,
1.8% under, so its planned size stands (run 020).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of both blocks, one module per file; top `rp3mux`, or `rp3mux_deep` with the define `RP3MUX_DEEP` |
| `designs/` | the derivative's design description (`rp3mux_deep.json`; rp3mux's is `design.json`) |
| `eco/` | the patches of the late-read guard (`late_read`: RTL, model and bench) and the value patch of the REVISION-only metal round (`metal_1_5`) |
| `model/`, `tb/` | reference model and the self-checking testbench (twelve runs), both taking the top's name and the depth from the define; the macro models through which the bench makes a memory bit fail (`tb/sram_models`, `tb/mem_fault.sv`) |
| `tests/` | own checks: scan shift, four-state reset check, throughput at 16 and 48 table entries, faults of `REVISION`, the mutant copies of the mutant proofs, the proof of mutant 27, the patches that give back releases 1.3's and 1.4's RTL, the self-test faults that sign-off plants (`tests/faults`), and the failing cases |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own SDC |
| `flow/` | each block's settings (`flow/blocks/`), floorplan, pins, macros, power grid, scan swap and stitch, placement repairs, clock tree, spare cells, routing, the metal-only round, hand-off and report scripts, the layout check, the layer RC fit, the stage margins and the power and buffer reports |
| `tools/` | the synthesis script and the commands of the team's tools (see `tools/README.rst`) |
| `signoff/` | sign-off configurations (rp3mux, its metal-only round, rp3mux_deep), the locked limits, the supply feed points (generated) and the pending list |
| `doc/` | specification (`interface.rst`), plan (`plan.rst`), sizes and margins (`budgets.rst`), stage margin table (`stage_margins.rst`), design review, integration notes, layout, grid and spare cell pictures |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The block needs the tools of this machine: the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Yosys,
KLayout and the sign-off command `signoff`, which is the project's sign-off. Only `SIGNOFF PASS` from it is signed off.

The test command is `make ci` (what `.ci/run` calls). For rp3mux it runs sign-off's lock, design, bench, coverage
and mutant checks, the flow through placement, the floorplan and scan check of the placed design, the equivalence
check of the placed netlist, the early sign-off of the placed design, the scan shift simulation, the four-state reset
check and the throughput at 16 and 48 table entries, each own check also on its bad input. It then runs the same
checks of rp3mux_deep, without the cases, then the patched copy, lock, design and bench of both late-read levels, and
ends with a line `ci: N passed, N failed`.

`BLOCK` picks the block of every target below: `make BLOCK=rp3mux_deep route` builds the derivative in
`build/flow_deep`; rp3mux is the default.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route` (to GDS), `power-sources` (sign-off's supply feed
points from the routed DEF), `handoff` (the hand-off views in `build/handoff`, with a manifest and read-backs),
`layout-picture`, `grid-picture`, `eco-picture` (the spare cells), `signoff` (both blocks, rp3mux first: every stage
to GDS, the hand-off views, the feed points, the whole sign-off run, the own checks, then the block's late-read
level: the stage, its picture, its sign-off and its own checks; `signoff-block` for the block of `BLOCK` alone),
`late-round`, `eco-late-read` (the late-read stage on the released database), `eco-late-picture`, `eco-late-spares`
(the spare map), `late-own-checks` (`late-layout-check`, `late-equiv` and its cases, `late-scan-sim`, `late-rc-check`,
`late-fill-estimate`, `late-read-mutants`, `late-read-case`), `late-drc-extra`, `late-drc-density`,
`metal-round`, `drc-extra` (the kit's extra DRC rules in a group run), `drc-density` (the kit's density rules in a
group run), `power-report` (power by kind, unit, flip-flop, gate and tree root from the whole run's power check),
`buffer-report` (the data buffers by the repair that made them), `path-classes` (setup by path class at placement,
or after the tree with `PATH_STAGE=cts`), `release13-equiv`, `release14-equiv`, `final-def-check`, `mutant12-equiv`,
`mutant27-equiv` and `mutant27-proof`, `revision-mutants`, `fill-estimate` (timing with metal fill), `bench`, `early`, `equiv-place`,
`scan-sim`, `xsim`, `throughput-sizes`, `layout-check`, `cell-check`, `stage-margins`, `rc-fit` and `rc-check`
(layer RC against extraction), `rc-crowding` and `rc-net-caps` (the comparisons of run 012). Each own check has a
`-case` target that shows it failing on a bad input. Every stage is rebuilt from committed files and restarts from
the stage whose inputs changed; on 8 threads the flow took about 9 minutes to GDS and the whole sign-off 13 minutes
more (run 019). The commands of the team's tools and their versions are in `tools/` (`tools/README.rst`).
