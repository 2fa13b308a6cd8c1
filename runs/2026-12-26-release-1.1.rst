Release 1.1: the whole run of ``948e8de``
=========================================

Run: ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=12`` in a fresh clone of ``948e8de`` whose
``build/`` was an empty folder and which had the locked limits beside it, started at 18:46:50 UTC,
one run with no stop or restart. RTL of ``25ccd62`` with the loop core's assertion
``slice_restarts_first`` of ``8866a49`` (outside synthesis, so the netlist is the same 121,007
cells), and the flow of ``b04617d`` with the ECO stage of ``29326c1``, which acts only on what
sign-off would fail. The other commits after ``b04617d`` change the hand-off's clock-arc report, the
CI and the documents. ``signoff/pending`` held only the project's mutant row. Every stage ran from nothing: synthesis,
floorplan, placement, clock tree, global route, the pre-route repair, detailed routing, the
threshold-voltage ECO, the ECO stage, the final step, then ``signoff run signoff/dsc_encoder.toml
--record`` with every check and ``make own-checks``. The sign-off verdict came at 22:41:50 and the
own checks ended at 23:10:13, 4 h 23 min 23 s after the start.

Its verdict::

   SIGNOFF PASS dsc_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock passed (3 of 3) and record was not applicable because ``--record`` wrote the run's 15 figures
to ``runs/signoff.csv`` instead of comparing them. The own checks passed, 12 of 12.

This is the release run: release 1.1 is ``948e8de``, signed off by this run and by
``signoff run signoff/dsc_encoder.toml --release`` on its build (SIGNOFF PASS, 29 passed). The
layout picture ``2026-12-26-release-1.1-units.png`` (``scripts/layout_picture.py --units`` on the
final DEF) is byte-identical to the second whole run's.

Stages
------

The machine ran this run about a third slower than the second whole run in most stages (placement's
global placement took 40.3 min where it took 28.5), with the same inputs and the same results up to
detailed routing. Times are from the stage files' timestamps.

=====================  ==========  =========================================================================
stage                  time        result (the stage's own lines)
=====================  ==========  =========================================================================
synthesis              9.1 min     121,007 cells, 110,744 of them logic, 12,777 registers (sign-off's
                                   figures), as in the two whole runs before
floorplan              1.8 min     257.04 x 184.95 um die, 252.72 x 180.63 um core
placement              49.5 min    global placement 40.3 min; ``repair_design`` with the fanout limit of
                                   64: 42 fanout violations, 93 buffers in 56 nets, 19 cells resized
clock tree             8.9 min     ``Clock tree: 0 registers moved off trunk nets``; clock rule on 236
                                   trunk and spine nets, default rule on 1,495 leaf nets
global route           17.2 min    no overflow; 343 hold endpoints, 287 hold buffers
pre-route repair       5.0 min     17 slew buffers in 10 nets; 16 hold buffers in func; in shift 550
                                   endpoints and 551 buffers under the synchronizers' and parameter
                                   registers' extra 15 ps
detailed routing       1 h 34      45,238, 6,687, 4,778, 159 and 0 markers after its first five
                                   iterations (1 h 29 min 27 s of routing), peak 39,970 MB at 12 threads
threshold-voltage ECO  4.9 min     5 drivers of nets over 300 ps, 19 swaps; after it +8.1 ps setup and
                                   +2.5 ps hold in func, +2.5 ps hold in shift at the flow's corner
ECO stage              3.7 min     nothing to mend, no router (below)
final step             8.3 min     fill, GDS, SPEF
sign-off               32.0 min    SIGNOFF PASS, 28 passed
own checks             28.4 min    12 of 12 passed
=====================  ==========  =========================================================================

Detailed routing reached no marker after its fifth iteration, where the second whole run's record
gives eight; the wire length and the placed cells of the routed block are the same as that run's
(845,335 um, 127,471 cells), and so are every sign-off figure below.

What the log showed
-------------------

- **Fanout limit at placement.** ``[INFO RSZ-0035] Found 42 fanout violations``, then 93 buffers in
  56 nets, as in the second whole run.
- **Registers moved off trunk nets after the tree.** ``Clock tree: 0 registers moved off trunk
  nets``: this tree, like the second whole run's, left no register on a trunk net.
- **Extra hold buffers at the pre-route repair.** 550 shift endpoints under the raised requirement,
  551 hold buffers (507 endpoints in the whole run of ``9c0bec8``, before the synchronizers' extra
  15 ps).
- **The ECO stage.** ``flow/eco_fix.tcl`` read the threshold-voltage ECO's database and found nothing,
  and started no router::

     ECO fix: 0 slew buffers
     ECO fix: 0 registers moved off trunk nets
     [INFO RSZ-0033] No hold violations found.
     ECO fix: 0 cells changed, 0 nets to route again
     ECO fix: nothing to mend, the database goes on as it was

  Its extraction read the worst slew at 300.87 ps (``place16533/A``) against the 318 ps at which it
  acts, and hold at +2.5 ps in both modes.

Every check against the whole run of ``9c0bec8``
-------------------------------------------------

=====================================  ==================================  =================================
check (sign-off unless stated)         whole run of ``9c0bec8``            this run, ``948e8de``
=====================================  ==================================  =================================
verdict                                FAIL (clocks, electrical, slack)    **PASS** (28 passed)
setup, func, SS / TT / FF              +12.4 / +21.5 / +19.7 ps            +8.1 / +18.0 / +15.9 ps
setup, shift, SS / TT / FF             (not in its record)                 +1,149.5 / +1,185.0 / +1,205.3 ps
hold, func, SS / TT / FF               +5.1 / +13.1 / +1.7 ps              +4.7 / +13.0 / +2.5 ps
hold, shift, SS / TT / FF              +10.2 / +6.4 / **-0.7** ps          +16.2 / +9.2 / +2.5 ps
clock slew, TT (limit 60 ps)           **63.6 ps** at one pin              26.6 ps (``u_lane_tx.lane_data[32]``)
signal slew (limit 320 ps)             **326.3 ps** at FF, 21 pins         300.9 ps (SS), 290.4 (TT), 300.6 (FF)
capacitance (limit 23.04 fF)           (not in its record)                 14.7 fF at most (FF)
port skew, SS: core / lane / ring      (not in its record)                 12.6 / 7.0 / 41.0 ps
IR drop, VSS; VDD                      17.4 mV (2.76%); (not recorded)     17.5 mV (2.77%); 11.4 mV (1.80%)
power at SS                            114.1 mW                            114.1 mW (macros 65.8, clock 13.8)
placed cells; cell area                127,429; 16,597.6 um2               127,471; 16,615.2 um2
utilisation                            (not recorded)                      54.7%
wire length; vias                      845,145 um                          845,335 um; 1,441,831
router markers; DRC                    0; pass                             0; pass (0 in judged rules, 99
                                                                           of 494 windows)
timed endpoints                        53,868                              53,872
bench; gatesim; mutants                pass                                17 of 17; 24 of 24; pass (93.3%,
                                                                           control 100%)
own checks                             12 of 12                            12 of 12
=====================================  ==================================  =================================


The other checks passed: size, structure, placement, crossings, design, equiv, coverage (lines
99.5%, branches 97.1%), grid, lvs, parasitics, corners, macros, power, constrained, exceptions, sdc,
rtl, routing and goals. The worst func path at SS is ``u_front.group[186]`` to
``u_loop_core.n_level[204]`` (+8.1 ps), and the worst hold at FF in both modes is an SRAM write-data
input (+2.5 ps), as in the sign-off of the second whole run's block without the ECO.

Own checks
----------

``make own-checks`` (the end of ``make signoff``), 22:41:50 to 23:10:13, beside ``--release`` and
``make handoff``: 12 passed, 0 failed.

========================  =================================================================
check                     result
========================  =================================================================
scan-sim                  16 of 16 chains shift through
scan-case-broken          fails on a broken chain, as it must
xcheck, xcheck-fault      the four-state reset simulation passes, and fails on its fault case
lane-skew                 every lane within -22.3 to +6.9 ps of its fclk at SS and -8.9 to
                          +11.1 ps at FF (limit ±35 ps); lane-case-tight fails at 1 ps
clock-report              core_clk 247.9 to 298.4 ps in func and 269.3 to 319.9 ps in shift,
                          50.6 ps of skew; lane_clk 170.2 to 189.7 ps in func and 275.9 to
                          295.4 ps in shift, 19.5 ps of skew (limits 80 ps and 350 ps);
                          clock-case-tight fails at 1 ps
slvt                      SLVT 11.0% of 127,471 cells (13,981), LVT 17.4%, RVT 71.7%
                          (limit 32%); slvt-case-tight fails at 1%
outline                   core 252.72 x 180.63 um, aspect ratio 1.40
flow-case-pin-side        the pin-side case fails, as it must
========================  =================================================================

The loop stages, from ``scripts/loop_stages.tcl`` at SS in func on this run's databases (run after
the sign-off, one thread each): L1 +53.0 ps and L2 +58.0 ps placed (``3_place.odb``, clocks ideal),
+40.2 and +40.2 ps after the tree (``4_cts.odb``), the same as in the second whole run.

``--release``
-------------

With ``signoff/pending`` holding only the project's mutant row (``mutant_survivor_8``, under which the
mutants check has a survivor but passes), ``signoff run signoff/dsc_encoder.toml --release --out
build/signoff/release -j 8`` ran in the same clone on the run's build, 22:41:50 to 23:21:45, beside
the own checks and ``make handoff``. It printed::

   SIGNOFF PASS dsc_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lock passed (3 of 3), and record passed (17 of 17) against the ``runs/signoff.csv`` that this run
had just written, so at this release it compares the run with itself; later runs are compared with
it. Every other check passed, and all 93 figures of its report equal those of the run's own sign-off but
the RTL simulation's time (6.5 s against 7.7 s); the pending row did not
stop ``--release``, and no check was open.

The mutants check passed in both sign-offs with the same two survivors (28 of 30
caught, 20 of 20 in control logic): survivor 8, ``rtl/dsc_ich_level.sv:66`` (the level encoder's odd
levels stuck at 0), which the pending row covers and the history-level proof rejects, and survivor
17, bit 22 of substream 1's ``head_q`` in ``rtl/dsc_entropy_coder.sv:67`` stuck at 0. Only a P
prefix of nine zeros sets that bit and the coding bounds the prefix at seven, so no input can reach
it; sign-off's proof, which has about a minute for each mutant, replaced it in the runs before (it
was survivor 16 of release 1.0's draw) and left it undecided in both sign-offs of this run; why was not looked into
(this machine ran the whole run about a third slower than the one before). The project has no proof of its own for it, only
that reasoning, and lists it as open.

Hand-off views
--------------

``make handoff NUM_CORES=4`` in the same clone, on the run's final database and SPEF, 22:41 to 22:58
(beside ``--release`` and the own checks), wrote ``build/handoff/`` (``ls -l``, bytes):

==================================  ===========  ====================================================
file                                size         what it is
==================================  ===========  ====================================================
``dsc_encoder_SS.lib``              179,521      Liberty timing model at SS (ports undriven)
``dsc_encoder_TT.lib``              179,414      Liberty timing model at TT
``dsc_encoder_FF.lib``              179,246      Liberty timing model at FF
``dsc_encoder.lef``                 38,917       abstract LEF
``dsc_encoder_func.sdc``            92,717       resolved SDC, func
``dsc_encoder_shift.sdc``           99,383       resolved SDC, shift
``dsc_encoder.gds``                 185,733,278  GDS of the final database
``dsc_encoder.v``                   15,670,251   netlist
``dsc_encoder.spef``                232,933,480  parasitics
``dsc_encoder_lane_skew_SS.rpt``    5,036        per-lane window at SS
``dsc_encoder_lane_skew_FF.rpt``    5,033        per-lane window at FF
``dsc_encoder_clock_arcs.rpt``      1,965        the models' clock-tree arcs beside the sinks' arrivals
==================================  ===========  ====================================================

plus the log of each view and of each clock-arc session. None of these files is committed.

The per-lane skew report passes at both corners (limit ±35 ps with 8 ps of uncertainty inside it):

=====  =======================  =======================
lane   SS                       FF
=====  =======================  =======================
0      -20.4 to +5.1 ps         -6.7 to +8.8 ps
1      -22.2 to +3.2 ps         -8.9 to +6.6 ps
2      -20.3 to +6.9 ps         -6.1 to +11.1 ps
3      -22.3 to +3.6 ps         -8.8 to +6.9 ps
=====  =======================  =======================

The models' clock-tree arcs against the sinks' arrivals (``make clock-arcs``, the end of ``make
handoff``), the ports driven as in the clock report and undriven as the models are written:

======  ==========  ======  ======================  ======================  =====================
corner  clock       sinks   driven, early / late    undriven, early / late  model min / max
======  ==========  ======  ======================  ======================  =====================
SS      core_clk    11,936  234.8 / 298.4 ps        204.2 / 267.4 ps        204.2 / 267.4 ps
SS      lane_clk    471     160.6 / 189.7 ps        149.0 / 177.9 ps        149.0 / 177.9 ps
SS      ring_clk    394     94.4 / 157.9 ps         76.3 / 139.7 ps         76.3 / 139.7 ps
FF      core_clk    11,936  152.1 / 203.1 ps        141.3 / 192.1 ps        141.3 / 192.1 ps
FF      lane_clk    471     100.1 / 123.4 ps        95.5 / 118.7 ps         95.5 / 118.7 ps
FF      ring_clk    394     55.2 / 101.0 ps         48.7 / 94.4 ps          48.7 / 94.4 ps
======  ==========  ======  ======================  ======================  =====================

For every clock at both corners the undriven arrivals equal the models' arcs, so the whole gap
between the clock report and the model is the BUFx4 that the constraints put at each clock port and
the models leave out: at the latest sink 31.0 ps on core_clk, 11.8 ps on lane_clk and 18.2 ps on
ring_clk at SS, and 11.0, 4.7 and 6.6 ps at FF. The latest sinks are
``u_loop_core.u_rate_control.p_below_q[4]`` (core_clk), the read clock of slice 0's first rate RAM
(lane_clk) and ``u_param_regs.min_qp_q[39]`` (ring_clk). With the port undriven, lane_clk's gap is gone at both corners, as core_clk's and ring_clk's are,
so lane_clk's 11.8 ps at SS is that port's driver and nothing in the tree. A chip that drives the clock ports with its own buffers adds its
driver's delay to the model's arcs instead.

What was not run
----------------

- No second run of the same commit, so this run's repeatability was not measured here; the routed
  block's figures equal those of the second whole run's block without the ECO, although detailed
  routing reached no marker after five iterations where that record gives eight.
- The DRC deck ran on 99 of the die's 494 windows, as sign-off draws them; ``--seed`` for other
  windows was not run. The kit has no LVS deck, so sign-off traced metal to pins and extracted no
  device, and it has no antenna rules.
- The hand-off views were not compared byte for byte with a second writing (they were, on pass 3's
  database) and were not read into a chip-level flow.
- The loop stages at global route were read from the repair's own lines, not by
  ``scripts/loop_stages.tcl``.
- Survivor 17 of the mutants draw has no proof of the project's own.
- The coding's conformance to a DSC 1.2a decoder was not tested.
