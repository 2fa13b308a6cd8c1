# dsc_encoder

`dsc_encoder` is one DSC 1.2a encoder engine of a display controller, hardened flat in ASAP7 at an
800 MHz core clock. It codes two horizontally adjacent slices, interleaved group by group, at one
three-pixel group a cycle (2.4 Gpixel/s), and sends each slice's stream over its own pair of 16-bit
source-synchronous lanes. Parameters arrive over an 8-bit register ring. The block holds 14 SRAM
macros and is signed off in two modes, `func` and `shift`, at SS and FF.

![routed layout, full pass 5: cells, SRAM macros and the M5 to M9 straps](runs/2026-12-24-full-pass-5.png)

The block is **not signed off**. The figures in the table come from full pass 5
(`runs/2026-12-24-full-pass-5.rst`): RTL of `d560136`, flow of `3a9cfd1` with the final step of
`f64885c`, built from synthesis on a new machine and judged by `signoff` in groups side by side
(timing, layout, decks, logic, gatesim) and by `make own-checks`, not yet in one whole `make signoff`
run. Rows that name another run come from it.

| target (SS, 0.63 V, 100 C unless stated) | specification | measured | run, commit |
|---|---|---|---|
| pixel rate, workload frame | 2,400 Mpixel/s | 2,400 | bench `test=workload`, `d560136` |
| core_clk setup, 1.25 ns, 30 ps uncertainty, 5% OCV | slack >= 0 | **-79.6 ps** at 204 of 27,177 endpoints (func, SS), all in the loop core | full pass 5, sign-off |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | func: -0.5 ps at FF (2 endpoints); shift: **-23.8 ps** at FF, -11.7 ps at TT, met at SS (ring_in_data and scan_in inputs) | full pass 5, sign-off |
| clocks: slew, skew at the ports, propagation | sign-off's clocks check | pass | full pass 5, sign-off |
| core_clk skew, insertion delay | 80 ps, 350 ps | 48.7 ps; 255.7 to 304.4 ps func, 271.6 to 320.2 ps shift | full pass 5, own clock report |
| lane_clk skew, insertion delay | 80 ps, 350 ps | 24.6 ps; 154.7 to 179.3 ps func, 283.0 to 307.6 ps shift | full pass 5, own clock report |
| lane data to fclk[k] at the pins, SS and FF | within ±35 ps | -23.4 to +3.2 ps at SS, -9.9 to +7.4 ps at FF | full pass 5, own script |
| scan chains | 16, shift through | 16 of 16 pass the shift simulation | full pass 5 |
| slew, capacitance, port buffers | Liberty's and the SDC's limits | **9 signal pins** over 320 ps at SS and FF, worst 402 ps at FF; every port buffered | full pass 5, sign-off |
| SLVT share of standard cells | at most 32% | 12.9% of 150,607 cells | full pass 5 |
| outline | rectangle, aspect at most 1.5 | 252.72 x 180.63 um core, 257.04 x 184.95 um die (47,540 um2), 1.40 | full pass 5 |
| start utilization | 56% at RTL freeze | 56.03% at `e627183`; 54.97% with the netlist of `d560136` on the same outline | full pass 3, full pass 5 |
| signal layers | M1 to M7, M8 and M9 power | M2 to M7; 0 router markers; sign-off's routing check passes | full pass 5 |
| static IR drop per rail | at most 3% | VDD 13.4 mV (2.13%), VSS 18.1 mV (2.87%); worst at the east edge, beyond the last VSS bump column (drop map: `runs/2026-12-24-full-pass-5-vss-drop.png`) | full pass 5, sign-off |
| power at SS | (no target) | 120.0 mW (estimate: the SRAMs' power comes from their abstract models) | full pass 5, sign-off |
| DRC, LVS | clean | DRC passes (no class beyond those that stock blocks break, on 99 of 494 windows); LVS passes | full pass 5, sign-off |
| cells | planned 145,000 (the estimate of 49,000 instances corrected to the frozen RTL at 2 slices); bar 290,000 | 140,283 synthesized, 150,607 routed | full pass 5 |

What is closed: the function (the bench's twelve runs pass against the bit-exact model, including
each reset alone, together and at its minimum length, across the crossings' handshakes and from a
random start; the table of reset cases in the plan's Tests chapter lists one case covered only in
part), the pixel rate, mutants (the one survivor is reasoned, not proved, to change no output),
coverage (`signoff --only coverage,mutants` at `d560136`), and on pass 5's routed block sign-off's
size, rtl, structure, equiv, crossings, gatesim (24 of 24), placement, grid, macros, routing, power,
ir, drc, lvs, corners, parasitics, clocks, constrained, exceptions and sdc checks, and the project's twelve own
checks (scan, reset, lane window, clock report, SLVT share and outline, each beside the case that
must make it fail).

What is open, each in `signoff/pending` with its figure and cause: setup, hold, and the slew of nine signal pins. The setup miss is the
loop core's rate-control arithmetic: about 35 cells and 1.21 ns of data path from `p_residual` to
`ring_state` against the 1.25 ns period, after the one RTL change since freeze (a failing reset
test) resynthesized the netlist with a slower mapping (full pass 3 missed by 7.3 ps on the earlier
netlist). The shift hold miss is at the `ring_in_data` and `scan_in` inputs, which the flow's shift repair times with
their functional delays. A timing ECO stage on the routed database (`make eco-timing`) is written
and has run only up to its reroute, on placement parasitics. The goals and record checks have not
been judged in a whole `make signoff` run. The SRAM macros have abstract, typical-only models, so
every figure that rests on them (their timing, their power in the drop analysis, their pins and
blockages) is an estimate.

CI ran in about 21 minutes on a clean clone at 3 threads (17 min 48 s to the floorplan check on a
busy machine), against 46 to 54 minutes before, now that CI's global placement leaves out the
timing-driven and routability-driven modes. Detailed routing runs at 12 threads and stops after
eight iterations; in pass 5 it ended with no marker after seven, in 1 h 44, and peaked at 46.6 GiB
of the machine's 47.2 GiB, which leaves no margin (record of full pass 5). The hand-off views
(`make handoff`) were written from pass 5's final database; two runs of the views on pass 3's
database were byte-identical (`runs/2026-12-24-handoff-views.rst`).
One bench run (`test=mpp`) uses an 83 MHz lane clock, below the specified 625 MHz, to make words
wait in the word buffers.

## Release

There is no release yet. Release 1.0 is to be the commit whose whole `make signoff` run, from a
clean checkout, gives SIGNOFF PASS; `signoff run signoff/dsc_encoder.toml --release` has not been
run, since the block is not signed off. Until then the best routed database is full pass 5's, and
`make handoff` at this commit builds the hand-off views and the per-lane skew report from it
(`build/handoff/`; its lane windows are in the table above). Those views carry pass 5's misses:
setup, shift-mode input hold and nine slew pins.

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
