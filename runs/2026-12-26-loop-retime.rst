Loop retime with the new history levels, through global route
===============================================================

The whole run missed setup in the loop core by 48.8 ps at SS, and the retime of the size-to-QP stage
that closed it at global route (``221f7f6``) started at 57.08% utilization on the frozen outline, over
the floorplan check's 56.5%. To find the area, the fan-in cone of each loop-core
register group in the synthesized netlist was measured (standard-cell area of every cell between the
group's D pins and the registers that feed them). The history levels (``n_level``) alone took 5,661 um2 of
the release's 16,787 um2 of standard cells, and 6,399 um2 in the retime's netlist: 96 copies of
three bit-length counts and a largest-of-three, 26 cells deep on the worst path. Their depth also
explains why ``n_level`` moved by hundreds of picoseconds between placements of near-identical
netlists.

The history levels are now formed as thermometers, one bit for each level at which a component
fails to match, ORed over the three components and encoded once. ``tests/unit/loop/level_proof.sh``
proves the module equal to the release formulation for every input (SAT, about 3.5 minutes). On
the release RTL alone this cut the cone to 3,549 um2 and the start utilization from 54.97% to 50.61%,
and closed both loop stages at placement. The retime then went back in, with further steps chosen
from the worst path of each version:

- ``0676a02``: the new history levels.
- ``52b3b6d``: the retime of ``221f7f6`` and its assertion (``931e564``).
- ``63295b1``: no registered decode of the initial QP and no quantizer terms in the L1/L2 register;
  both are decoded from their QP where used (320 flops fewer).
- ``a00a939``: rate control with the target folded into parameter-domain offsets, threshold
  compares beside the clamps, the negative bound as a sum beside ``p_base``, the positive bound from
  a 6-bit compare, and the candidates' limit compares made for all fifteen ranges ahead of the range
  count. The state carries the next group's left sample, set at the ring entry for a line's first
  group, which takes the ``col0`` select out of L1.
- ``404dcd2``: the ICH reconstruction takes its history entry by a one-hot select of the first
  match, beside the binary index for the symbols.

Each version was placed as a whole block with the committed flow (repair margin 0 at the time) and
measured with ``scripts/loop_stages.tcl`` at SS in func, ideal clocks, placement parasitics.

======================  ===========  ======================  ===================  ===============  ===============
version                 start util.  L1 / L2 after GPL (ps)  L1 / L2 placed (ps)  CTS repair (ps)  GRT repair (ps)
======================  ===========  ======================  ===================  ===============  ===============
release (whole run)     54.97%       -56.6 / -259.0          -2.0 / -34.3         -41.1            -45.0
retime ``221f7f6``      57.08%       +8.1 / -132.9           +5.1 / -11.3         +0.1             +0.0
release, new levels     50.61%       -29.4 / -147.0          +2.1 / +5.7          not run          not run
retime, new levels      50.98%       -10.5 / -113.3          +12.3 / -0.5         not run          not run
and no decoded copies   50.91%       +27.4 / -10.6           +29.1 / -1.4         not run          not run
and rate control, left  51.31%       +13.4 / -69.0           +15.0 / +13.7        not run          not run
and one-hot ICH entry   50.84%       +36.7 / -64.0           +38.7 / +9.6         +1.3             +0.0
======================  ===========  ======================  ===================  ===============  ===============

"After GPL" is ``3_3_place_gp.odb`` before any timing repair; "placed" is ``3_place.odb``. The CTS and
GRT columns are each stage's own repair at margin 0 (closing WNS, propagated clocks). On the last
version the tree's repair started at -28.4 ps (42 endpoints) and global route's at -74.1 ps
(232 endpoints); global route had no overflow and 1,055,181 um of wire, against 1,281,849 um for
``221f7f6``. Most of what remains after global placement in L2 is the P bands' range count (a
population count of 14 threshold compares) ahead of the candidate select.

The versions differ from run to run by more than their logic: ABC maps every path against the
longest one it sees, so a change in one place moves the mapping of others (``p_residual`` went from
+48.0 to +15.0 ps at placement between two versions that do not touch the predictor). The figures
above are single placements.

Margins
-------

The repairs aimed at 0 ps, so a placed or routed figure near zero says only that the repair stopped
there. With the last version's placement the margins asked for were tried, each from the same database:

======================================  ==================  ==================
repair                                  margin 0            with margin
======================================  ==================  ==================
placement, L1 / L2 (margin 60)          +38.7 / +9.6        +58.3 / +53.9
clock tree, closing WNS (margin 40)     +1.3                +40.2
global route, closing WNS (margin 40)   +0.0                +40.2
======================================  ==================  ==================

The clock-tree and global-route runs with margin 40 started from the margin-0 placement. They took
8.4 and 14.2 minutes against 7.3 and 12.1, resized 181 and 380 cells against 30 and 144, and left no
overflow. The placement repair stops short of 60 ps in both stages because it ends on the lane
outputs, whose budgets can only be met once the tree exists (-52.1 ps at ``lane_data`` with either
margin). The flow now repairs to 60 ps at placement and 40 ps after the tree and at global route
(``b0161f8``).

The committed flow at ``b0161f8`` (RTL of ``404dcd2``) then ran from placement through global route
at 8 threads, from the synthesized and floorplanned databases of the last version. Placement gave
the same figures as the trial to the tenth of a picosecond.

=============================================  =====================================================
stage                                          result
=============================================  =====================================================
placement, loop stages (``3_place.odb``)       L1 +58.3 ps (``p_residual``), L2 +53.9 ps (``ring_state``)
placement repair, closing line                 -52.1 ps at ``lane_data[60]``, 68 endpoints, 950 cells
                                               resized, 71 buffers
clock tree repair (flow SDC, margin 40)        +7.5 ps at the start (74 endpoints under 40),
                                               +40.3 ps after, 6.1 min for the stage
loop stages on ``4_cts.odb`` (func SDC,        L1 +42.1 ps (``p_rec``), L2 +40.5 ps (``ring_state``)
placement parasitics, propagated clocks)
global route repair (margin 40)                -29.5 ps at the start (459 endpoints under 40),
                                               +40.0 ps after, no overflow, 1,051,922 um of wire,
                                               11.0 min for the stage
hold after global route                        +10.0 ps at both corners (the margin)
=============================================  =====================================================

The picture ``2026-12-26-loop-retime-units.png`` (``scripts/layout_picture.py --units`` on the
global-routed database's DEF) shows the placed cells by unit.

The script first read L2 at +17.1 ps on the same database, against the repair's +40.3 ps. It
estimated the clock wires with the platform's default resistance, where the flow's tree stages use
M5's (``set_wire_rc -clock -layer M5``), so it saw the launch leaf at 377 ps and 86 ps of skew
against the path. With the flow's setting (in the script since this record) it reads the figures in
the table. On the worst 20
paths of each stage at the tree, five x1 cells still drive more than 10 fF (an OAI21x1 into 16.4 fF
with a 179 ps slew at most); the AOI221x1 into 14.9 fF of the whole run is gone with its path, and
the repairs did not split these loads.

Routed with the committed flow
------------------------------

The same build went on with ``make finish`` at 10 threads (detailed routing, the threshold-voltage
ECO, the final step). This is not the whole run asked for: it started from the synthesized and
floorplanned databases of the last version, not from a clean checkout, and of sign-off only the
slack check was run.

=====================================  ==========================================================
stage                                  result
=====================================  ==========================================================
pre-route repair                       setup +46.7 ps on placement estimates (whole run -33.7),
                                       hold +8.7 to +10.0 ps, 5 buffers for slew, 14 for hold
detailed routing                       1 h 24 min, peak 39,712 MB; markers 45,115, 6,688, 4,983,
                                       106, 3 and 0 after six iterations; 845,766 um of wire
threshold-voltage ECO, extracted       func setup +21.3 ps and hold +2.5 ps; shift hold -4.4 ps
wires (the flow's reading)             (the whole run: -48.8 and -0.5 ps, shift -22.5); 23 swaps,
                                       three pins 0.9 to 1.3 ps over the flow's 300 ps slew limit
sign-off's slack check alone           setup +19.6 ps in both modes at every corner; hold fails
(``signoff run --only slack``,         only in shift at FF: -4.4 ps at 32 of 26,847 endpoints
6.8 min)                               (-52.7 ps in all), worst ``u_param_regs.staged[228]`` to
                                       ``params[228]``
=====================================  ==========================================================

The slack check's lines (``signoff run signoff/dsc_encoder.toml --only slack``, on this build's
``6_final.odb``)::

    OPEN  slack        35 of 36 items passed, 405 s
            fail hold/shift/FF: -0.004445 ns (at least 0), u_param_regs.staged[228]$_SDFFE_PP0P_/QN to
            u_param_regs.params[228]$_DFF_P_/D; 32 of 26847 endpoints miss, by 0.05271 ns in all
    figures: period_ns=1.25 setup_slack_ns=0.019627 hold_slack_ns=-0.004445

Function checks
---------------

On ``404dcd2``: ``make unit`` (all unit benches and the level proof), ``make xcheck``,
``make xcheck-fault``, ``make level-proof-fault`` and ``make function`` (lock, design, bench 17 of
17, coverage 3 of 3, mutants 2 of 2) pass. Sign-off's ``rtl`` (6 of 6) and ``equiv`` (6 of 6) passed
on the placed database of ``a00a939``'s RTL; the one-hot ICH entry came later and was not run
through them. The mutant draw leaves one survivor, the level encoder losing levels 1, 3 and 5, which
the bench cannot see at the QPs it reaches; the level proof rejects exactly that mutant
(``make level-proof-fault``). The assertion ``ich_has_match`` was seen to fail in the loop unit
bench on a copy whose mode decision ignores ``ich_possible``. Old and new rate control were also
compared in a throwaway differential bench (1.2 million random cycles with the parameters held, 0
mismatches; four hand-made faults each caught), which is not committed. The fifth review round
(design review V5 to V8) compared release and new loop cores by proof and in 9.3 million groups of
simulation.

Not done
--------

The whole ``make signoff`` from a clean checkout with every sign-off check, and release 1.1. The
shift hold at FF that both the flow and sign-off read at -4.4 ps on the routed block is not mended:
the pre-route repair left it at +8.7 ps with its 10 ps margin, routing took 13 ps of it, and the
flow's routed-database ECO swaps threshold voltages only. In the whole run the same check passed at
+1.6 ps. The worst path crosses from the register ring's tree to the core's under scan_clk: at FF the
launching ``staged`` flop is clocked at 168 ps through the ring's spine and gate, the capturing
``params`` flop at 227 ps through the core tree, against 67 ps of data path that already holds two
hold buffers. Balancing the ring's spine against the core tree in shift is the place to look. The loop-stage split at global route (the script cannot
estimate wires from the stored guides), so only each stage's closing WNS is given there.
