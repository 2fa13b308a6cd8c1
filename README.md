# dsc_encoder

`dsc_encoder` is one DSC 1.2a encoder engine of a display controller, hardened flat in ASAP7 at an
800 MHz core clock. It codes two horizontally adjacent slices, interleaved group by group, at one
three-pixel group a cycle (2.4 Gpixel/s), and sends each slice's stream over its own pair of 16-bit
source-synchronous lanes. Parameters arrive over an 8-bit register ring. The block holds 14 SRAM
macros and is signed off in two modes, `func` and `shift`, at SS and FF.

![routed layout of the whole run, placed cells coloured by unit, with the SRAM macros and the pin groups](runs/2026-12-25-whole-run-units.png)

The block is **not signed off**: in the last whole run setup missed by 48.8 ps in the loop core, and
every other check of `signoff` and every own check passed. The RTL has since been retimed in the loop
core and the flow repairs to setup margins. Routed with the committed flow from that version's
synthesized netlist, it meets setup by sign-off's slack check (+19.6 ps in both modes at every
corner), and misses hold in shift at FF by 4.4 ps (`runs/2026-12-26-loop-retime.rst`); it has not yet
had the whole run from a clean checkout or the rest of sign-off. The figures in the table come from the whole run
(`runs/2026-12-25-whole-run.rst`): `make signoff SIGNOFF_FLAGS=--record NUM_CORES=12` from a clean
checkout with an empty `build/`, RTL of `d560136`, flow of `5a84b01`, every stage from synthesis to
the last own check. The run started at `577153e` and stopped once, in the threshold-voltage ECO, on an
OpenSTA assertion; `5a84b01` mends that script alone, and the same command went on in the same
`build/` from that stage (the record says how). Its verdict is SIGNOFF FAIL: slack is open (setup), and
the electrical check failed only on its pending row, under which nothing failed any more; that row is
gone, and the electrical check alone then passes on the same database. Rows that name another run
come from it.

| target (SS, 0.63 V, 100 C unless stated) | specification | measured | run, commit |
|---|---|---|---|
| pixel rate, workload frame | 2,400 Mpixel/s | 2,400 (sign-off's goal passes) | whole run, `5a84b01` |
| core_clk setup, 1.25 ns, 30 ps uncertainty, 5% OCV | slack >= 0 | **-48.8 ps** at 202 of 27,177 endpoints (func, SS; TNS -3.71 ns), all in the loop core; TT +21.5 ps, FF +19.6 ps | whole run, sign-off |
| the same, with the loop retime, routed (not a whole run) | slack >= 0 | sign-off's slack check alone: setup **+19.6 ps** in both modes at every corner; hold -4.4 ps in shift at FF (32 endpoints, `u_param_regs`), passing elsewhere | loop retime, RTL `404dcd2`, flow `b0161f8` |
| the same, loop stages of that run | +60 ps in each loop stage at placement, +40 ps at global route | loop stages at placement L1 +58.3 ps, L2 +53.9 ps (before any repair L1 +36.7, L2 -64.0); after the repairs (margin 40) of the clock tree +40.3 ps and of global route +40.0 ps, with no endpoint under 40 ps and no overflow | loop retime, RTL `404dcd2`, flow `b0161f8` |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | pass: func +3.6 (SS), +11.8 (TT), +1.6 ps (FF); shift +23.2, +12.6, +1.6 ps | whole run, sign-off |
| clocks: slew, skew at the ports, propagation | sign-off's clocks check | pass (clock slew 44.5 ps at TT, limit 60) | whole run, sign-off |
| core_clk skew, insertion delay | 80 ps, 350 ps | 65.3 ps; 254.9 to 320.2 ps func, 272.3 to 337.5 ps shift | whole run, own clock report |
| lane_clk skew, insertion delay | 80 ps, 350 ps | 25.1 ps; 154.9 to 180.0 ps func, 283.0 to 308.1 ps shift | whole run, own clock report |
| lane data to fclk[k] at the pins, SS and FF | within ±35 ps | -23.4 to +3.1 ps at SS, -9.9 to +7.4 ps at FF | whole run, own script |
| scan chains | 16, shift through | 16 of 16 pass the shift simulation | whole run |
| slew, capacitance, port buffers | Liberty's and the SDC's limits | pass: slew 298.1 ps at most (limit 320), every port buffered | whole run, sign-off |
| SLVT share of standard cells | at most 32% | 12.9% of 150,892 cells | whole run |
| outline | rectangle, aspect at most 1.5 | 252.72 x 180.63 um core, 257.04 x 184.95 um die (47,539.5 um2, sign-off's goal passes), 1.40 | whole run |
| start utilization | 56% at RTL freeze | 56.03% at `e627183`; 54.97% with the netlist of `d560136` and 50.84% with that of `404dcd2` on the same outline | full pass 3, full pass 5, loop retime |
| signal layers | M1 to M7, M8 and M9 power | M2 to M7; 0 router markers; sign-off's routing check passes | whole run |
| static IR drop per rail | at most 3% | VDD 13.5 mV (2.14%), VSS 18.1 mV (2.87%); worst at the east edge, beyond the last VSS bump column (drop map of full pass 5: `runs/2026-12-24-full-pass-5-vss-drop.png`) | whole run, sign-off |
| power at SS | (no target) | 120.1 mW (estimate: the SRAMs' power comes from their abstract models) | whole run, sign-off |
| DRC, LVS | clean | DRC passes (no class beyond those that stock blocks break, on 99 of 494 windows); LVS passes | whole run, sign-off |
| cells | planned 145,000 (the estimate of 49,000 instances corrected to the frozen RTL at 2 slices); bar 290,000 | 140,269 synthesized, 129,147 logic cells; 150,892 routed | whole run |

What is closed: the function (the bench's twelve runs pass against the bit-exact model, including
each reset alone, together and at its minimum length, across the crossings' handshakes and from a
random start; the table of reset cases in the plan's Tests chapter lists one case covered only in
part), the pixel rate, mutants (the one survivor of the current draw is rejected by the history-level
proof, a unit test) and coverage, and on the whole run's routed block sign-off's size, rtl, structure, equiv, crossings,
gatesim (24 of 24), placement, grid, macros, routing, power, ir, drc, lvs, corners, parasitics,
clocks, constrained, exceptions, sdc, electrical (slew, capacitance, port buffers) and goals checks,
hold in both modes at every corner, and the project's twelve own checks (scan, reset, lane window,
clock report, SLVT share and outline, each beside the case that must make it fail).

What is open, in `signoff/pending` with its figure and cause: setup. In the whole run the miss was
the loop core's rate-control arithmetic: 37 cells, 32 of them SLVT, and 1.22 ns of data path from
`p_residual` to `ring_state` against the 1.25 ns period. Four physical attempts at it are recorded
(the tree's arrival, the rebuilt flow, leaf moves, sizing on the routed database), and none met it;
the whole run's -48.8 ps is still the best signed-off figure. The fifth attempt is in the RTL
(`runs/2026-12-25-loop-stages.rst`, `runs/2026-12-26-loop-retime.rst`). L2 decodes every QP that a
group can lead to beside the size compares and only chooses among them, and work that L1 did not
need moves to N or L2. The retime first started over the frozen outline's utilization (57.08%); the
room came from the history levels, whose 96 copies of three bit-length counts had been a third of
the block's standard-cell area and are now thermometers encoded once (proved equal to the release's
by `tests/unit/loop/level_proof.sh`). The netlist now starts at 50.84%. With the flow repairing to
60 ps at placement and 40 ps after the tree and at global route, the loop stages place at L1
+58.3 ps and L2 +53.9 ps, short of 60 ps by 1.7 and 6.1 ps, because the placement repair ends on
the lane outputs, whose budgets only hold once the tree exists. After the tree and at global route the stage repairs closed at +40.3 and +40.0 ps with no overflow (the loop stages read L1 +42.1 ps and L2 +40.5 ps after the tree). The same build was
routed (0 markers, 1 h 24 min, peak 39.7 GB at 10 threads), and sign-off's slack check alone then
read setup at +19.6 ps and one new miss, hold in shift at FF at -4.4 ps on 32 parameter-register
endpoints, which the flow's routed-database ECO does not mend (it passed at +1.6 ps in the whole
run). The whole run of this version, with every check, is next. The record check
compares later runs with the whole run's `runs/signoff.csv`; it had nothing to compare in the run
that wrote it. The SRAM macros have abstract, typical-only models, so every figure that rests on them
(their timing, their power in the drop analysis, their pins and blockages) is an estimate.

CI passed in 1,234 s (21 minutes) on a clean clone of `8fac1de` with an empty home folder, against
the aim of 20; it took 1,077 s at `577153e`, before the history-level proof joined it.
The whole run took 4 h 43 min (07:58 to 12:41 UTC, the stop and restart included) on this
machine's 15 cores at 12 threads (stage by stage in its record).
Detailed routing stops after eight iterations; in the whole run it ended with no marker in 1 h 41 at
12 threads and peaked at 46.7 GiB of the machine's 47.2 GiB (48.3 GB in use and 2.2 GB of swap at the
most), about the same peak as at 10 and 14 threads, so the router's memory follows the design and not
the thread count. The router now runs in a process of its own on jemalloc, and on the whole run's
input it peaked at 42,383 MB through three iterations with the same markers and wire length
(`runs/2026-12-25-router-memory.rst`). The hand-off views (`make handoff`) were written from the whole run's final
database; two runs of the views on pass 3's database were byte-identical
(`runs/2026-12-24-handoff-views.rst`). One bench run (`test=mpp`) uses an 83 MHz lane clock, below
the specified 625 MHz, to make words wait in the word buffers.

## Release

Release 1.0 is commit `5a84b01`: the RTL of `d560136` and the flow that the whole run built. It is
**not signed off**. The whole run's verdict is SIGNOFF FAIL (setup open at -48.8 ps; the electrical
check failed only on a pending row that no longer had a miss under it, and passes alone with the row
removed), so `signoff run signoff/dsc_encoder.toml --release` was not run. The one miss stands in
`signoff/pending` with its figure and cause. `make handoff` builds the hand-off views and the
per-lane skew report from the final database (`build/handoff/`); they carry the setup miss inside the
loop core, which no port budget touches.

Since the release the RTL has changed in the loop core (the retime above, with every function check
run again) and the flow in three places, none of them yet in a whole run of its own. The setup
repairs aim at 60 ps at placement and 40 ps after the tree and at global route, where they aimed at
0, and were run on the retimed RTL through global route. The other two were checked on the whole
run's own data. Detailed routing runs in a process of its own on jemalloc, and gave
the same markers and wire length through three iterations. The threshold-voltage ECO reads its
parasitics for each corner and sets the tester budgets afresh, and on the whole run's routed database
it made the same 53 swaps and wrote a byte-identical database (`runs/2026-12-25-shift-reference.rst`).

## Tools

The project needs the `signoff` command (the sign-off checks, configured in `signoff/`),
OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), the ASAP7 platform that ships with it,
Verilator, Icarus Verilog, KLayout's Python module, Python 3 with pytest and numpy, and jemalloc
(Debian's `libjemalloc2`), on which detailed routing runs. Detailed routing needs 44 GiB of free
memory and swap, and `make` stops ahead of it with that message when less is free.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: regenerates the cases and compares, model checks, unit benches and the history-level proof (also on a faulty copy), the reset simulation, the bench and mutants under `signoff`, the flow through global placement with its checks, and early sign-off |
| `make bench` | `signoff run signoff/dsc_encoder.toml --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco-vt`, `make finish` | the flow to GDS, each stage redone only when its inputs change; `eco-vt` swaps threshold voltages on the routed database for slew, hold and setup |
| `make` (`make handoff`) | the flow to GDS, then the hand-off views in `build/handoff/`: Liberty timing models at SS, TT and FF (written with the ports undriven), the abstract LEF, the resolved SDC of each mode, and the GDS, netlist and SPEF |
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
