# dsc_encoder

`dsc_encoder` is one display stream compression encoder engine of a display controller, hardened
flat in ASAP7 at an 800 MHz core clock. It codes two horizontally adjacent slices, interleaved group
by group, at one three-pixel group a cycle (2.4 Gpixel/s), and sends each slice's stream over its own
pair of 16-bit source-synchronous lanes. Parameters arrive over an 8-bit register ring. The block
holds 14 SRAM macros and is signed off in two modes, `func` and `shift`, at SS and FF. Its coding
uses the tools of DSC 1.2a, but the stream is **not DSC 1.2a**: a DSC 1.2a decoder cannot decode
the lanes (see what is open).

![routed layout of the release 1.1 run, placed cells coloured by unit, with the SRAM macros and the pin groups](runs/2026-12-26-release-1.1-units.png)

The block is **signed off at commit `948e8de`, release 1.1**. `make signoff SIGNOFF_FLAGS=--record
NUM_CORES=12`, run once from a clean clone of `948e8de` with an empty `build/` and the locked limits
beside it, went from synthesis through routing, both ECO stages, the final step, sign-off and the own
checks with no stop or restart, and ended in

    SIGNOFF PASS dsc_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with all twelve own checks passing. `signoff run signoff/dsc_encoder.toml --release` on that run's
build printed "SIGNOFF PASS dsc_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults" (lock and record among the passed). The record is `runs/2026-12-26-release-1.1.rst`. The three misses of the whole
run of `9c0bec8` (`runs/2026-12-26-whole-run.rst`) are mended ahead of routing: the fanout limit at
placement split the 42 large nets, the tree left no register on a trunk net, and the synchronizers'
extra hold before routing left shift hold at +2.5 ps at its worst (an SRAM input); the ECO stage
found nothing to mend and started no router.

The RTL after the release differs in one change, which has not been laid out: since `94c2da4`
`pix_ready` is low while a rate-buffer flush lasts, so that a frame offered right after `lane_rst_n`
rises is coded whole instead of being taken and cleared by the flush (the interface chapter's
Resets section gives the bounds, and the bench's `lane_reset_resume` checks 52 such frames). The
other commits after the release change the bench, the documents and the sign-off configuration's
crossing entries, which since `25e5e79` permit only the Gray pointers and the top bit of each binary
pointer. A whole run of `25e5e79` (release 1.1's RTL and flow with those entries) matched the release
run's counts at every stage up to the pre-route repair and was stopped there, before detailed
routing, because this machine ran it at about half the release run's speed. Sign-off's crossings
check passed on its pre-route database (10 of 10, 390 crossings); no routed database of that commit
exists (`runs/2026-12-27-whole-run-stopped.rst`).

Every figure below is from the release 1.1 run (`948e8de`) unless the row names another.

| target (SS, 0.63 V, 100 C unless stated) | specification | measured | run, commit |
|---|---|---|---|
| pixel rate, workload frame | 2,400 Mpixel/s | 2,400 (sign-off's goal passes) | release 1.1 run, `948e8de`, sign-off |
| core_clk setup, 1.25 ns, 30 ps uncertainty, 5% OCV | slack >= 0 | **+8.1 ps** (func, SS, a front-to-N path); TT +18.0 ps, FF +15.9 ps (lane outputs); shift +1,149.5 ps at SS | release 1.1 run, sign-off |
| loop stages (the size-to-QP loop) | +60 ps in each stage at placement, +40 ps at global route | placement L1 +53.0 ps, L2 +58.0 ps (the repair stops on the lane outputs); +40.2 ps in both after the tree; global route's repair closes at +40 ps with no overflow | release 1.1 run, `scripts/loop_stages.tcl` |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | func +4.7 (SS), +13.0 (TT), +2.5 ps (FF); shift +16.2, +9.2, +2.5 ps | release 1.1 run, sign-off |
| clocks: slew, skew at the ports, propagation | sign-off's clocks check | passes; clock slew 26.6 ps at TT (limit 60) | release 1.1 run, sign-off |
| core_clk skew, insertion delay | 80 ps, 350 ps | 50.6 ps; 247.9 to 298.4 ps func, 269.3 to 319.9 ps shift | release 1.1 run, own clock report |
| lane_clk skew, insertion delay | 80 ps, 350 ps | 19.5 ps; 170.2 to 189.7 ps func, 275.9 to 295.4 ps shift | release 1.1 run, own clock report |
| lane data to fclk[k] at the pins, SS and FF | within ±35 ps | -22.3 to +6.9 ps at SS, -8.9 to +11.1 ps at FF (every lane passes at both corners) | release 1.1 run, own script |
| scan chains | 16, shift through | 16 of 16 pass the shift simulation | release 1.1 run, own check |
| slew, capacitance, port buffers | Liberty's and the SDC's limits | pass: slew 300.9 ps at most (SS; limit 320), capacitance 14.7 fF at most (limit 23.0) | release 1.1 run, sign-off |
| SLVT share of standard cells | at most 32% | 11.0% of 127,471 cells | release 1.1 run, own check |
| outline | rectangle, aspect at most 1.5 | 252.72 x 180.63 um core, 257.04 x 184.95 um die (47,539.5 um2, sign-off's goal passes), 1.40 | release 1.1 run |
| start utilization | 56% at RTL freeze | 56.03% at `e627183`; 50.3% with the netlist of `25ccd62` on the same outline (54.7% at sign-off) | full pass 3, second whole run; release 1.1 run (54.7%) |
| signal layers | M1 to M7, M8 and M9 power | M2 to M7; 0 router markers; sign-off's routing check passes | release 1.1 run |
| static IR drop per rail | at most 3% | VSS 17.5 mV (2.77%), VDD 11.4 mV (1.80%); worst at the east edge, beyond the last VSS bump column (drop map of full pass 5: `runs/2026-12-24-full-pass-5-vss-drop.png`) | release 1.1 run, sign-off |
| power at SS | (no target) | 114.1 mW, 65.8 mW of it in the SRAMs (estimate: their power comes from their abstract models) | release 1.1 run, sign-off |
| DRC, LVS | clean | DRC passes (no class beyond those that stock blocks break, on 99 of 494 windows); LVS passes | release 1.1 run, sign-off |
| cells | planned 145,000 (the estimate of 49,000 instances corrected to the frozen RTL at 2 slices); bar 290,000 | 121,007 synthesized, 110,744 logic cells; 127,471 placed | release 1.1 run, sign-off |
| detailed routing memory | (no target; the machine has 47 GB) | peak 39,970 MB at 12 threads | release 1.1 run |

What is closed: the function as the coding and interface chapters define it (the bench's twelve runs pass against the bit-exact model, including each
reset alone, together and at its minimum length, across the crossings' handshakes and from a random
start; the table of reset cases in the plan's Tests chapter lists one case covered only in part), the
pixel rate, coverage, and in the release 1.1 run every sign-off check (28 passed, with frozen,
antenna, rebuilt, levels, faults and record not applicable) and the project's twelve own checks
(scan, reset, lane window, clock report, SLVT share and outline, each beside the case that must make
it fail). The mutants check passes (28 of 30 caught in all modules, every one of 20 in control
logic); its two survivors in that run are listed under what is open.

Setup was the one miss of release 1.0 (-48.8 ps in the loop core's rate-control arithmetic, 37
cells from `p_residual` to `ring_state`). Four physical attempts missed it; the fifth is in the RTL
(`runs/2026-12-25-loop-stages.rst`, `runs/2026-12-26-loop-retime.rst`). L2 decodes every QP that a
group can lead to beside the size compares and only chooses among them, and work that L1 did not
need moves to N or L2. The room for it came from the history levels, whose 96 copies of three
bit-length counts had been a third of the block's standard-cell area and are now thermometers
encoded once (proved equal to the release's by `tests/unit/loop/level_proof.sh`). The flow repairs
setup to 60 ps at placement and 40 ps after the tree and at global route. In the release 1.1 run the
loop stages place at L1 +53.0 ps and L2 +58.0 ps, short of the 60 ps aim because the placement
repair ends on the lane outputs, whose budgets only hold once the tree exists; global route closes at
+40 ps, and sign-off of the routed block reads +8.1 ps, on a path from the front into N rather than
in the loop stages.

What is open, and the weaknesses that are known:

- The coded stream is not DSC 1.2a. The coding chapter keeps the DSC 1.2a tools but replaces
  several of the standard's rules with the design's own: MMAP predicts a group from its left
  neighbour alone, the mode codes and the history's offer rule differ, the rate control has none
  of the picture parameter set's offsets, delays and flatness settings, nothing sizes a slice's
  chunks, and the mux word is 64 bits instead of 48. With a 12 bpp set of 48-pixel, two-line
  slices the model codes a flat picture to 384 bits a slice and a random one to 2,176, where
  DSC 1.2a gives every slice 1,152 bits. Recoding to the standard is not started. It needs the
  standard's text and a reference decoder to test against, neither of which the project has, and
  a new architecture review, since the standard's prediction chain and rate control lengthen both
  loops.
- The RTL change after the release (`pix_ready` during a flush) has been through CI's synthesis
  and placement, and `signoff run --only gatesim,equiv -D layout=3_3_place_gp` on CI's placed
  database of `c1dc826` passed (gatesim 24 of 24 on the synthesized and placed netlists, equiv 6 of
  6). It has not been through the clock tree, routing or sign-off.
- Mutants: survivor 8 of the draw (`rtl/dsc_ich_level.sv:66`, the level encoder's odd levels stuck
  at 0) survives the bench, which reaches a history match at exactly ql = level - 1 too rarely; the
  history-level proof rejects exactly that mutant (`make level-proof-fault`), and it stays a row in
  `signoff/pending`. Survivor 17 (`rtl/dsc_entropy_coder.sv:67`, bit 22 of substream 1's `head_q`
  stuck at 0) is the mutant that release 1.0's draw had as survivor 16: only a P prefix of nine zeros
  sets that bit, and the coding bounds the prefix at seven, so no input reaches it. Sign-off's
  proof replaced it in the runs before and left it undecided within its time in this one; the
  project has no proof of its own for it, only that reasoning.
- The loop stages place short of their 60 ps aim at placement (above).
- The SRAM macros have abstract, typical-only models, so every figure that rests on them (their
  timing, their power in the drop analysis, their pins and blockages) is an estimate.
- The record check compares later runs with `runs/signoff.csv`, which the release 1.1 run wrote;
  a run that moves the main figures by more than 2% fails it until it is recorded again.

CI (`.ci/run`, with an empty home folder, alone on the machine) passed in 2,261 s on a clean clone of
`c1dc826` ("ci: 10 passed, 0 failed"), far over the aim of 20 minutes, on a machine that ran the
flow's stages 1.5 to 2 times slower than the release run's. Before that it passed in 1,461 s on a
clean clone of `ade269f`, also over the aim. That commit runs the flow's checks and early sign-off
side by side after placement, which took that part from 4.8 to 3.4 minutes; it also placed at 12
threads instead of 8, which gained nothing (7.0 against 7.3 minutes), so `d370716` places at 8
again; CI passed on a clean clone of `d370716` in 1,574 s (placement 7.2 minutes at 8 threads). In the ade269f run synthesis took 10.4
minutes and the function checks 10.1, each more than the run before, so the whole time did not fall.
On a clean clone of `483182a`, with the checks one after another, CI had passed in 1,399 s
(synthesis 9.5 minutes, placement 7.3). Earlier it passed in 838 s on a clean clone of `abafefb`, on
a machine that also ran the whole run about a third faster. Synthesis and placement, one after the
other, are now the longest part, and shortening them without dropping a check is open.
The release 1.1 run took 4 h 23 min (18:46:50 to 23:10:13 UTC) on this machine's 15 cores at 12
threads, of which detailed routing took 1 h 34 min (no marker after its fifth iteration; it may run
up to eight) at a peak of 39,970 MB (the router runs in a process of its own on jemalloc,
`runs/2026-12-25-router-memory.rst`), which left about 7 GB of the machine's 47 GB free; the machine
ran that run about a third slower than the second whole run in most stages. The hand-off views
(`make handoff`) are written from the release 1.1 run's final database. `make clock-arcs` (part of
`make handoff`) puts the models' clock-tree arcs beside the sinks' arrivals: on the release 1.1 run the undriven arrivals equal the arcs for every clock at SS and FF, so the
clock report's gaps of 31.0 (core_clk), 11.8 (lane_clk) and 18.2 ps (ring_clk) at the latest sink at
SS are the constraints' port drivers, which the models leave out. Two runs of the views on pass 3's database were byte-identical
(`runs/2026-12-24-handoff-views.rst`). One bench run (`test=mpp`) uses an 83 MHz lane clock, below the
specified 625 MHz, to make words wait in the word buffers.

## Release

Release 1.0 is commit `5a84b01`: the RTL of `d560136` and the flow that the whole run of 1.0 built. It
is **not signed off**: its whole run's verdict was SIGNOFF FAIL on setup (-48.8 ps), so
`signoff run signoff/dsc_encoder.toml --release` was not run (`runs/2026-12-25-whole-run.rst`).
`make handoff` builds the hand-off views and the per-lane skew report from the final database
(`build/handoff/`).

Release 1.1 is commit `948e8de`, **signed off**: the RTL of `25ccd62` with the loop core's restart
assertion (outside synthesis), and the flow whose whole run from a clean checkout of that commit ended
in SIGNOFF PASS with every own check passing, after which `signoff run signoff/dsc_encoder.toml
--release` printed "SIGNOFF PASS dsc_encoder: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults" (`runs/2026-12-26-release-1.1.rst`). Its hand-off views and per-lane
skew report at SS and FF were written from that run's final database by `make handoff` at the same
commit. The commits after `948e8de` change the records, the documents, `runs/signoff.csv`, the
wording of the pending row, how `make ci` orders its flow checks (`ade269f`), the crossing entries of
the sign-off configuration (`25e5e79`) and the bench. One changes the RTL (`94c2da4`, `pix_ready`
during a flush), so a `make signoff` at a later commit builds a netlist that release 1.1 does not
hold. None changes the constraints or the flow's stages.

## Tools

The project needs the `signoff` command (the sign-off checks, configured in `signoff/`),
OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), the ASAP7 platform that ships with it,
Verilator, Icarus Verilog, KLayout's Python module, Python 3 with pytest and numpy, and jemalloc
(Debian's `libjemalloc2`), on which detailed routing runs. Detailed routing needs 44 GiB of free
memory and swap, and `make` stops ahead of it with that message when less is free.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: regenerates the cases and compares, model checks, unit benches and the history-level proof (also on a faulty copy), the loop core's restart assertion on a faulty copy, the reset simulation, the bench and mutants under `signoff`, the flow through global placement with its checks, and early sign-off |
| `make bench` | `signoff run signoff/dsc_encoder.toml --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco-vt`, `make eco-fix`, `make finish` | the flow to GDS, each stage redone only when its inputs change; `eco-vt` swaps threshold voltages on the routed database for slew, hold and setup; `eco-fix` mends what sign-off would fail (slew over 318 ps, register clock pins over the clock-slew limit, hold under 1 ps) with new buffers and moved clock pins, and routes the changed nets again (no router when nothing is left) |
| `make` (`make handoff`) | the flow to GDS, then the hand-off views in `build/handoff/`: Liberty timing models at SS, TT and FF (written with the ports undriven), the abstract LEF, the resolved SDC of each mode, the GDS, netlist and SPEF, the per-lane skew report at SS and FF, and the models' clock-tree arcs beside the sinks' arrivals (`make clock-arcs`) |
| `make signoff` | the flow to GDS, `signoff run signoff/dsc_encoder.toml` (every check), then `make own-checks` |
| `make own-checks` | the project's own checks on the final database, each beside a case that must fail: scan shift simulation, reset simulation, lane skew, clock report, SLVT share, outline |
| `make cases` | writes the test cases in `tests/cases/` from the reference model |
| `make xcheck`, `make slvt` | the four-state reset simulation; the SLVT share of a database (`CHECK_DB`) |

`build/` holds every result and is never committed.

## Contents

| folder | contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface (`interface.rst`), the coding (`coding.rst`), the integration notes (`integration.rst`), the design review table |
| `rtl/`, `models/` | the RTL, one module per file, and behavioural models of the three SRAM macros |
| `model/` | the bit-exact reference model in Python, and its trace tool |
| `tb/`, `tests/` | the top-level testbench, unit benches, model checks and test cases |
| `constraints/`, `flow/`, `scripts/` | SDC of both modes, ORFS configuration and hooks, project checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |

