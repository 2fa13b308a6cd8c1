Full pass 5
===========

Run: ``make place NUM_CORES=8``, ``make cts NUM_CORES=8``, ``make grt NUM_CORES=8``, then
``make route NUM_CORES=12`` and ``make finish``, from synthesis on a new machine (build/ empty), on
the RTL of ``d560136`` and the flow of ``3a9cfd1``. It repeats full pass 4, which did not reach
sign-off, with one change: clock leaves hung far from their parents are moved to a nearer net of
the same tree (below). Sign-off ran on the final database in groups side by side, each with its
own ``--out``, and ``make own-checks`` and ``make handoff`` beside them.

What changed from full pass 3
-----------------------------

Everything that full pass 4 changed (its record: the power grid, no M5-to-M8 stacks, the clock rule
on the trunk and spine only, matched scan_clk chains and hold repair in shift, test and scan port
buffers, the lane transmitter's first word), and:

==================  =====================================================================================
class               change
==================  =====================================================================================
setup, FF hold      a leaf buffer more than 50 um (x plus y) from its parent buffer moves to the nearest
                    net of the same tree and depth whose buffer is at least 30 um nearer, two at most a
                    net (``flow/cts_post.tcl``, ``3a9cfd1``)
==================  =====================================================================================

Stages
------

==================  ========  ===========================================================
stage               time      result
==================  ========  ===========================================================
synthesis           7.3 min   140,283 cells
placement           49 min    global placement 32 min; repair left setup at -49.9 ps
clock tree          23 min    setup -41.8 ps (TNS -2.25 ns), func and shift hold +3.7 ps;
                              3,503 hold buffers in func and 586 in shift
global routing      59 min    no overflow, 1,159,142 um; setup -67.6 ps (217 endpoints),
                              550 hold buffers
detailed routing    1 h 44    0 markers after seven iterations, peak 46.6 GiB at 12 threads
final report, GDS   8 min     the flow's drop estimate 18.1 mV on VDD and 17.4 mV on VSS
==================  ========  ===========================================================

Detailed routing at 12 threads, markers after each iteration (the router's own lines):

=========  =======  =========  ============
iteration  time     markers    peak memory
=========  =======  =========  ============
0          25 min   49,889     45,260 MB
1          34 min   6,714      47,693 MB
2          23 min   4,756
3          12 min   94
4 to 6     4 min    11, 11, 0
=========  =======  =========  ============

The leaf wires at the default rule cut the first iteration's markers from 72,495 (full pass 3) to
49,889 and the run from 2 h 37 to 1 h 44. The stage's own ``Peak memory`` line reads 48,837,480 KB
(46.6 GiB) of the machine's 47.2 GiB (48,327 MB), and a log of ``free`` once a minute read up to
47 GB in use and never a whole GB of swap; the machine had a 32 GB swap file. That leaves no
margin at 12 threads, against the aim of several GB free. Fewer threads were not tried in this
pass: full pass 4 saw memory in the first iteration no lower at 12 threads than full pass 3 at 14,
so the router's memory here follows the design and its markers rather than the thread count.

Clock tree
----------

Of 1,432 leaves, the median stood 9.0 um from its parent buffer, the 95th percentile 39.2 um and
the farthest 119.8 um. 26 leaves moved, among them all twelve that hung on ``clknet_7_10`` and
``clknet_7_11`` from the channel between two line-store macros, 90 to 120 um away; eight stayed,
with no net of their depth 30 um nearer::

    Clock tree: clkbuf_leaf_33_core_clk_root moved from clknet_7_10__leaf_core_clk_root (99.4 um) to clknet_7_34__leaf_core_clk_root (50.8 um)
    Clock tree: clkbuf_leaf_43_core_clk_root moved from clknet_7_11__leaf_core_clk_root (109.9 um) to clknet_7_32__leaf_core_clk_root (24.5 um)
    Clock tree: 1432 leaves, parent distance median 9.0 um, 95th 39.2 um, largest 119.8 um; 26 moved

A one-corner look at the clock-tree database in OpenSTA (placement parasitics, sign-off's SDC of
each mode with the clocks propagated; not a sign-off figure) reads shift hold -5.9 ps at FF, where
full pass 4's global-route database read -59.0 ps, and func hold -1.8 ps at FF; the capture leaf of
``pix_data[4]``'s register, ``clkbuf_leaf_33``, now sees its clock at 208.1 ps at FF, level with
the leaves beside it. Setup at SS stays at -41.8 ps (TNS -2.25 ns), as in pass 4, since the worst
path's registers hang on leaves near their parents: it runs from ``u_loop_core.p_residual[77]``
to ``u_loop_core.ring_state[449]`` through 35 cells of the rate-control arithmetic (1,202 ps of
data path at SS), and the launch clock arrives 18 ps after the capture clock once reconvergence
pessimism is taken off (302.4 against 255.5 ps, 28.6 ps back): the tree's derate over about 300 ps
of insertion, not a misplaced leaf.

Global route
------------

Global route took 59 minutes, 49 of them in repair, with no overflow and 1,159,142 um of wire.
Repair resized 1,593 cells (1,170 of them to a lower threshold voltage), inserted 212 buffers and
550 hold buffers, and left setup at -67.6 ps (217 endpoints, all in the loop core), against
-56.7 ps in full pass 4, whose placement came from the same inputs at the same thread count (the two databases were not compared).

Sign-off
--------

Sign-off first ran on the final database as five groups side by side (``--only timing``,
``layout``, ``decks``, ``logic``, then ``gatesim``, each with its own ``--out``), with ``make
own-checks`` beside them. The grid check then found ten supply pins on no net: the scan_clk chains'
delay stages are added and made dont_touch after the clock-tree stage's own ``global_connect``,
and the stock final step's ``global_connect`` passes over dont_touch cells. The ir check could not
count those cells' current and stopped. ``flow/final_pre.tcl`` now connects every cell's supplies,
dont_touch cells too, ahead of the final database (``f64885c``). ``make finish`` ran again (its
first try stopped at the end of the final report, when ORFS could not move the step's temporary
log; the second ran clean), and the timing, layout and decks groups and ``make own-checks`` ran
again on the new final database; the first decks run was stopped to make room. The logic and
gatesim groups stand on the first final database, whose netlist the connection does not change.

======================================  ======  ==================================================================================
check                                   result  figure
======================================  ======  ==================================================================================
size, rtl, structure, equiv, crossings  pass    first final database
gatesim                                 pass    24 of 24, first final database
placement, grid, macros                 pass
routing                                 pass    no marker
power                                   pass    120.0 mW at SS (the SRAMs' share from their abstract models)
ir                                      pass    VDD 13.4 mV (2.13%), VSS 18.1 mV (2.87%), against 3% (18.9 mV)
drc                                     pass    99 of 494 windows; 124,494 markers in 17 rules that stock blocks break too
lvs                                     pass    7 of 7
parasitics, corners, constrained, sdc   pass
clocks                                  pass    16 of 16
exceptions                              pass    two exceptions inside one clock are left to the project's proof
slack                                   open    setup func SS -79.6 ps (204 of 27,177 endpoints, -7.13 ns in all);
                                                hold func FF -0.5 ps (2 endpoints); shift TT -11.7 ps (3), FF -23.8 ps (22)
electrical                              open    slew over 320 ps at 9 pins at SS and FF, 8 at TT, worst 402 ps at FF at
                                                ``clone45008/A``
======================================  ======  ==================================================================================

The own checks all pass, 12 of 12, each beside the case that must make it fail: the scan shift
simulation (16 chains), the reset simulation, the lane windows (SS -23.4 to +3.2 ps, FF -9.9 to
+7.4 ps against ±35), the clock report (below), the SLVT share (12.9% of 150,607 cells), the
outline and the pin-side case. The clock report, without derate::

    mode   tree       clock       sinks     min ps     max ps    skew ps  result
    func   core_clk   core_clk    12106      255.7      304.4       48.7  pass
    func   lane_clk   lane_clk      471      154.7      179.3       24.6  pass
    shift  core_clk   scan_clk    12106      271.6      320.2       48.7  pass
    shift  lane_clk   scan_clk      471      283.0      307.6       24.6  pass

The worst setup path (sign-off, func, SS) runs from ``u_loop_core.p_residual[77]`` to
``u_loop_core.ring_state[389]``: 1.206 ns from the launch register's output to the capture
register's input, against the 1.25 ns period less 30 ps of uncertainty and 36 ps of setup time.
The launch clock arrives at 282.6 ps and the capture clock at 245.6 ps, 10 ps apart once the
reconvergence pessimism (26.8 ps) is taken back; the miss is the data path. Global route's
estimate had been -67.6 ps on the same paths, so routing did not bring back the 20 to 45 ps that
smaller blocks gained.

The shift hold misses are input ports: ``ring_in_data[7]`` into ``u_param_regs.staged[285]``
at FF has its input delay counted from a lane_clk register's clock pin (173.8 ps of scan_clk
through the lane_clk tree) and is captured through a staging-gate copy on the ring_clk tree at
235.3 ps, so the port's hold budget and the gap between the two trees at FF meet. The flow repairs
shift hold with the ports' functional delays, so it does not see these paths. The worst slew pins
are the inputs of ``clone45007`` and ``clone45008``, two gates that global route's repair cloned.

The worst rail's drop (VSS, sign-off's voltage file, ``scripts/drop_map.py --supply 0``) is
``2026-12-24-full-pass-5-vss-drop.png``: the drop rises toward the east edge, east of the last
VSS bump column at x = 227.16 um, and is highest beside the macros at the north-east and
south-east corners.

Before and after, by class
--------------------------

==================  =============================================  =============================================
class               full pass 3 (sign-off)                         full pass 5 (sign-off)
==================  =============================================  =============================================
IR drop             VDD 16.77% (106 mV), VSS 13.49%                VDD 2.13% (13.4 mV), VSS 2.87% (18.1 mV): pass
DRC                 144 M6.W.2 in 99 of 494 windows                no class beyond stock blocks': pass
routing             50 router markers, 5 by sign-off, 2 shorts     0 router markers: pass
LVS                 the two shorts                                 pass
shift hold          -79.1 ps SS, -57.6 ps FF at 295 endpoints,     met at SS; -11.7 ps TT, -23.8 ps FF at 22
                    ring_clk to core_clk                           endpoints, all at input ports
func hold           met                                            -0.5 ps at FF at 2 scan inputs
setup               -7.3 ps at 23 endpoints (-67.6 ps TNS)         -79.6 ps at 204 endpoints (-7.13 ns TNS)
clock slew          69.5 ps at TT at 4 pins against 60             clocks check: pass
electrical          slew over 320 ps at 31 pins (446 ps at the     slew over 320 ps at 9 signal pins (402 ps);
                    test_mode net); 11 scan ports unbuffered       every port buffered
detailed routing    2 h 37 at 14 threads, peak 47.5 GB             1 h 44 at 12 threads, peak 46.6 GiB
==================  =============================================  =============================================

Setup has now had three passes with a fix aimed at it: the clock tree's arrival at the loop core's
registers (full pass 3, on the earlier netlist: -7.3 ps), the same flow on the resynthesized
netlist (full pass 4, -56.7 ps at global route, flow's figure), and the far leaves moved next to a
parent (this pass, -79.6 ps at sign-off). None of them reached the cause that this pass's paths
show, which is the data path of the resynthesized loop core; the next attempts are sizing on the
routed block (``make eco-timing``) and the loop core's mapping in synthesis.

Hand-off views
--------------

``make handoff`` ran on the second final database and wrote every view into ``build/handoff/``
(Liberty at SS, TT and FF, the abstract LEF, the SDC of each mode, GDS, netlist, SPEF and the
per-lane reports, whose windows are those of the own checks above). The models were not compared
with the flat block's timing in this pass; the record of the hand-off views gives that comparison
on full pass 3's database.

What was not run
----------------

The project group (lock, goals, record, faults, levels, rebuilt) and the function group (design,
bench, coverage, mutants) were not run on this pass; the function group last passed at the RTL of
``d560136``, which this pass uses unchanged. This is not a whole ``make signoff`` run: the goals
and record checks are judged only there. The timing ECO stage (``make eco-timing``,
``flow/eco_timing.tcl``) has run only up to its reroute, on this pass's clock-tree database with
placement parasitics, and not on the routed database.

