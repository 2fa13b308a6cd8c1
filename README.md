# dsc_encoder

`dsc_encoder` is one DSC 1.2a encoder engine of a display controller, hardened flat in ASAP7 at an
800 MHz core clock. It codes two horizontally adjacent slices, interleaved group by group, at one
three-pixel group a cycle (2.4 Gpixel/s), and sends each slice's stream over its own pair of 16-bit
source-synchronous lanes. Parameters arrive over an 8-bit register ring. The block holds 14 SRAM
macros and is signed off in two modes, `func` and `shift`, at SS and FF.

![placed layout](runs/2026-12-23-place-2.png)

The block is **not signed off**. The RTL, its reference model and testbench, the constraints of
both modes and the flow are in place, and the RTL and outline are frozen at `e627183`
(doc/plan.rst, RTL freeze). Full pass 1 (`runs/2026-12-23-full-pass-1.rst`) took the whole block
through placement, the clock tree and global routing with setup and hold met in the flow's own
two-corner view. Full pass 2 (`runs/2026-12-24-full-pass-2.rst`) detail-routed that global route:
double-width clock wires broke the RECTONLY rule of every signal layer, so the route stage now
keeps the clock rule's double spacing at each layer's own width (`b5e5ba6`), and the router then
went from 71,764 markers to 71 in eight iterations. It did not converge: a later iteration was
killed by signal 9 at 48.9 GB of memory. No GDS exists yet, and sign-off's routed timing, power, IR drop, DRC and LVS have not run.
The clock tree has since been rebuilt in the flow (SLVT buffers, clock gates copied onto the leaf
clusters, a clock buffer of its own for each macro pin, a scan_clk spine): on full pass 1's
placement it meets 80 ps of skew and 350 ps of insertion delay on core_clk and lane_clk in both
modes at the tree stage (`runs/2026-12-24-clock-tree-trials.rst`, run W at `59e3986`), not yet
routed. The figures below come from the runs named in the last column (records in `runs/`, table
in `runs/runs.rst`).

| target (SS, 0.63 V, 100 C unless stated) | specification | measured | run, commit |
|---|---|---|---|
| pixel rate, workload frame | 2,400 Mpixel/s | 2,400 | bench `test=workload`, `5c96027` |
| core_clk setup, 1.25 ns, 30 ps uncertainty, 5% OCV | slack >= 0 | +0.014 ps at global route (flow's estimate, both corners) | full pass 1 |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +10.0 ps at global route (flow's estimate) | full pass 1 |
| routed timing, every mode and corner | slack >= 0 | not measured: routing not converged | full pass 2 |
| core_clk skew, insertion delay | 80 ps, 350 ps | 101.9 ps, 405.1 ps (func, extracted); 475.0 ps in shift (clock tree). Tree as now built, tree stage: 60.0 ps, 334.3 ps func, 343.5 ps shift | full pass 1; run W, `59e3986` |
| lane_clk skew, insertion delay | 80 ps, 350 ps | 38.9 ps, 233.8 ps (func, extracted); 565.5 ps in shift (clock tree). Tree as now built, tree stage: 20.3 ps, 190.3 ps func, 296.7 ps shift | full pass 1; run W, `59e3986` |
| lane data to fclk[k] at the pins, SS and FF | within ±35 ps | -24.6 to +6.7 ps at SS, -10.8 to +11.5 ps at FF (own script, extracted dirty routing) | full pass 1 |
| scan chains | 16, shift through | 16 of 16 pass the shift simulation | full pass 1, clock tree |
| SLVT share of standard cells | at most 32% | 11.9% | full pass 1, global route |
| outline | rectangle, aspect at most 1.5 | 252.72 x 180.63 um core, 1.40 | full pass 1 |
| start utilization | 56% | 56.03% | full pass 1 |
| signal layers | M1 to M7, M8 and M9 power | routed on M2 to M7; 71 markers after eight iterations, not converged | full pass 2, `b5e5ba6` |
| static IR drop per rail | at most 3% | not judged by sign-off; the flow's own estimate reads 67.1 mV (VDD) and 71.1 mV (VSS) worst, a likely miss | full pass 1 |
| instances | about 49,000 | 145,120 synthesized, 155,061 at global route | full pass 1 |

What is closed: the function (the bench's twelve runs pass against the bit-exact model, including
each reset alone and together, commits, stalls and the rate-buffer limits), the pixel rate,
mutants (29 of 30 and 20 of 20 caught; the one survivor is reasoned, not proved, to change no output),
coverage (99.4% of lines and 96.9% of branches; design, bench, coverage and mutants pass again under
`signoff --only function` at `51c975d`), the four-state
reset simulation, and on the global-route database sign-off's size, structure, equiv, gatesim
(24 of 24), crossings, placement and macros checks, the scan shift simulation, the outline, start
utilization and the SLVT share. What is open: detailed routing and everything judged on a routed
block (timing in both modes at SS and FF, electrical, parasitics, power, IR drop, DRC, LVS), the
clock trees' skew and insertion delay (met at the tree stage by the rebuilt tree, whose database
also passes sign-off's structure, equiv and crossings checks, but not yet routed), the lane window
after extraction, and the cell count, three
times the estimate (sign-off's size check passes, at 1.5 times the locked 98,000). `signoff/pending`
lists the open items with their figures. CI takes about an hour, most of it global placement.
Detailed routing of the block ran 3.5 hours at 14 threads without converging and was killed by
signal 9 at a peak of 48.9 GB, even with 24 GB of swap added: it needs more memory than this
48 GB machine gives it, or fewer threads.
One bench run (`test=mpp`) uses an 83 MHz lane clock, below the specified 625 MHz, to make words
wait in the word buffers.

## Tools

The project needs the `signoff` command (the sign-off checks, configured in `signoff/`),
OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), the ASAP7 platform that ships with it,
Verilator, Icarus Verilog, KLayout's Python module, and Python 3 with pytest and numpy.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: regenerates the cases and compares, model checks, unit benches, the bench and mutants under `signoff`, the flow through global placement with its checks, and early sign-off |
| `make bench` | `signoff run signoff/dsc_encoder.toml --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make finish` | the flow to GDS, each stage redone only when its inputs change |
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
