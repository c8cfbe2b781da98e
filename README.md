# rp3mux and rp3mux_deep

rp3mux is the OBSAI RP3-01 forwarding multiplexer of a remote radio chip, a hard block on IHP SG13G2 at
122.88 MHz. It receives messages from the upstream link, drops those addressed to the local front end through an
address-and-mask table, executes in-band control messages, and forwards the rest on the downstream link at a constant
latency. In the other direction it forwards the downstream link's messages and the front end's own messages onto the
upstream link, slot by slot as two programmable maps say. Six 512x64 SRAM macros buffer the messages and two 512x32
macros hold the maps.

rp3mux_deep is its derivative for longer link delays: the same socket, ports, edges, clocks, modes and targets, with
forwarding buffers of 1,024 messages per direction on six 1024x64 macros, so that `DL_DELAY` reaches 3,870 cycles at
6.144 Gbps (1,920 in rp3mux). Both blocks come from one RTL source: the define `RP3MUX_DEEP` sets the buffer depth,
the read-only `FEATURES` register and the top's name.

Release 1.8 of rp3mux and release 2.4 of rp3mux_deep are new layouts of both blocks from the current RTL. The RTL holds
the late-read guard of releases 1.5 and 2.1 (a read past the bound of its lateness leaves as the empty message and
sets `STATUS` bit 17 or 18), the five mends of releases 1.6 and 2.2, the two of releases 1.7 and 2.3, and one more: a
read that takes slices 0 and 1 while its own slice 1 still waits in the buffer's write stage, as after a short
upstream stall, now leaves as the empty message instead of carrying the payload of the message one buffer depth
earlier. `REVISION` reads `16'h0108`. rp3mux's core is the limits' outline, 3.36 um wider and 3.78 um taller than
release 1.1's. Figures come from run 027 (`runs/027_staged_slice1_read.rst`) on the layouts of design commit 7d5edda,
signed off with the bench of facd16c, unless a row says otherwise.

<img src="doc/layout.png" width="480" alt="rp3mux layout">

rp3mux, release 1.8 (above); rp3mux_deep's layout is `doc/layout_deep.png`.

## Status

| Block | State | Figures from |
|---|---|---|
| rp3mux, release 1.8 | **SIGNOFF PASS** with `--record` (30 checks); not signed off as a whole: one own check is open (`signoff/pending`: the global-route estimate is more than 0.2 ns off extraction at 2 of the 200 worst ends), and global route overflows on 1 gcell edge | run 027, layout of design commit 7d5edda |
| rp3mux_deep, release 2.4 | **SIGNOFF PASS** with `--record` (30 checks); every own check passes; global route overflows on 12 gcell edges | run 027, layout of design commit 7d5edda |

Releases 1.4 to 1.7 and 2.0 to 2.3 are superseded: each can send wrong or lost data in at least one case that release 1.8
mends. Their layouts, ECO rounds and sign-off configurations rebuild from their own commits
(table Releases below). `make signoff` from a clean clone and `--release` runs were not run for releases 1.8 and 2.4.
CI (`.ci/run`) on a clean clone of cc924d6 with an empty HOME passed 21 of 21 in 36 minutes (run 027); later commits
change documents only.

## Targets and results

Required values are the specification's (`signoff/rp3mux.limits.toml`, `signoff/rp3mux_deep.limits.toml`, the plan).
"Sign-off" means the installed `signoff` command. Figures come from run 027, each block's recording sign-off run on
its layout and the own checks on the same layout, unless a row says otherwise.

| Target | Required | rp3mux 1.8 | rp3mux_deep 2.4 | State |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | `--record`: SIGNOFF PASS, 30 checks, goals 8 of 8 | `--record`: SIGNOFF PASS, 30 checks, goals 7 of 7 | closed for sign-off |
| Core clock, `clk` and `dn_rx_clk` | 8.138 ns at slow with 5% OCV, hold also at fast | slack 51 of 51; setup 0 ns only at clock-gate latches, which borrow time; worst flip-flop setup +0.975 ns (read capture of `u_dl_map`); recovery +0.840 ns at slow; hold +0.049 ns at fast (`dft_scan_in[5]` to a scan data pin) | slack 51 of 51; setup 0 ns only at clock-gate latches; worst flip-flop setup +0.473 ns (read capture of `u_dl_buf.u_buf1`); recovery +1.028 ns at slow; hold +0.043 ns at fast (`loc_in_valid` to a clock gate's latch) | met |
| Scan shift | 25 MHz | +14.13 ns setup at slow in `shift` | +13.95 ns | met |
| Port budgets, uncertainty, derates | 3.3, 4.4, 3.7 ns; 0.25 / 0.05 ns; 5% | sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 | sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 | met |
| Throughput, each direction | at most 3.81 cycles per message, none lost, also at 16 and 48 entries | 3.8095 cycles, 0 lost; `make throughput-sizes` passes at 16 and 48 | the same | met |
| Downlink latency | constant, at most 16 cycles | 14 at 6.144 Gbps, 16 at 3.072 Gbps, spread 0 | the same | met |
| No torn, lost or repeated message in the eight mended cases | whole or empty, kept at the head when cut, never rewritten by a downstream reset | the directed tests of runs 024, 026 and 027 pass at RTL and on both netlists (sign-off gatesim 24 of 24); each fails on the RTL before its mend (runs 024, 026 and 027) | the same (gatesim 24 of 24) | met |
| Late reads | empty and flagged past the bound, clear within it | bench `late_read` passes | passes | met |
| Power | at most 47.0 mW on the workload at typical (rp3mux) | 44.31 mW (run 026: 44.85 mW); clock tree 7.24 mW, macros 12.11 mW (`make power-report`) | 49.56 mW, no goal in the derivative's limits (run 026: 48.57 mW) | met |
| Static IR drop | 3% per rail | VDD 0.068%, VSS 0.065% | VDD 0.074%, VSS 0.148% | met |
| Size | about 32,000 cells (planned size corrected to about 28,250 for rp3mux, 29,000 for rp3mux_deep) | 29,401 synthesized (sign-off's `logic_cells` 27,658); 43,826 in the routed block with scan, tree, hold and spare cells (the flow's count) | 29,472 synthesized (`logic_cells` 27,676); 45,017 routed | met; rp3mux is 4.1% over its corrected plan |
| Outline | 2.4:1, 52%; die at most 3,660,000 um2 (rp3mux), 5,000,000 um2 (rp3mux_deep) | die 2942.88 x 1243.62 um (3,659,824 um2), the limits' core; placed design 54.9% (`make layout-check`, within 3 points), routed 56.5% | die 3439.68 x 1451.52 um (4,992,764 um2), as release 2.0; placed 54.3%, routed 55.6% | met |
| Edges, macros, keep-outs, layers, scan chains | per the plan | `make layout-check` passes (0 items failed); 7 `clk` chains of 1,281 to 1,282 and one `dn_rx_clk` chain of 669, shifted end to end (`make scan-sim`) | layout check passes; chains of 1,284 to 1,285 and 669 | met |
| Four-state reset check | no unknown control output after reset | `make xsim` passes | passes | met |
| DRC, LVS, antennas | none (main rules) | 0, LVS 11 of 11, antenna 1 of 1; the kit's extra rules 0 (`make drc-extra`, 862 rules); without fill the density rules break 12 rules with 92 markers (`make drc-density`), as on release 1.4; the chip's fill is to meet them | 0, LVS 11 of 11, antenna 1 of 1; extra rules 0; density 13 rules, 104 markers without fill | met for the main and extra rules; density left to the chip's fill |
| Global route | no overflow | 1 gcell edge after the last incremental route; detailed route 0 violations | 12 gcell edges; detailed route 0 violations | **open** |
| Equivalence | final netlist equal to synthesis and RTL | equiv 6 of 6, rtl 6 of 6; placed netlist proved equal to the RTL (`make equiv-place`) | equiv 6 of 6, rtl 6 of 6; placed netlist proved equal to the RTL | met |
| Layer RC fitted to extraction | capacitance within 10%, 200 worst ends within 0.2 ns | the flow's global-route estimate (forecast from the kit's rules at sign-off's scale, long nets on Metal4 and Metal5): -2.6%; 2 ends beyond 0.2 ns, worst +0.259 ns (`u_dl_sched.buf_rd_seq[38]`) | -2.2%; every end within 0.2 ns, worst +0.033 ns | rp3mux **open** (`signoff/pending`); rp3mux_deep met |
| Stage setup margins | no end passing a stage with its margin misses sign-off by more than 0.1 ns | margins 1.1 / 0.85 / 0.85 ns: 0 misses; least margins 0.82 / 0.60 / 0.35 ns | margins 1.1 / 0.9 / 0.9 ns: 0 misses; least margins 0.88 / 0.75 / 0.44 ns | met |
| Coverage, mutants | lines and branches 90%; mutants 85% and 70% | 99.6% / 97.9%; 27 of 30 and 18 of 20 caught | 99.6% / 97.9%; 27 of 30 and 18 of 20 caught | met; survivor 99 (below) has no test |
| Own proofs | mutant 27 and mutant 12 proved to change no output; `REVISION` faults caught | `make mutant27-proof` exit 0, `mutant12-equiv` exit 0, `revision-mutants` 6 of 6 caught, each with its failing case | mutant 27 proof exit 0, its case exit 2 | met |
| Hand-off views | GDS, LEF, netlist, Liberty, SPEF and SDC per corner and mode | written, 14 read-backs pass (`make handoff`) | 14 read-backs pass | met |
| Timing with fill | every end positive with the chip's fill | every end positive with the fill of `flow/fill_rules.json` (`make fill-estimate`): setup +0.727 ns, recovery +0.658 ns at slow, hold +0.066 ns at fast | setup +0.475 ns, recovery +0.849 ns, hold +0.044 ns | met (functional mode; shift mode not estimated) |

The control draw of sign-off's mutants leaves number 99, an inverted `~open_cut` in `u_ul_sched.local_pop`. It acts
only where a slot stays open past its load stage, which `up_tx` never does (its fixed valid patterns leave at most
3 idle cycles), so no test reaches it there; no proof of that was run (runs 026 and 027).
## Releases

| Release | Release commit | Design commit | Layout | Rebuild |
|---|---|---|---|---|
| 1.8 and 2.4 (rp3mux_deep); rp3mux not signed off as a whole (its RC check is open) | the commit that adds `runs/027_staged_slice1_read.rst` | 7d5edda (bench of facd16c) | run 027: layouts of both blocks from the RTL of the staged slice-1 mend, rp3mux_deep with a tree margin of 0.9 ns | `make signoff` on main (both blocks) |
| 1.7 and 2.3 (rp3mux_deep), not signed off as a whole, superseded | 719ddff | 54a8442 | run 026: layouts of both blocks from the RTL of the two new mends, rp3mux in the limits' core | `git checkout 3fa4c5f && make signoff` (both blocks) |
| 1.6 and 2.2 (rp3mux_deep), not signed off as a whole, superseded | b7397dc | f11c206 | run 025: layouts of both blocks from the mended RTL of run 024, with the global routes' forecast estimate | `git checkout a47b63d && make signoff` (both blocks) |
| 1.5 and 2.1 (rp3mux_deep), late-read guard by ECO | e6f550d | b622504 | run 023: the ECO on the routed databases of releases 1.4 and 2.0 | `git checkout e6f550d && make signoff` (each release layout, then its late-read level; `make metal-round` for the metal-only rounds) |
| 2.0 (rp3mux_deep) | 910bf34 | 3a31d35 | run 020, signed off in run 021 | `git checkout 910bf34 && make signoff` (both blocks; rp3mux at release 1.4's layout with its metal-only round) |
| 1.4 | 05593e9 | 955f62e | run 019: a new layout from main's RTL, release 1.1's floorplan | `git checkout 05593e9 && make signoff` (the metal-only round to `16'h0105` included) |
| 1.3 | 0b56b60 | 605f25b | run 017: release 1.1's routed database and the ECO (`make eco`) | `git checkout 0b56b60 && make signoff`; `make metal-round` for the metal-only round |
| 1.2 | b46e241 | 81bbdef | run 015: release 1.1's routed database and the ECO (`make eco`) | `git checkout b46e241 && make signoff` (ends at the open `eco-rc-check`); `make metal-round` for the metal-only round |
| 1.1 | c094dab | 44bce15 | run 014 | `git checkout c094dab && make signoff` |
| 1.0 | 20689be | 4d43102 | run 013, not signed off | `git checkout 20689be && make route` |

The repository carries no tags: each release is named by its commits. Main's `make signoff` builds and signs off
rp3mux and then rp3mux_deep from the current RTL: every stage to GDS, the hand-off views, the supply feed points, the
whole sign-off run and the own checks. The ECO rounds of releases 1.2, 1.3 and 1.5 and 2.1, and the metal-only rounds
(`eco/`, `flow/eco*.mk`, `flow/eco_*.tcl`, `signoff/*_eco15.toml`, `signoff/*_eco21.toml`, `signoff/*_metal15.toml`,
`tests/late_read*`, and the proofs `release13-equiv`, `release14-equiv` of `tools/eqcheck.mk`) stay in the tree for
reference and are outside main's build and CI: they run at the commits in the table, e6f550d for the latest.

The hand-off views of releases 1.8 and 2.4 come from their routed databases (`make handoff`, in `build/handoff` and
`build/handoff_deep`: GDS, LEF, netlist, and Liberty, SPEF and SDC for each corner and mode), with all 14 read-backs
passing on each (run 027). The integration notes (`doc/integration.rst`) give the outline, pins and macros of run
026, which run 027's layout keeps, the power, IR drop and supply current, the clock gates, the revision register, the spare cells and the
procedure of a metal-only fix; their other layout figures name the run that measured them, most of them release
1.4's run 019.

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

The RTL of releases 1.8 and 2.4, with the late-read guard and eight mends, synthesizes to 29,401 cells in rp3mux
(sign-off's `logic_cells` 27,658), 4.1% over the corrected 28,250, and to 29,472 cells (`logic_cells` 27,676), 1.6%
over the planned 29,000, in rp3mux_deep (run 027). rp3mux_deep's outline stays as it was. rp3mux's core is the
limits' outline from release 1.7, because release 1.1's core placed the mended design of release 1.7 0.1 point beyond
the floorplan check (run 026).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of both blocks, one module per file; top `rp3mux`, or `rp3mux_deep` with the define `RP3MUX_DEEP` |
| `designs/` | the derivative's design description (`rp3mux_deep.json`; rp3mux's is `design.json`) |
| `eco/` | the patches of the late-read ECO of releases 1.5 and 2.1 (`late_read`) and of the REVISION-only metal round (`metal_1_5`), outside main's build (they run at e6f550d) |
| `model/`, `tb/` | reference model and the self-checking testbench (twelve runs), both taking the top's name and the depth from the define; the macro models through which the bench makes a memory bit fail (`tb/sram_models`, `tb/mem_fault.sv`) |
| `tests/` | own checks: scan shift, four-state reset check, throughput at 16 and 48 table entries, faults of `REVISION`, the mutant copies of the mutant proofs, the proof of mutant 27, the patches that gave back releases 1.3's and 1.4's RTL (outside main's build), the self-test faults that sign-off plants (`tests/faults`), and the failing cases |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own SDC |
| `flow/` | each block's settings (`flow/blocks/`), floorplan, pins, macros, power grid, scan swap and stitch, placement repairs, clock tree, spare cells, routing, the metal-only round, hand-off and report scripts, the layout check, the layer RC fit, the stage margins and the power and buffer reports |
| `tools/` | the synthesis script and the commands of the team's tools (see `tools/README.rst`) |
| `signoff/` | sign-off configurations (rp3mux, rp3mux_deep; those of the earlier ECO and metal-only levels, which run at e6f550d), the locked limits, the supply feed points (generated) and the pending list |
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
checks of rp3mux_deep, without the cases, the early sign-off included, and ends with a line `ci: N passed, N failed`.

`BLOCK` picks the block of every target below: `make BLOCK=rp3mux_deep route` builds the derivative in
`build/flow_deep`; rp3mux is the default.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route` (to GDS), `power-sources` (sign-off's supply feed
points from the routed DEF), `handoff` (the hand-off views in `build/handoff`, with a manifest and read-backs),
`layout-picture`, `grid-picture`, `eco-picture` (the spare cells), `signoff` (both blocks, rp3mux first: every stage
to GDS, the hand-off views, the feed points, the whole sign-off run and the own checks; `signoff-block` for the block
of `BLOCK` alone), `drc-extra` (the kit's extra DRC rules in a group run), `drc-density` (the kit's density rules in
a group run), `power-report` (power by kind, unit, flip-flop, gate and tree root from the whole run's power check),
`buffer-report` (the data buffers by the repair that made them), `path-classes` (setup by path class at placement,
or after the tree with `PATH_STAGE=cts`), `mutant12-equiv`, `mutant27-equiv` and `mutant27-proof`,
`revision-mutants`, `fill-estimate` (timing with metal fill), `bench`, `early`, `equiv-place`, `scan-sim`, `xsim`,
`throughput-sizes`, `layout-check`, `cell-check`, `stage-margins`, `rc-fit` (the layer RC fitted to extraction)
and `rc-check` (the flow's global-route estimate against extraction), `rc-crowding` and `rc-net-caps` (the comparisons of run 012). Each own check has a `-case` target that
shows it failing on a bad input. Every stage is rebuilt from committed files and restarts from the stage whose inputs
changed; on 6 threads, two blocks side by side, the flow took about 7 minutes to GDS and the whole sign-off about 58
minutes more (run 027). The commands of the team's tools and their versions are in `tools/` (`tools/README.rst`).
