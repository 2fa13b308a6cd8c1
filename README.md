# dsc_encoder

`dsc_encoder` is one DSC 1.2a encoder engine of a display controller, hardened flat in ASAP7 at an
800 MHz core clock. It codes two horizontally adjacent slices, interleaved group by group, at one
three-pixel group a cycle (2.4 Gpixel/s), and sends each slice's stream over its own pair of 16-bit
source-synchronous lanes. Parameters arrive over an 8-bit register ring. The block holds 14 SRAM
macros and is signed off in two modes, `func` and `shift`, at SS and FF.

![routed layout of the second whole run of the retime, placed cells coloured by unit, with the SRAM macros and the pin groups](runs/2026-12-26-whole-run-2-units.png)

The block is **not yet signed off by a whole run**. The latest whole run
(`runs/2026-12-26-whole-run-2.rst`) was `make signoff SIGNOFF_FLAGS=--record NUM_CORES=12` from a
clean checkout of `b04617d` with an empty `build/`, RTL of `25ccd62`. It routed the block with no
marker and then stopped in its ECO stage: that stage's thresholds sat under sign-off's limits, so it
made nine changes for items that sign-off passes, and its router, which on this block works over every
region in every iteration, did not converge; the run was stopped after 3 h 46 min. The same routed
block without the ECO, taken on in a copy of that build through the final step, sign-off and the own
checks, gave **SIGNOFF PASS** (27 checks passed, none open) and all twelve own checks passed. The
three misses of the whole run before it (`runs/2026-12-26-whole-run.rst`, `9c0bec8`) do not recur
there: the fanout limit at placement split the large nets, this tree left no register on a trunk net
(so the move after the tree had nothing to do), and the synchronizers' extra hold before routing left
shift hold at +2.5 ps at its worst, an SRAM input. The ECO stage now acts only on what sign-off would
fail and finds nothing on that run's database. A whole run from a clean checkout that ends in SIGNOFF
PASS, which release 1.1 needs, has not been made yet.

The figures below are those of that sign-off ("second whole run, without the ECO") unless the row
names the whole run of `9c0bec8`.

| target (SS, 0.63 V, 100 C unless stated) | specification | measured | run, commit |
|---|---|---|---|
| pixel rate, workload frame | 2,400 Mpixel/s | 2,400 (sign-off's goal passes) | second whole run, without the ECO, `b04617d` |
| core_clk setup, 1.25 ns, 30 ps uncertainty, 5% OCV | slack >= 0 | **+8.1 ps** (func, SS, a front-to-N path); TT +18.0 ps, FF +15.9 ps (lane outputs); shift +1,149.5 ps at SS | second whole run, without the ECO, sign-off |
| loop stages (the size-to-QP loop) | +60 ps in each stage at placement, +40 ps at global route | placement L1 +53.0 ps, L2 +58.0 ps (the repair stops on the lane outputs); +40.2 ps in both after the tree; global route's repair closes at +40 ps with no overflow | second whole run, `scripts/loop_stages.tcl` |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | func +4.7 (SS), +13.0 (TT), +2.5 ps (FF); shift +16.2, +9.2, +2.5 ps | second whole run, without the ECO, sign-off |
| clocks: slew, skew at the ports, propagation | sign-off's clocks check | passes; clock slew 26.6 ps at TT (limit 60) | second whole run, without the ECO, sign-off |
| core_clk skew, insertion delay | 80 ps, 350 ps | 50.6 ps; 247.9 to 298.4 ps func, 269.3 to 319.9 ps shift | second whole run, without the ECO, own clock report |
| lane_clk skew, insertion delay | 80 ps, 350 ps | 19.5 ps; 170.2 to 189.7 ps func, 275.9 to 295.4 ps shift | second whole run, without the ECO, own clock report |
| lane data to fclk[k] at the pins, SS and FF | within ±35 ps | -22.3 to +6.9 ps at SS, -8.9 to +11.1 ps at FF | second whole run, without the ECO, own script |
| scan chains | 16, shift through | 16 of 16 pass the shift simulation | second whole run, without the ECO |
| slew, capacitance, port buffers | Liberty's and the SDC's limits | pass: slew 300.9 ps at most (SS; limit 320), capacitance 14.7 fF at most (limit 23.0) | second whole run, without the ECO, sign-off |
| SLVT share of standard cells | at most 32% | 11.0% of 127,471 cells | second whole run, without the ECO |
| outline | rectangle, aspect at most 1.5 | 252.72 x 180.63 um core, 257.04 x 184.95 um die (47,539.5 um2, sign-off's goal passes), 1.40 | second whole run |
| start utilization | 56% at RTL freeze | 56.03% at `e627183`; 50.3% with the netlist of `25ccd62` on the same outline (54.7% at sign-off) | full pass 3, second whole run |
| signal layers | M1 to M7, M8 and M9 power | M2 to M7; 0 router markers; sign-off's routing check passes | second whole run, without the ECO |
| static IR drop per rail | at most 3% | VSS 17.5 mV (2.77%), VDD 11.4 mV (1.80%); worst at the east edge, beyond the last VSS bump column (drop map of full pass 5: `runs/2026-12-24-full-pass-5-vss-drop.png`) | second whole run, without the ECO, sign-off |
| power at SS | (no target) | 114.1 mW (estimate: the SRAMs' power comes from their abstract models) | second whole run, without the ECO, sign-off |
| DRC, LVS | clean | DRC passes (no class beyond those that stock blocks break, on 99 of 494 windows); LVS passes | second whole run, without the ECO, sign-off |
| cells | planned 145,000 (the estimate of 49,000 instances corrected to the frozen RTL at 2 slices); bar 290,000 | 121,007 synthesized, 110,744 logic cells; 127,471 placed | second whole run, without the ECO, sign-off |
| detailed routing memory | (no target; the machine has 47 GB) | peak 39,927 MB at 12 threads; the stopped ECO router peaked at 43,251 MB | second whole run |

What is closed: the function (the bench's twelve runs pass against the bit-exact model, including each
reset alone, together and at its minimum length, across the crossings' handshakes and from a random
start; the table of reset cases in the plan's Tests chapter lists one case covered only in part), the
pixel rate, mutants (the one survivor of the current draw is rejected by the history-level proof, a
unit test) and coverage, and on the second whole run's routed block without the ECO every sign-off
check (27 passed, with lock, frozen, antenna, rebuilt, levels, faults and record not applicable) and
the project's twelve own checks (scan, reset, lane window, clock report, SLVT share and outline, each
beside the case that must make it fail).

Setup was the one miss of release 1.0 (-48.8 ps in the loop core's rate-control arithmetic, 37
cells from `p_residual` to `ring_state`). Four physical attempts missed it; the fifth is in the RTL
(`runs/2026-12-25-loop-stages.rst`, `runs/2026-12-26-loop-retime.rst`). L2 decodes every QP that a
group can lead to beside the size compares and only chooses among them, and work that L1 did not
need moves to N or L2. The room for it came from the history levels, whose 96 copies of three
bit-length counts had been a third of the block's standard-cell area and are now thermometers
encoded once (proved equal to the release's by `tests/unit/loop/level_proof.sh`). The flow repairs
setup to 60 ps at placement and 40 ps after the tree and at global route. In the second whole run
the loop stages place at L1 +53.0 ps and L2 +58.0 ps, 7.0 and 2.0 ps short of the 60 ps aim,
because the placement repair ends on the lane outputs, whose budgets only hold once the tree exists;
they read +40.2 ps after the tree, global route closes at +40 ps, and sign-off of the routed block
reads +8.1 ps, on a path from the front into N rather than in the loop stages.

What is open: a whole run from a clean checkout that ends in SIGNOFF PASS, and with it release 1.1.
The sign-off above is of a copy of the second whole run's build in which the threshold-voltage ECO's
database stood in for the ECO stage, which the run had not finished; it is not a run from a clean
checkout, and `signoff run --release` on it is a trial only (it printed SIGNOFF PASS, 29 passed, lock
and record among them). The ECO stage `flow/eco_fix.tcl` (`make eco-fix`, between the
threshold-voltage ECO and the final step) now mends only what sign-off would fail (slew over 318 ps,
register clock pins over the clock-slew limit, hold under 1 ps) and found nothing on that run's
database; a whole run with it has not been made. The loop stages place 7.0 and 2.0 ps short of their
60 ps aim. The record check compares later runs with `runs/signoff.csv`, which the whole run of
`9c0bec8` wrote (the second whole run wrote none, since it did not end). The SRAM macros have
abstract, typical-only models, so every figure that rests on them (their timing, their power in the
drop analysis, their pins and blockages) is an estimate.

CI passed in 838 s (14 minutes) on a clean clone of `abafefb` with an empty home folder, alone on
the machine, with the flow's chain and the function checks run as two makes side by side; with one
`make -j 2` it had taken 1,234 s alone on a clean clone of `7a03693`, over the aim of 20 minutes.
The second whole run was stopped at 3 h 46 min (12:27:11 to 16:13:21 UTC) on this machine's 15 cores
at 12 threads, 70 minutes of it in the ECO stage; its stages up to the threshold-voltage ECO took
2 h 31 min, and the final step, sign-off and own checks of the copy 49 minutes, so a whole run whose
ECO stage finds nothing takes about 3 h 25 min. Detailed routing stops after eight iterations; it ended
with no marker in 1 h 17 and peaked at 39,927 MB (the router runs in a process of its own on jemalloc,
`runs/2026-12-25-router-memory.rst`), which left about 7 GB of the machine's 47 GB free. The hand-off
views (`make handoff`) were last written from the whole run of `9c0bec8`, which is not signed off;
`make clock-arcs` (part of `make handoff`) puts the models' clock-tree arcs beside the sinks'
arrivals, and on that run the undriven arrivals equal the arcs at SS and FF, so the clock report's gaps
of 32.0 (core_clk), 11.4 (lane_clk) and 17.7 ps (ring_clk) at the latest sink at SS are the
constraints' port drivers, which the models leave out. Two runs of the views on pass 3's database were byte-identical
(`runs/2026-12-24-handoff-views.rst`). One bench run (`test=mpp`) uses an 83 MHz lane clock, below the
specified 625 MHz, to make words wait in the word buffers.

## Release

Release 1.0 is commit `5a84b01`: the RTL of `d560136` and the flow that the whole run of 1.0 built. It
is **not signed off**: its whole run's verdict was SIGNOFF FAIL on setup (-48.8 ps), so
`signoff run signoff/dsc_encoder.toml --release` was not run (`runs/2026-12-25-whole-run.rst`).
`make handoff` builds the hand-off views and the per-lane skew report from the final database
(`build/handoff/`).

No release 1.1 is named. The whole run of `9c0bec8` failed sign-off on three misses, and the second
whole run, of `b04617d`, was stopped in its ECO stage. That run's routed block without the ECO passes
sign-off and every own check, but in a copy of the build, not in one run from a clean checkout, so it
is not signed off as a release; `signoff run signoff/dsc_encoder.toml --release` was run on it as a
trial and printed "SIGNOFF PASS dsc_encoder: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults". The next whole run from a clean checkout of the current commit is the release
candidate.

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

The coding uses the DSC 1.2a tools, with tables and some rules of this design's own (see the coding
chapter). Its conformance to a DSC 1.2a decoder has not been tested.
