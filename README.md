# dsc_encoder

`dsc_encoder` is one DSC 1.2a encoder engine of a display controller, hardened flat in ASAP7 at an
800 MHz core clock. It codes two horizontally adjacent slices, interleaved group by group, at one
three-pixel group a cycle (2.4 Gpixel/s), and sends each slice's stream over its own pair of 16-bit
source-synchronous lanes. Parameters arrive over an 8-bit register ring. The block holds 14 SRAM
macros and is signed off in two modes, `func` and `shift`, at SS and FF.

![routed layout, full pass 3](runs/2026-12-24-full-pass-3.png)

The block is **not signed off**. The RTL, its reference model and testbench, the constraints of
both modes and the flow are in place, and the RTL and outline are frozen at `e627183`
(doc/plan.rst, RTL freeze). Full pass 3 (`runs/2026-12-24-full-pass-3.rst`) took the block through
the rebuilt clock tree, routing and GDS with the flow of `12605f0`, and sign-off then ran every
check on the final database, in six groups side by side rather than as one `make signoff` run.
The function, logic, gate-level simulation, placement, grid, macros, power, parasitics, corners,
constraints and SDC checks pass, as do all twelve of the project's own checks. Setup misses by
7.3 ps, and hold in shift mode by 79 ps. The clock slew, the electrical checks, IR drop (16.8%
against 3%), DRC (M6 width at the grid's via stacks) and LVS (two routing shorts) fail, and five
routing markers stay open. Their causes are worked out in the record, and each is listed in
`signoff/pending`. Every figure below names the run it comes from (records in `runs/`, table in
`runs/runs.rst`). Pass 3's figures are from sign-off and the own checks on its final database, at
commit `12605f0` for the flow.

| target (SS, 0.63 V, 100 C unless stated) | specification | measured | run, commit |
|---|---|---|---|
| pixel rate, workload frame | 2,400 Mpixel/s | 2,400 | bench `test=workload`, `5c96027` |
| core_clk setup, 1.25 ns, 30 ps uncertainty, 5% OCV | slack >= 0 | -7.3 ps at SS (23 of 27,044 endpoints, func) | full pass 3, sign-off |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | func met; shift -79.1 ps at SS, -57.6 ps at FF (ring_clk to core_clk) | full pass 3, sign-off |
| core_clk skew, insertion delay | 80 ps, 350 ps | 54.6 ps; 316.6 ps func, 337.9 ps shift | full pass 3, own clock report |
| lane_clk skew, insertion delay | 80 ps, 350 ps | 20.7 ps; 176.6 ps func, 281.3 ps shift | full pass 3, own clock report |
| lane data to fclk[k] at the pins, SS and FF | within ±35 ps | -22.3 to +5.6 ps at SS, -9.0 to +9.3 ps at FF | full pass 3, own script |
| scan chains | 16, shift through | 16 of 16 pass the shift simulation | full pass 3 |
| SLVT share of standard cells | at most 32% | 13.5% | full pass 3 |
| outline | rectangle, aspect at most 1.5 | 252.72 x 180.63 um core, 1.40 | full pass 3 |
| start utilization | 56% | 56.03% | full pass 3 |
| signal layers | M1 to M7, M8 and M9 power | M2 to M7; 50 router markers, 5 by sign-off's count, 2 of them shorts | full pass 3 |
| static IR drop per rail | at most 3% | 16.77% VDD, 13.49% VSS, worst at the SRAM macros | full pass 3, sign-off |
| power at SS | (no target) | 121.0 mW | full pass 3, sign-off |
| DRC, LVS | clean | 144 M6.W.2 markers in 99 of 494 windows; LVS sees the two shorts | full pass 3, sign-off |
| cells | planned 145,000 (the estimate of 49,000 instances corrected to the frozen RTL at 2 slices); bar 290,000 | 145,120 synthesized, 154,586 routed | synthesis at `e627183`, full pass 3 |
What is closed: the function (the bench's twelve runs pass against the bit-exact model, including
each reset alone and together, commits, stalls and the rate-buffer limits), the pixel rate,
mutants (29 of 30 and 20 of 20 caught; the one survivor is reasoned, not proved, to change no output),
coverage (99.4% of lines and 96.9% of branches, `signoff --only function` at `51c975d`), and on the
routed block sign-off's size, rtl, structure, equiv, crossings, gatesim (24 of 24), placement, grid,
macros, power, parasitics, corners, constrained, exceptions and sdc checks, and the project's scan,
reset, lane-window, clock, SLVT and outline checks. What is open, with the fix that each needs
(the record gives the reasoning): hold in shift (match the scan_clk spine to the ring_clk root),
setup by 7.3 ps, slew at the clock muxes' select inputs and at the clock-gate copies (buffers in the
clock-tree stage and at `test_mode`), unbuffered scan ports, IR drop at the SRAM macros and the M6
width at the via stacks (both in the power grid), and the five routing markers. These need a new
floorplan and a pass of about five hours. The goals and record checks were not judged, since the
project group ran apart from the bench. The planned size is 145,000 cells, the estimate of 49,000 instances corrected to the frozen RTL's
synthesized count (doc/plan.rst, Cell count). CI takes about 46 minutes, most of it global
placement. Detailed routing takes 2.6 hours at 14 threads and up to 47.5 GB of memory, so the
flow stops it after eight iterations on this 48 GB machine. The hand-off views (`make handoff`)
were written from pass 3's database; their clock insertion reads below the clock report's, which
is not yet explained (doc/integration.rst).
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
