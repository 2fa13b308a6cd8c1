# dsc_encoder

`dsc_encoder` is one DSC 1.2a encoder engine of a display controller, hardened flat in ASAP7 at an
800 MHz core clock. It codes two horizontally adjacent slices, interleaved group by group, at one
three-pixel group a cycle (2.4 Gpixel/s), and sends each slice's stream over its own pair of 16-bit
source-synchronous lanes. Parameters arrive over an 8-bit register ring. The block holds 14 SRAM
macros and is signed off in two modes, `func` and `shift`, at SS and FF.

![routed layout of the whole run of the loop retime, placed cells coloured by unit, with the SRAM macros and the pin groups](runs/2026-12-26-whole-run-units.png)

The block is **not signed off**. The last whole run (`runs/2026-12-26-whole-run.rst`) was
`make signoff SIGNOFF_FLAGS=--record NUM_CORES=12` from a clean checkout of `9c0bec8` with an empty
`build/`, RTL of `25ccd62`, one run of 3 h 16 min with no stop. It meets setup at every corner in both
modes (+12.4 ps at SS), where the whole run of release 1.0 missed by 48.8 ps in the loop core. Its
verdict is SIGNOFF FAIL on three small misses outside the loop core: 21 pins on two nets over the
320 ps slew limit at FF (326.3 ps at most), one register's clock pin over the 60 ps clock-slew limit
at TT (63.6 ps), and hold in shift at FF by 0.7 ps at one synchronizer. All twelve own checks pass.
The same build was taken on through a new ECO stage for these three kinds of miss
(`flow/eco_fix.tcl`). Its router works over every region of the block, about 18 minutes an
iteration, and that run was stopped in its second iteration; it has not been signed off. The flow now also mends each miss at its cause ahead of routing (a fanout limit
at placement, registers moved off trunk nets after the tree, 15 ps more hold asked of the
synchronizers' first stages before routing), with the ECO stage left as the net under them; the
record gives what each was checked on. Neither has been through a whole run, which comes next.

| target (SS, 0.63 V, 100 C unless stated) | specification | measured | run, commit |
|---|---|---|---|
| pixel rate, workload frame | 2,400 Mpixel/s | 2,400 (sign-off's goal passes) | whole run of the retime, `9c0bec8` |
| core_clk setup, 1.25 ns, 30 ps uncertainty, 5% OCV | slack >= 0 | **+12.4 ps** (func, SS); TT +21.5 ps, FF +19.7 ps; shift +1,138.8 ps at SS | whole run of the retime, sign-off |
| loop stages (the size-to-QP loop) | +60 ps in each stage at placement, +40 ps at global route | placement L1 +53.4 ps, L2 +57.7 ps (the repair stops on the lane outputs); global route's repair closes at +40.0 ps with no overflow | whole run of the retime, `scripts/loop_stages.tcl` |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | func +5.1 (SS), +13.1 (TT), +1.7 ps (FF); shift +10.2, +6.4, **-0.7 ps** (one synchronizer's first stage) | whole run of the retime, sign-off |
| clocks: slew, skew at the ports, propagation | sign-off's clocks check | **fails** on one pin: clock slew 63.6 ps at TT (limit 60) at a register on a lane-clock trunk net; port skew passes | whole run of the retime, sign-off |
| core_clk skew, insertion delay | 80 ps, 350 ps | 42.6 ps; 251.0 to 293.6 ps func, 271.4 to 314.0 ps shift | whole run of the retime, own clock report |
| lane_clk skew, insertion delay | 80 ps, 350 ps | 51.8 ps; 155.5 to 207.3 ps func, 260.8 to 312.6 ps shift | whole run of the retime, own clock report |
| lane data to fclk[k] at the pins, SS and FF | within ±35 ps | -21.9 to +3.7 ps at SS, -8.8 to +7.3 ps at FF | whole run of the retime, own script |
| scan chains | 16, shift through | 16 of 16 pass the shift simulation | whole run of the retime |
| slew, capacitance, port buffers | Liberty's and the SDC's limits | **slew fails** at FF: 21 pins over 320 ps, 326.3 ps at most (20 loads of one 123-load net, one of a repeater's 13); capacitance and port buffers pass | whole run of the retime, sign-off |
| SLVT share of standard cells | at most 32% | 11.1% of 127,429 cells | whole run of the retime |
| outline | rectangle, aspect at most 1.5 | 252.72 x 180.63 um core, 257.04 x 184.95 um die (47,539.5 um2, sign-off's goal passes), 1.40 | whole run of the retime |
| start utilization | 56% at RTL freeze | 56.03% at `e627183`; 50.3% with the netlist of `25ccd62` on the same outline (54.7% at sign-off) | full pass 3, whole run of the retime |
| signal layers | M1 to M7, M8 and M9 power | M2 to M7; 0 router markers; sign-off's routing check passes | whole run of the retime |
| static IR drop per rail | at most 3% | VSS 17.4 mV (2.76%), VDD 11.3 mV (1.80%); worst at the east edge, beyond the last VSS bump column (drop map of full pass 5: `runs/2026-12-24-full-pass-5-vss-drop.png`) | whole run of the retime, sign-off |
| power at SS | (no target) | 114.1 mW (estimate: the SRAMs' power comes from their abstract models) | whole run of the retime, sign-off |
| DRC, LVS | clean | DRC passes (no class beyond those that stock blocks break, on 99 of 494 windows); LVS passes | whole run of the retime, sign-off |
| cells | planned 145,000 (the estimate of 49,000 instances corrected to the frozen RTL at 2 slices); bar 290,000 | 121,007 synthesized, 110,744 logic cells; 127,429 placed | whole run of the retime, sign-off |
| detailed routing memory | (no target; the machine has 47 GB) | peak 39,898 MB at 12 threads | whole run of the retime |

What is closed: the function (the bench's twelve runs pass against the bit-exact model, including
each reset alone, together and at its minimum length, across the crossings' handshakes and from a
random start; the table of reset cases in the plan's Tests chapter lists one case covered only in
part), the pixel rate, mutants (the one survivor of the current draw is rejected by the history-level
proof, a unit test) and coverage, setup in both modes at every corner, and on the whole run's routed
block sign-off's size, rtl, structure, equiv, crossings, gatesim (24 of 24), placement, grid, macros,
routing, power, ir, drc, lvs, corners, parasitics, constrained, exceptions, sdc and goals checks,
and the project's twelve own checks (scan, reset, lane window, clock report, SLVT share and outline,
each beside the case that must make it fail).

Setup was the one miss of release 1.0 (-48.8 ps in the loop core's rate-control arithmetic, 37
cells from `p_residual` to `ring_state`). Four physical attempts missed it; the fifth is in the RTL
(`runs/2026-12-25-loop-stages.rst`, `runs/2026-12-26-loop-retime.rst`). L2 decodes every QP that a
group can lead to beside the size compares and only chooses among them, and work that L1 did not
need moves to N or L2. The room for it came from the history levels, whose 96 copies of three
bit-length counts had been a third of the block's standard-cell area and are now thermometers
encoded once (proved equal to the release's by `tests/unit/loop/level_proof.sh`). The flow repairs
setup to 60 ps at placement and 40 ps after the tree and at global route. In the whole run of the
retime the loop stages place at L1 +53.4 ps and L2 +57.7 ps, 6.6 and 2.3 ps short of the 60 ps
aim, because the placement repair ends on the lane outputs, whose budgets only hold once the tree
exists; global route closes at +40.0 ps, and sign-off reads +12.4 ps.

What is open: the three misses of the whole run of the retime, all on the routed block and none in
the loop core (its record gives each path). A 123-load net in the line store routes as a resistive
tree whose far loads see 107 ps of wire delay, where the placement estimate had read them under
250 ps; the tree builder left one register on a lane-clock trunk net; and a crossing into a
synchronizer between two trees under scan_clk reads 11 ps tighter after extraction than on the
placement estimate, as the parameter registers did in the routed build before it (the flow now asks
those for 15 ps more hold). The ECO stage `flow/eco_fix.tcl` (`make eco-fix`, between the
threshold-voltage ECO and the final step) mends exactly these three kinds of miss on the routed
database; its one trial was stopped in its router, and no run with it or with the three changes
ahead of routing has been signed off. The three misses stand in `signoff/pending` with their
figures and causes. The record check compares later runs with `runs/signoff.csv`,
which the whole run of the retime rewrote (it had nothing to compare in the run that wrote
it). The SRAM macros have abstract, typical-only models, so every figure that rests on them
(their timing, their power in the drop analysis, their pins and blockages) is an estimate.

CI passed in 1,381 s (23 minutes) on a clean clone of `1c86343` with an empty home folder, at three
threads beside a flow run on the same machine, over the aim of 20 minutes; it took 1,234 s at
`8fac1de`.
The whole run of the retime took 3 h 16 min (06:28:48 to 09:44:23 UTC) on this machine's 15 cores
at 12 threads, stage by stage in its record; the whole run of release 1.0 took 4 h 43 min. Detailed
routing stops after eight iterations; it ended with no marker in 1 h 16 and peaked at 39,898 MB
(the router runs in a process of its own on jemalloc, `runs/2026-12-25-router-memory.rst`), which
left about 7 GB of the machine's 47 GB free. The hand-off views (`make handoff`) were written again from the
whole run of the retime's final database, although that run is not signed off; their clock-tree
arcs are compared with the clock report in its record.
Two runs of the views on pass 3's database were byte-identical (`runs/2026-12-24-handoff-views.rst`).
One bench run (`test=mpp`) uses an 83 MHz lane clock, below the specified 625 MHz, to make words
wait in the word buffers.

## Release

Release 1.0 is commit `5a84b01`: the RTL of `d560136` and the flow that the whole run of 1.0 built. It
is **not signed off**: its whole run's verdict was SIGNOFF FAIL on setup (-48.8 ps), so
`signoff run signoff/dsc_encoder.toml --release` was not run (`runs/2026-12-25-whole-run.rst`).
`make handoff` builds the hand-off views and the per-lane skew report from the final database
(`build/handoff/`).

No release 1.1 is named. The whole run of the retime closed setup but failed sign-off on the three
misses above, so `--release` was not run on it either. Since that run the flow has changed in four
places, none of them yet in a whole run: the ECO stage, the fanout limit at placement, the registers
moved off trunk nets after the tree, and the synchronizers' extra hold before routing.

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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco-vt`, `make eco-fix`, `make finish` | the flow to GDS, each stage redone only when its inputs change; `eco-vt` swaps threshold voltages on the routed database for slew, hold and setup; `eco-fix` mends what is left over the slew and clock-slew limits and under 3 ps of hold with new buffers and moved clock pins, and routes the changed nets again (no router when nothing is left) |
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
