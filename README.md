# dsc_encoder

`dsc_encoder` is one DSC 1.2a encoder engine of a display controller, hardened flat in ASAP7 at an
800 MHz core clock. It codes two horizontally adjacent slices, interleaved group by group, at one
three-pixel group a cycle (2.4 Gpixel/s), and sends each slice's stream over its own pair of 16-bit
source-synchronous lanes. Parameters arrive over an 8-bit register ring. The block holds 14 SRAM
macros and is signed off in two modes, `func` and `shift`, at SS and FF.

![routed layout, full pass 3](runs/2026-12-24-full-pass-3.png)

The block is **not signed off**. The figures in the table come from full pass 3
(`runs/2026-12-24-full-pass-3.rst`, flow of `12605f0`, RTL of `e627183`), the last pass that sign-off
judged, unless a row names another run. Sign-off ran every check on that routed database, in six groups side by
side rather than as one `make signoff` run. Full pass 4 (`runs/2026-12-24-full-pass-4.rst`, RTL of
`d560136`, flow of `010c6f6`) carries the fixes for pass 3's misses: a new power grid, the clock
rule on the trunk only, matched scan_clk chains with hold repair in shift, and buffers at the test
and scan ports. It reached detailed routing, and sign-off has not judged it yet.

| target (SS, 0.63 V, 100 C unless stated) | specification | measured | run, commit |
|---|---|---|---|
| pixel rate, workload frame | 2,400 Mpixel/s | 2,400 | bench `test=workload`, `d560136` |
| core_clk setup, 1.25 ns, 30 ps uncertainty, 5% OCV | slack >= 0 | -7.3 ps at SS (23 of 27,044 endpoints, func); pass 4 after global route, flow's own figure: -56.7 ps | full pass 3, sign-off; full pass 4 |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | func met; shift -79.1 ps at SS, -57.6 ps at FF (ring_clk to core_clk); pass 4 repairs shift in the flow (+3.7 ps after the tree) | full pass 3, sign-off; full pass 4 |
| core_clk skew, insertion delay | 80 ps, 350 ps | 54.6 ps; 316.6 ps func, 337.9 ps shift | full pass 3, own clock report |
| lane_clk skew, insertion delay | 80 ps, 350 ps | 20.7 ps; 176.6 ps func, 281.3 ps shift | full pass 3, own clock report |
| lane data to fclk[k] at the pins, SS and FF | within ±35 ps | -22.3 to +5.6 ps at SS, -9.0 to +9.3 ps at FF | full pass 3, own script |
| scan chains | 16, shift through | 16 of 16 pass the shift simulation | full pass 3 |
| SLVT share of standard cells | at most 32% | 13.5% | full pass 3 |
| outline | rectangle, aspect at most 1.5 | 252.72 x 180.63 um core, 257.04 x 184.95 um die, 1.40 | full pass 3 and 4 |
| start utilization | 56% at RTL freeze | 56.03% at `e627183`; 54.97% with the netlist of `d560136` on the same outline | full pass 3, full pass 4 |
| signal layers | M1 to M7, M8 and M9 power | M2 to M7; 50 router markers, 5 by sign-off's count, 2 of them shorts | full pass 3 |
| static IR drop per rail | at most 3% | 16.77% VDD, 13.49% VSS (sign-off); new grid by the flow's own analysis on pass 3's placement: 9.5 mV (1.5%) VDD, 15.8 mV (2.5%) VSS | full pass 3, sign-off; plan, Power grid |
| power at SS | (no target) | 121.0 mW, of which 65.8 mW in the SRAMs (estimate from their abstract models) | full pass 3, sign-off |
| DRC, LVS | clean | 144 M6.W.2 markers in 99 of 494 windows; LVS sees the two shorts | full pass 3, sign-off |
| cells | planned 145,000 (the estimate of 49,000 instances corrected to the frozen RTL at 2 slices); bar 290,000 | 145,120 synthesized, 154,586 routed; 140,283 synthesized at `d560136` | synthesis, full pass 3 and 4 |

What is closed: the function (the bench's twelve runs pass against the bit-exact model, including
each reset alone, together and at its minimum length, across the crossings' handshakes and from a
random start; the table of reset cases in the plan's Tests chapter lists one case covered only in
part), the pixel
rate, mutants (the one survivor is reasoned, not proved, to change no output), coverage
(`signoff --only coverage,mutants` at `d560136`), and on pass 3's routed block sign-off's size, rtl,
structure, equiv, crossings, gatesim (24 of 24), placement, grid, macros, power, parasitics,
corners, constrained, exceptions and sdc checks, and the project's scan, reset, lane-window,
clock, SLVT and outline checks.

What is open, each in `signoff/pending` with its figure and cause: setup, hold in shift, clock
slew, the electrical checks, IR drop, DRC, LVS and the routing markers, all as pass 3's sign-off
found them. Pass 4 addresses each of them, and its own figures are in its record. Its setup is
worse than pass 3's: the one RTL change since freeze (a failing reset test, doc/plan.rst, Tests)
resynthesized the netlist with a different mapping, and the new clock tree clocks the worst loop
core paths' launch registers about 110 ps after their capture registers. The goals and record
checks have not been judged in a whole `make signoff` run. The SRAM macros have abstract,
typical-only models, so every figure that rests on them (their timing, their power in the drop
analysis, their pins and blockages) is an estimate.

CI ran in about 21 minutes on a clean clone at 3 threads (17 min 48 s to the floorplan check on a
busy machine), against 46 to 54 minutes before, now that CI's global placement leaves out the
timing-driven and routability-driven modes. Detailed routing peaked at 47.5 GB at 14 threads in
pass 3, so it runs at 12 threads and stops after eight iterations. The hand-off views (`make
handoff`) were written from pass 3's routed database, and two runs of them are byte-identical
(`runs/2026-12-24-handoff-views.rst`).
One bench run (`test=mpp`) uses an 83 MHz lane clock, below the specified 625 MHz, to make words
wait in the word buffers.

## Release

There is no release yet. Release 1.0 is to be the commit whose whole `make signoff` run, from a
clean checkout, gives SIGNOFF PASS; `signoff run signoff/dsc_encoder.toml --release` has not been
run, since the block is not signed off.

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
