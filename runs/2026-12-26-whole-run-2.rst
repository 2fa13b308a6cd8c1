The second whole run of the retime: stopped in the ECO router
=============================================================

Run: ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=12`` in a fresh clone of ``b04617d`` whose
``build/`` was an empty folder, started at 12:27:11 UTC. RTL of ``25ccd62`` as in the whole run of
``9c0bec8`` (``runs/2026-12-26-whole-run.rst``); flow of ``1c86343`` with the ECO procedures of
``b0a996d``, so the three changes ahead of routing and the ECO stage ``flow/eco_fix.tcl`` ran in a
whole run for the first time. ``signoff/pending`` held only the project's mutant row.

The run did not end. Every stage up to the threshold-voltage ECO ran as planned, and detailed routing
ended with no marker. The ECO stage then made nine small changes (2 slew buffers, 6 clock gates moved,
1 hold buffer) and started the router, which worked over the whole block in every iteration, stopped
twice with DRT-1231 and did not converge. The run was stopped at 16:13:21, 3 h 46 min in, in the
router's second attempt, because its remaining iterations and a possible third attempt, the final step,
sign-off and the own checks could have taken three hours more. It has no verdict.

To learn what the ECO was mending, the same build was taken on without it (section `Sign-off of the
routed block without the ECO`_).

Stages
------

=====================  ==========  =========================================================================
stage                  time        result (the stage's own lines)
=====================  ==========  =========================================================================
synthesis              6.6 min     the same netlist as the whole run of ``9c0bec8``
floorplan              1.2 min     the same outline, 257.04 x 184.95 um
placement              34.4 min    global placement 28.5 min; ``repair_design`` with the fanout limit of
                                   64: 14 slew and 42 fanout violations, 93 buffers in 56 nets; setup
                                   repair stopping at -51.9 ps on ``lane_data[46]`` as before
clock tree             6.9 min     0 registers moved off trunk nets; setup repair from 106 endpoints
                                   under 40 ps to +40.2 ps; 3,524 + 747 hold buffers
global route           14.8 min    no overflow; 343 hold endpoints, 287 hold buffers; setup to +40 ps
pre-route repair       4.3 min     17 slew buffers in 10 nets; 16 hold buffers in func; in shift 550
                                   endpoints and 551 buffers under the synchronizers' and parameter
                                   registers' extra 15 ps
detailed routing       1 h 17      0 markers after eight iterations (1 h 13 min 13 s of routing), peak
                                   39,927 MB at 12 threads
threshold-voltage ECO  4.1 min     5 drivers of nets over 300 ps, 19 swaps
ECO stage              70 min,     2 slew buffers, 6 clock gates moved, 1 hold buffer; router stopped
                       stopped     (below)
=====================  ==========  =========================================================================

Detailed routing took the same course as in the whole run of ``9c0bec8`` (45,238 markers after the
first iteration, 6,687 after the second, 0 after the eighth).

The loop stages, from ``scripts/loop_stages.tcl`` at SS in func on this run's databases, read the
same as in the check of ``1c86343`` up to global route: L1 +53.0 ps and L2 +58.0 ps placed
(``3_place.odb``, worst L1 group ``p_below_q``), +40.2 and +40.2 ps after the tree (``4_cts.odb``).

The three changes ahead of routing
----------------------------------

Each did what it was written for:

- the fanout limit split all 42 nets over 64 loads at placement. On the routed block 62 pins still
  read over 300 ps at the flow's corners (325.3 ps at most, at ``place15647/A``) before the
  threshold-voltage ECO, whose swaps of five drivers brought the worst to 300.9 ps; sign-off then
  read 300.9 ps at SS and 300.6 ps at FF against its 320 ps limit;
- the tree left no register on a trunk net, so the move after the tree had nothing to do;
- the pre-route repair took 550 shift endpoints under the raised hold requirement instead of 507.

The ECO stage
-------------

``flow/eco_fix.tcl`` read the threshold-voltage ECO's database and extraction. Its thresholds sit
under sign-off's limits on purpose (300 ps of signal slew against 320, clock slew over 60 ps read at
SS where sign-off reads TT, hold under 3 ps), and it found:

- two nets over 300 ps: ``net16535`` (16 loads, 300.9 ps at ``place16533/A``) and ``net26097`` (13
  loads, 300.6 ps at ``place16756/A``), each split with one buffer;
- six copies of the parameter registers' clock gate (``u_param_regs.u_params_gate.u_icg_leaf_*``)
  whose clock pins read 61.1 to 64.1 ps at SS on level-7 nets of the core_clk tree, moved 1.5 to
  13.4 um to the nearest leaf net;
- two hold endpoints under 3 ps (the worst +2.5 ps, an SRAM's ``wdata_in[17]``), one delay buffer.

That made 25 changed cells and 59 nets to route again. The router's iterations (its own lines):

=======  =========  ==========  ==============================================================
attempt  iteration  time        markers after it
=======  =========  ==========  ==============================================================
1        0          15 min 49   1,153 (peak 43,205 MB)
1        1          15 min 33   828
1        2          2 min 10    stopped with DRT-1231 on ``u_loop_core.ring_state[413]/SE``
2        0          15 min 44   (not printed before the next line)
2        1          15 min 52   1,661
2        2          stopped     DRT-1231 on ``u_loop_core.ring_state[655]/D``; the run was stopped
=======  =========  ==========  ==============================================================

The stage destroyed the wires of the net named by DRT-1231 and started the router again, as it is
written to, but each iteration still took a quarter of an hour however few markers were left, and the
second attempt ended worse than the first. With up to eight iterations an attempt and a third attempt
allowed, the stage could have taken another two hours, and the final step, sign-off and the own
checks about 50 minutes more.

Sign-off of the routed block without the ECO
--------------------------------------------

A copy of the run's ``build/`` took the threshold-voltage ECO's database as the ECO
stage's result (``5_route_vt.odb`` copied to ``5_route.odb`` and the stage marked done by hand), and
``make signoff SIGNOFF_FLAGS=--record NUM_CORES=12`` at ``b04617d`` then ran the final step, sign-off
with every check and the own checks, 16:19 to 17:08. Its verdict:

::

   SIGNOFF PASS dsc_encoder: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check reads N/A there only because that copy's folder has no locked limits beside it;
``signoff lock`` passes on the same commit, and a trial of ``signoff run signoff/dsc_encoder.toml
--release`` on the same build, from a checkout of ``b04617d`` beside the locked limits, printed::

   SIGNOFF PASS dsc_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with lock passing (3 of 3) and the record check passing against ``runs/signoff.csv`` of the whole run
of ``9c0bec8`` (17 of 17); the project's mutant row in ``signoff/pending`` did not stop it. The own checks that follow in ``make signoff`` passed, 12
of 12: core_clk skew 50.6 ps (247.9 to 298.4 ps), lane_clk skew 19.5 ps (170.2 to 189.7 ps), lane
data within -22.3 to +6.9 ps of fclk at SS and -8.9 to +11.1 ps at FF, 16 of 16 scan chains, SLVT
11.0% of 127,471 cells, and each case that must fail did.

=====================================  ===============================  ===============================
check (sign-off unless stated)         whole run of ``9c0bec8``         this block without the ECO
=====================================  ===============================  ===============================
verdict                                FAIL: clocks, electrical, slack  **PASS**
setup, func, SS / TT / FF              +12.4 / +21.5 / +19.7 ps         +8.1 / +18.0 / +15.9 ps
hold, func, SS / TT / FF               +5.1 / +13.1 / +1.7 ps           +4.7 / +13.0 / +2.5 ps
hold, shift, SS / TT / FF              +10.2 / +6.4 / **-0.7** ps       +16.2 / +9.2 / +2.5 ps
clock slew, TT (limit 60 ps)           **63.6 ps** at one pin           26.6 ps
signal slew (limit 320 ps)             **326.3 ps** at FF, 21 pins      300.9 ps (SS), 300.6 ps (FF)
IR drop, worst rail                    VSS 17.4 mV (2.76%)              VSS 17.5 mV (2.77%)
power at SS                            114.1 mW                         114.1 mW
placed cells; cell area                127,429; 16,597.6 um2            127,471; 16,615.2 um2
wire length                            845,145 um                       845,335 um
=====================================  ===============================  ===============================

The setup figures are the worst of each corner over both checks of the mode, as the table of the whole
run gives them. The worst func path at SS is now ``u_front.group[186]`` to ``u_loop_core.n_level[204]``
(+8.1 ps), a front-to-N path, and the worst output is ``lane_data[33]`` (+20.1 ps). The worst hold at
FF in both modes is an SRAM write-data input, ``wdata_in[17]`` of slice 0's rate RAM (+2.5 ps). The
other checks passed as in the whole run of ``9c0bec8``: size, structure, placement, crossings,
design, bench (17 of 17), equiv, coverage, grid, lvs, parasitics, corners, gatesim (24 of 24),
macros, power, drc, constrained, exceptions, sdc, mutants, ir, rtl, routing and goals.

What this run shows
-------------------

None of the three misses of the whole run of ``9c0bec8`` recurred, and the routed block passed
sign-off without any ECO. The fanout limit and the synchronizers' extra hold did their part; the
register move after the tree had nothing to do here, because this tree left no register on a trunk
net, so that change is still shown only on the earlier run's tree database. The ECO stage then cost
the run its verdict: its thresholds sat under sign-off's limits (300 ps of slew where sign-off allows
320, a clock-gate copy's clock pin judged at SS where sign-off judges register clock pins at TT, hold
under 3 ps), so it made nine changes for items that sign-off passes, and on this block any router run
after an ECO works over every region in every iteration and can stop on pins that the ECO never
touched.

``flow/eco_fix.tcl`` now acts only on what sign-off would fail:

- slew over 318 ps (on the whole run of ``9c0bec8`` its extraction read the two worst pins 3.0 and
  1.8 ps above sign-off's, so 318 leaves no miss of sign-off's 320 ps limit unmended);
- clock slew on register clock pins only, as sign-off judges it. The clock gates' copies stay where
  ``flow/cts_post.tcl`` hangs them, one level above the leaves, so that the gated branches stay
  level with the free ones;
- hold under 1 ps (its extraction read the whole run's hold miss at -0.7 ps, as sign-off did).

On this run's threshold-voltage ECO database the changed stage (``make eco-fix`` in a copy of the
build) found nothing to mend and started no router::

   ECO fix: 0 slew buffers
   ECO fix: 0 registers moved off trunk nets
   ECO fix: 0 cells changed, 0 nets to route again
   ECO fix: nothing to mend, the database goes on as it was

The next whole run from a clean checkout should therefore go from the threshold-voltage ECO straight
to the final step, as the copy above did.

The hand-off models' clock-tree arcs
------------------------------------

``make clock-arcs`` (``scripts/clock_arcs.tcl``, now the last step of ``make handoff``) reads a final
database at one corner, once with the constraints' port drivers as the clock report has them and
once with the ports undriven as the models are written, and puts the sinks' arrivals beside the
models' ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. ``make clock-arcs`` from a checkout
of ``a36dee8`` on the whole run of ``9c0bec8`` (its final database, SPEF and hand-off models):

======  ==========  ======  ======================  ======================  =====================
corner  clock       sinks   driven, early / late    undriven, early / late  model min / max
======  ==========  ======  ======================  ======================  =====================
SS      core_clk    11,936  238.0 / 293.6 ps        206.5 / 261.6 ps        206.5 / 261.6 ps
SS      lane_clk    471     145.2 / 207.3 ps        134.0 / 195.9 ps        134.0 / 195.9 ps
SS      ring_clk    394     94.7 / 154.3 ps         77.3 / 136.6 ps         77.3 / 136.6 ps
FF      core_clk    11,936  154.3 / 197.2 ps        143.1 / 185.8 ps        143.1 / 185.8 ps
FF      lane_clk    471     95.4 / 141.8 ps         90.9 / 137.3 ps         90.9 / 137.3 ps
FF      ring_clk    394     56.1 / 98.0 ps          49.7 / 91.5 ps          49.7 / 91.5 ps
======  ==========  ======  ======================  ======================  =====================

At both corners the undriven arrivals equal the arcs, so each gap between the clock report and the
model at the latest sink is the BUFx4 that the constraints put at the clock port: 32.0 ps on core_clk,
11.4 ps on lane_clk and 17.7 ps on ring_clk at SS, and 11.4, 4.5 and 6.5 ps at FF. lane_clk's latest
sink is the read clock of slice 0's first rate RAM. This run wrote no hand-off views.

What was not run
----------------

The ECO stage did not finish, so this run has no final database of its own, no verdict, no record
row in ``runs/signoff.csv``, no own checks and no hand-off views of its own. ``--release`` ran only
as a trial on the copy, and ``make handoff`` was not run on it. The sign-off above is of a copy of the
build in which the threshold-voltage ECO's database stands in for the ECO stage's result; it is not
a run from a clean checkout.
