Pass 6: detailed routing again, after a repair of hold and slew
================================================================

Run: ``make -o build/flow/grt.done route NUM_CORES=10`` and ``make -o build/flow/grt.done finish
NUM_CORES=12`` at ``41f6398``, on full pass 5's global-route database (RTL of ``d560136``, flow of
``3a9cfd1`` up to global route). ``-o`` keeps make from redoing the clock tree and global route, whose
inputs changed at ``23d474b`` and ``41f6398`` (supplies after the spine stages; the shift budgets at the
tree's hold repair) without being run. The route stage's pre-route hook is new (below). Sign-off ran
on the final database in groups side by side, each with its own ``--out``, with ``make own-checks``
and ``make handoff`` beside them.

Before this pass, a timing ECO on full pass 5's routed database was tried first and stopped (the
section on it at the end).

What changed from full pass 5
-----------------------------

==================  =====================================================================================
class               change
==================  =====================================================================================
shift hold          the flow's shift mode carries the tester's port budgets of the shift constraints
                    against the mean scan_clk arrival (``flow/timing_mode.tcl``), with 30 ps more hold
                    asked of the inputs than the constraints ask; full pass 5's flow had timed the
                    scan_in and ring_in_data inputs in shift with their functional budgets only
hold, slew          ahead of detailed routing, slew and capacitance are repaired again and then hold in
                    func and in shift with a 10 ps margin (``flow/route_pre.tcl``), on placement
                    estimates with M5 clock wires
==================  =====================================================================================

Why 30 ps: on full pass 5's global-route database the flow read the worst shift hold at these inputs
at +3.6 ps, on placement estimates with M5 clock wires, where sign-off read -23.8 ps at FF on the
routed block (the ring_clk and lane_clk registers' scan_clk arrival against the core_clk registers'
mean). With the 30 ps the flow read -26.4 ps before its repair.

Why placement estimates: in the route stage's session, ``estimate_parasitics -global_routing`` gave
the block no wire at all (func setup read +123.6 ps, the same as with no estimate), and repair_design
then stopped with RSZ-0074 on a net whose guides reach two of its three pins. With the platform's
clock wire values the placement estimate read func hold at -26.5 ps; with M5's, as the clock-tree
stage uses, at +5.4 ps.

Pre-route repair
----------------

The hook's own lines (flow, placement estimates):

===============  ==========  ==========  ==========
mode             setup (ps)  hold (ps)   TNS (ps)
===============  ==========  ==========  ==========
func, before     -37.1       +5.4        -2,096.1
func, after      -37.1       +10.0       -2,096.1
shift, before    (a)         -26.4
shift, after     +1,193.9    +10.0       0
===============  ==========  ==========  ==========

(a) The first shift report after the scan_clk budgets were added read -2,994.5 ps of setup, and
report_checks in the same state found no path below +1,193.6 ps; after one switch to func and back the
figure was +1,193.9 ps. It was not looked into further.

repair_design found 2 slew violations and put in 3 buffers. Hold repair put in 12 buffers in func and
122 in shift (442 endpoints below the margin). The hook took 198 s. Legalization moved no cell more
than 3.0 um.

Sign-off's nine slew pins of full pass 5 all lie on one net, ``net28600``: a BUFx6f_SL at (168, 149)
drives 17 loads at y = 71 to 85 um, 53 fF in all, in the loop core's fan-out of ``p_residual``. Whether
the hook's two repaired nets include it is read from the result below.

The timing ECO on the routed database
-------------------------------------

``make eco-timing`` (``flow/eco_timing.tcl``) ran once on full pass 5's routed database at 10
threads, with a setup margin of 15 ps and buffering allowed. Its own lines, on parasitics that it
extracted itself:

==================================  ==========  ==========  ===========
point                               setup (ps)  hold (ps)   TNS (ps)
==================================  ==========  ==========  ===========
func, before                        -79.6       -1.0        -7,133.6
shift, before                       (a)         -21.3
func, after repair, before routing  -30.2       +10.0       -672.6
shift, after repair                 +1,195.6    +10.0       0
==================================  ==========  ==========  ===========

The extraction read setup and TNS as sign-off did on the same database. Repair resized 258 cells
(211 of them by threshold voltage) and swapped pins on 185; it could insert no buffer, since with
extracted parasitics and no estimate the resizer builds no tree (RSZ-0075 on every try, EST-0027).
Hold took 321 buffers in func and 17 in shift. The figures after repair rest on the extracted wires
of nets whose cells changed, and a pin swap leaves a net's extracted pin nodes where they were, so
the -30.2 ps may be optimistic; it was not checked, since nothing was routed.

1,129 cells changed and 2,702 nets lost their wires. The router's first iteration then counted
1,903,775 markers by 30% of the block and had taken 48 GB and 17 GB of swap after about six
minutes of the iteration, and the run was stopped, 29 minutes after it started. Full pass 5's own first iteration counted 49,889 markers in all. The router's first
iteration works over every region, not only the nets without wires, so on this block an ECO's
detailed route costs about as much as a full one. The ECO stays outside the flow, and the repairs that
it was for moved ahead of detailed routing.

Stages
------

==================  ========  ===========================================================
stage               time      result
==================  ========  ===========================================================
pre-route repair    3.3 min   3 slew buffers, 12 hold buffers in func, 122 in shift
detailed routing    1 h 41    0 markers after eight iterations, peak 46.6 GiB at 10 threads
final report, GDS   9 min     the flow's drop estimate 18.8 mV on VDD, 18.0 mV on VSS
==================  ========  ===========================================================

Detailed routing at 10 threads, markers after each iteration (the router's own lines):

=========  =======  ==========  ============
iteration  time     markers     peak memory
=========  =======  ==========  ============
0          24 min   35,106      46,402 MB
1          32 min   5,683       47,697 MB
2          22 min   4,100
3          12 min   94
4 to 7     2 min    5, 3, 3, 0
=========  =======  ==========  ============

The stage's own ``Peak memory`` line reads 48,841,756 KB (46.6 GiB), the same as full pass 5's at 12
threads, and a log of ``free`` every 30 s read 47.8 GB in use and 1.5 GB of swap at the most. Two
fewer threads saved no memory and cost no time (1 h 41 against 1 h 44): the router's memory follows
the design, not the thread count, so the aim of several GB free is not met at any thread count tried
(10, 12, 14).

Sign-off
--------

The final database of this pass was judged by ``signoff`` in groups (timing, layout, decks, logic,
gatesim) and by ``make own-checks``; ``make handoff`` ran beside them (exit 0).

==================  ======================================  ======================================
class               full pass 5                             pass 6
==================  ======================================  ======================================
setup (func, SS)    -79.6 ps, 204 endpoints, -7.13 ns       -74.5 ps, 212 endpoints, -6.50 ns
hold, func          -0.5 ps at FF, 2 endpoints              -0.09 ps at FF, 1 endpoint (an SRAM's
                                                            ren_in); SS +3.6, TT +11.8 ps
hold, shift         -23.8 ps at FF (22), -11.7 ps at TT     -0.09 ps at FF, the same endpoint;
                    (3), at the tester's inputs             SS +20.8, TT +10.3 ps
slew                9 pins at SS and FF, worst 402 ps       12 pins at FF only, worst 323.6 ps
                    (FF), one net                           (SS 314.7), all on one net
routing, DRC, LVS   pass                                    pass (0 router markers)
IR drop             VDD 2.13%, VSS 2.87%                    VDD 2.13%, VSS 2.87% (18.1 mV)
power (SS)          120.0 mW                                120.0 mW
own checks          12 of 12                                12 of 12
==================  ======================================  ======================================

The shift inputs' hold is closed: the worst path of full pass 5 (ring_in_data into
``u_param_regs.staged``) is no longer among the misses. The one hold miss left, in both modes, is
``u_substream_mux.g_slice[0].g_substream[1].u_fifo.ram_re`` to the ``ren_in`` pin of
``u_balance_ram_1``, an SRAM whose timing is a typical-only estimate; the flow's placement estimate
read it above its 10 ps margin. The slew net of full pass 5 (``net28600``) is mended; the twelve pins
over the limit now are all loads of ``net34015``, where a BUFx6f in LVT (``place34016``) drives 43
gate inputs (35 fF of pins).

Logic: size (129,147 logic cells), structure, equiv, rtl and crossings pass; gatesim 24 of 24.
Layout: placement, grid, macros, routing, power and ir pass. Decks: DRC (no marker outside the 17 rules
that stock blocks break, on 99 of 494 windows) and LVS pass. Timing: corners, parasitics, clocks,
constrained, exceptions and sdc pass; slack and electrical are open. Own checks: core_clk skew 49.6 ps
(255.8 to 305.4 ps func, 271.6 to 321.2 ps shift), lane_clk 25.6 ps; lanes -23.4 to +3.4 ps at SS and
-10.0 to +7.5 ps at FF; SLVT 12.8% of 150,744 cells.

Setup
-----

The worst path is full pass 5's: ``u_loop_core.p_residual[77]`` to ``ring_state[389]`` through the
rate-control arithmetic, 212 endpoints all in the loop core. This pass did not aim at it.

Threshold-voltage ECO
---------------------

``make eco-vt`` (``flow/eco_vt.tcl``, a stage of the flow from ``15c6862`` on) then ran on this pass's
routed database, and ``make finish`` after it. It swaps cells only between the threshold voltages of
the same cell, whose outline and pins are the same, so that no wire changes. Its first run made 8
swaps: the drivers of nets over a slew limit tightened to 300 ps (``place34016`` BUFx6f L to SL, and
four more), and ``u_fifo.ram_re`` of substream 1, slice 0 from L to R for the SRAM input's hold. It
found no cell to swap for setup: on the failing paths every cell is already SLVT or has less than 20
ps of hold to spare. Its own lines (extracted parasitics):

=================  ==========  ==========  ===========
point              setup (ps)  hold (ps)   TNS (ps)
=================  ==========  ==========  ===========
func, before       -74.5       -0.8        -6,498.6
func, after        -74.5       +4.2        -6,498.5
shift, after       +1,195.6    +4.0        0
=================  ==========  ==========  ===========

Sign-off on that final database: every hold item passed; slew was down to 3 pins at FF, worst 320.4
ps (limit 320); setup was unchanged. LVS failed its gds/wires item: 14 short M2 shapes of the database
over SDFHx1 flops (none of them swapped) were missing from the GDS, where this pass's database before
the ECO had passed. The ECO session had extracted parasitics into the database that it then wrote. The
stage now makes its swaps again on a fresh copy of detailed routing's database and writes that, and
the drivers of the slew driver's inputs also take SLVT. That run is the final database of this record
(below).

The final database
------------------

The second run of the stage (``f7e7b9a``) made 24 swaps: the five slew drivers and the cells driving
their inputs to SLVT (among them two hold buffers, R to SL), and ``ram_re`` from L to R. The flow read
func hold +4.2 ps and shift hold +4.0 ps after it; setup was unchanged at -74.5 ps, and the slew net's
loads read 304.3 ps against the tightened 300 ps both before and after the input drivers' swaps. List:
``reports/.../5_route_eco_vt_swaps.tsv`` in the build. ``make finish`` followed, and sign-off ran on
its final database in the same groups.

==================  ======================================  ======================================
class               pass 6, routed                          pass 6 with the ECO (final)
==================  ======================================  ======================================
setup (func, SS)    -74.5 ps, 212 endpoints, -6.50 ns       -74.5 ps, 212 endpoints, -6.50 ns
hold, func          -0.09 ps at FF (1 endpoint)             pass: SS +3.6, TT +11.8, FF +5.2 ps
hold, shift         -0.09 ps at FF (1 endpoint)             pass: SS +20.8, TT +10.3, FF +3.0 ps
slew                12 pins at FF, worst 323.6 ps           3 pins at FF, worst 320.4 ps (limit 320)
LVS                 pass                                    pass (the first ECO run's database failed)
==================  ======================================  ======================================

Everything else on the final database passes: logic (size with 129,147 logic cells, structure,
equiv, rtl, crossings), gatesim 24 of 24, placement, grid, macros, routing, power (120.0 mW at SS, the
SRAMs' share an estimate), ir (VDD 13.4 mV, 2.13%; VSS 18.1 mV, 2.87%, at ``u_rate_ram_3`` of slice 1,
against 3%), DRC (no marker outside the 17 rules that stock blocks break, on 99 of 494 windows), LVS,
corners, parasitics, clocks, constrained, exceptions and sdc. All 12 own checks pass: 16 of 16 chains
shift through; core_clk 255.8 to 305.4 ps in func and 271.6 to 321.2 ps in shift, 49.6 ps of skew;
lane_clk 154.7 to 180.3 ps in func and 281.7 to 307.3 ps in shift, 25.6 ps; lanes -23.4 to +3.4 ps at
SS and -10.0 to +7.5 ps at FF; SLVT 12.9% of 150,744 cells. ``make handoff`` wrote the views from it.
The picture ``2026-12-25-pass-6.png`` (``scripts/layout_picture.py --wires``) is drawn from the final
DEF.

The slew miss is one net's: its driver is in SLVT and its 43 loads are in RVT, whose A2 input has the
lowest capacitance of the three (1.09 fF at FF, against 1.15 in LVT and 1.22 in SLVT), so no threshold
voltage mends it. Splitting or sizing the net changes wires; the pre-route repair now keeps a 10% slew
margin (``97145f0``), not yet run.

Setup
-----

The worst path is full pass 5's: ``u_loop_core.p_residual[77]`` to ``ring_state[389]`` through the
rate-control arithmetic, 212 endpoints, all in the loop core. This pass did not aim at it, and the
threshold-voltage ECO found nothing to swap on it. The attempts so far: the tree's arrival at the loop
core (full pass 3), the rebuilt flow of full pass 4, the leaf moves of full pass 5, and here sizing on
the routed database, which read -30.2 ps before routing but could not be routed at a cost below that
of a whole detailed route. What limits it is the data path itself: about 35 cells and 1.21 ns from
``p_residual`` to ``ring_state``, almost all in SLVT already, in the netlist that the one RTL change
since freeze resynthesized (full pass 3 missed by 7.3 ps on the earlier netlist). Global route's own
repair stopped at -67.6 ps on it after 49 minutes.
