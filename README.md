# dsc_encoder

`dsc_encoder` is one DSC 1.2a encoder engine of a display controller, hardened flat in ASAP7 at an
800 MHz core clock. It codes two horizontally adjacent slices, interleaved group by group, at one
three-pixel group a cycle (2.4 Gpixel/s), and sends each slice's stream over its own pair of 16-bit
source-synchronous lanes. Parameters arrive over an 8-bit register ring. The block holds 14 SRAM
macros and is signed off in two modes, `func` and `shift`, at SS and FF.

![routed layout, pass 6: cells, SRAM macros and the M5 to M9 straps](runs/2026-12-25-pass-6.png)

The block is **not signed off**: setup misses by 74.5 ps in the loop core, and one net's slew by
0.4 ps; every other check of `signoff` and every own check passes. The figures in the table come from
pass 6 (`runs/2026-12-25-pass-6.rst`): RTL of `d560136`; clock tree and global route of full pass 5
(flow of `3a9cfd1`); detailed routing again with the pre-route repair of `41f6398`; then the
threshold-voltage ECO stage of `f7e7b9a` and the final step. It was judged by `signoff` in groups side
by side (timing, layout, decks, logic, gatesim) and by `make own-checks`, not yet in one whole
`make signoff` run. Rows that name another run come from it.

| target (SS, 0.63 V, 100 C unless stated) | specification | measured | run, commit |
|---|---|---|---|
| pixel rate, workload frame | 2,400 Mpixel/s | 2,400 | bench `test=workload`, `d560136` |
| core_clk setup, 1.25 ns, 30 ps uncertainty, 5% OCV | slack >= 0 | **-74.5 ps** at 212 of 27,177 endpoints (func, SS), all in the loop core | pass 6, sign-off |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | pass: func +3.6 (SS), +11.8 (TT), +5.2 ps (FF); shift +20.8, +10.3, +3.0 ps | pass 6, sign-off |
| clocks: slew, skew at the ports, propagation | sign-off's clocks check | pass | pass 6, sign-off |
| core_clk skew, insertion delay | 80 ps, 350 ps | 49.6 ps; 255.8 to 305.4 ps func, 271.6 to 321.2 ps shift | pass 6, own clock report |
| lane_clk skew, insertion delay | 80 ps, 350 ps | 25.6 ps; 154.7 to 180.3 ps func, 281.7 to 307.3 ps shift | pass 6, own clock report |
| lane data to fclk[k] at the pins, SS and FF | within ±35 ps | -23.4 to +3.4 ps at SS, -10.0 to +7.5 ps at FF | pass 6, own script |
| scan chains | 16, shift through | 16 of 16 pass the shift simulation | pass 6 |
| slew, capacitance, port buffers | Liberty's and the SDC's limits | **3 signal pins** at 320.4 ps at FF (limit 320), one net; SS and TT pass; every port buffered | pass 6, sign-off |
| SLVT share of standard cells | at most 32% | 12.9% of 150,744 cells | pass 6 |
| outline | rectangle, aspect at most 1.5 | 252.72 x 180.63 um core, 257.04 x 184.95 um die (47,540 um2), 1.40 | pass 6 |
| start utilization | 56% at RTL freeze | 56.03% at `e627183`; 54.97% with the netlist of `d560136` on the same outline | full pass 3, full pass 5 |
| signal layers | M1 to M7, M8 and M9 power | M2 to M7; 0 router markers; sign-off's routing check passes | pass 6 |
| static IR drop per rail | at most 3% | VDD 13.4 mV (2.13%), VSS 18.1 mV (2.87%); worst at the east edge, beyond the last VSS bump column (drop map of full pass 5: `runs/2026-12-24-full-pass-5-vss-drop.png`) | pass 6, sign-off |
| power at SS | (no target) | 120.0 mW (estimate: the SRAMs' power comes from their abstract models) | pass 6, sign-off |
| DRC, LVS | clean | DRC passes (no class beyond those that stock blocks break, on 99 of 494 windows); LVS passes | pass 6, sign-off |
| cells | planned 145,000 (the estimate of 49,000 instances corrected to the frozen RTL at 2 slices); bar 290,000 | 140,283 synthesized (full pass 5), 150,744 routed | pass 6 |

What is closed: the function (the bench's twelve runs pass against the bit-exact model, including
each reset alone, together and at its minimum length, across the crossings' handshakes and from a
random start; the table of reset cases in the plan's Tests chapter lists one case covered only in
part), the pixel rate, mutants (the one survivor is reasoned, not proved, to change no output) and
coverage (`make function` on the RTL of `d560136`: lock, design, bench, mutants and coverage pass), and on pass 6's routed block
sign-off's size, rtl, structure, equiv, crossings, gatesim (24 of 24), placement, grid, macros,
routing, power, ir, drc, lvs, corners, parasitics, clocks, constrained, exceptions and sdc checks, hold
in both modes at every corner, and the project's twelve own checks (scan, reset, lane window, clock
report, SLVT share and outline, each beside the case that must make it fail).

What is open, each in `signoff/pending` with its figure and cause: setup, and the slew of three pins
of one net. The setup miss is the loop core's rate-control arithmetic: about 35 cells and 1.21 ns of
data path from `p_residual` to `ring_state` against the 1.25 ns period, nearly all in SLVT already,
after the one RTL change since freeze (a failing reset test) resynthesized the netlist with a slower
mapping (full pass 3 missed by 7.3 ps on the earlier netlist). Four attempts at it are recorded (the
tree's arrival, the rebuilt flow, leaf moves, sizing on the routed database), none met it. The slew
net's driver is already SLVT and its loads at their lowest input capacitance, so it needs a change of
wires; the pre-route repair now keeps a slew margin, not yet run. The goals and record checks have not
been judged in a whole `make signoff` run. The SRAM macros have abstract, typical-only models, so
every figure that rests on them (their timing, their power in the drop analysis, their pins and
blockages) is an estimate.

CI passed in 1,166 s (19.4 minutes) at the landing of `f8f347c`, against the aim of 20 and 46 to 54
minutes before CI's global placement left out the timing-driven and routability-driven modes.
Detailed routing stops after eight iterations; in pass 6 it ended with no marker in 1 h 41 at 10
threads and peaked at 46.6 GiB of the machine's 47.2 GiB, the same peak as at 12 threads, so the
router's memory follows the design and not the thread count (record of pass 6). The hand-off views
(`make handoff`) were written from pass 6's final database; two runs of the views on pass 3's database
were byte-identical (`runs/2026-12-24-handoff-views.rst`). One bench run (`test=mpp`) uses an 83 MHz
lane clock, below the specified 625 MHz, to make words wait in the word buffers.

## Release

There is no release yet. Release 1.0 is to be the commit whose whole `make signoff` run, from a
clean checkout, gives SIGNOFF PASS; `signoff run signoff/dsc_encoder.toml --release` has not been
run, since the block is not signed off. Until then the best routed database is pass 6's, and
`make handoff` builds the hand-off views and the per-lane skew report from the final database
(`build/handoff/`; its lane windows are in the table above). Those views carry pass 6's misses: setup
in the loop core and three slew pins.

## Tools

The project needs the `signoff` command (the sign-off checks, configured in `signoff/`),
OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), the ASAP7 platform that ships with it,
Verilator, Icarus Verilog, KLayout's Python module, and Python 3 with pytest and numpy.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: regenerates the cases and compares, model checks, unit benches, the bench and mutants under `signoff`, the flow through global placement with its checks, and early sign-off |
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
