Full pass 3: the rebuilt clock tree routed, GDS and the first whole sign-off
============================================================================

Run: ``make route NUM_CORES=14 ROUTE_END_ITERATION=8``, then ``make finish``, on full pass 1's
placement (RTL ``e627183``) with the clock-tree, global-route and route stages of ``12605f0``. The
clock tree and global routing ran again because their inputs had changed since pass 1. Detailed
routing was held to eight iterations because full pass 2 had flattened out at 71 markers by its
sixth, and its later "stubborn tiles" iterations had filled memory and swap until the kernel ended
the process. Sign-off ran on the final database as six groups side by side (``--only timing``,
``layout``, ``decks``, ``logic``, ``gatesim`` and ``project``, each with its own ``--out``), and
``make own-checks`` beside them. The layout picture (``scripts/layout_picture.py --wires`` on the final
DEF) is ``2026-12-24-full-pass-3.png``.

Stages
------

==================  ========  ===========================================================
stage               time      result
==================  ========  ===========================================================
clock tree          15.5 min  setup +0.1 ps, hold +10.0 ps, 4,467 hold buffers (as run W)
global routing      39 min    no overflow, 1,209,796 um; repair left setup at -7.9 ps
                              (3 endpoints, -36.6 ps TNS) and hold at +10.0 ps, 730 hold buffers
detailed routing    2 h 37    50 markers after eight iterations, peak 47.5 GB
final report, GDS   6 min     the flow's drop estimate 67.3 mV on VDD and 71.8 mV on VSS
==================  ========  ===========================================================

Detailed routing, markers after each iteration (the router's own lines):

=========  =======  ==========
iteration  time     markers
=========  =======  ==========
0          34 min   72,495
1          48 min   11,819
2          40 min   9,639
3          25 min   687
4          6 min    128
5 to 7     4 min    62, 51, 50
=========  =======  ==========

The router's last table::

    [INFO DRT-0199]   Number of violations = 50.
    Viol/Layer          M2     M3     M4
    Metal Spacing       45      1      2
    Short                1      1      0

47 of the 50 markers name a clock net, most of them a leaf wire on M2 beside the pin of a flop that
it does not reach. The clock rule keeps double spacing on M2, and there the router cannot hold it
at a row of flop pins. Sign-off's routing check holds nets with a non-default rule to the LEF's
spacing, so it counts only five of them: two shorts (``_129027_`` to ``_129029_`` on M2, VDD to
``u_param_regs.params_clk_leaf_14`` on M3), two M4 spacing markers at the pins of
``u_line_ram_0`` and one M3 spacing marker.

Sign-off
--------

======================================  ======  ==================================================================================
check                                   result  figure
======================================  ======  ==================================================================================
size, rtl, structure, equiv, crossings  pass
gatesim                                 pass    24 of 24
placement, grid, macros                 pass
power                                   pass    121.0 mW at SS
parasitics, corners, constrained, sdc   pass
exceptions                              pass    two exceptions inside one clock are left to the project's proof
slack                                   FAIL    setup func SS -7.3 ps (23 of 27,044 endpoints, -67.6 ps in all)
                                                hold shift -79.1 ps SS, -63.2 TT, -57.6 FF (295, 286, 286 endpoints)
clocks                                  FAIL    clock slew at TT 69.5 ps against 60, at 4 of 12,883 clock pins
electrical                              FAIL    slew over 320 ps at 31 pins (SS), 11 (TT), 17 (FF), worst 446 ps at
                                                ``u_core_clock_mux.u_select_inverter/A``; 11 scan ports reach logic unbuffered
ir                                      FAIL    16.77% on VDD (106 mV at ``u_rate_ram_3``), 13.49% on VSS, against 3%
routing                                 open    5 markers (above), on the pending list
drc                                     FAIL    144 of M6.W.2 (M6 wider than 640 nm in y) in 99 of 494 windows
lvs                                     FAIL    the two shorts of routing
goals, record                           FAIL    run alone in the project group, with no bench figure to read
======================================  ======  ==================================================================================

The own checks all pass (12 of 12, each beside the case that must fail): the scan shift simulation
(16 chains), the reset simulation, the lane windows (SS -22.3 to +5.6 ps, FF -9.0 to +9.3 ps
against ±35), the clock report, the SLVT share (13.5% of 154,586 cells), and the outline. The clock
report on the extracted final database:

=====  ========  ========  ======  ======  =====
mode   tree      sinks     min ps  max ps  skew
=====  ========  ========  ======  ======  =====
func   core_clk  12,106    262.0   316.6   54.6
func   lane_clk  407       155.9   176.6   20.7
shift  core_clk  12,106    283.3   337.9   54.6
shift  lane_clk  407       260.6   281.3   20.7
=====  ========  ========  ======  ======  =====

Against full pass 1 (105.6 ps of core_clk skew, 426.8 ps of insertion in func and 475.0 ps in shift,
565.5 ps for lane_clk in shift), every clock target is now met after routing.

Causes read from the reports
----------------------------

Hold in shift. Every failing path runs from a ``ring_clk`` register to a ``core_clk`` register: the
staging registers into the active set, and the commit and marker handshakes into their first
synchronizer stage. In shift mode both trees hang on ``scan_clk``, and the worst path reaches the
launch flop at 194 ps over the short ``ring_clk`` tree and the capture flop at 331 ps over the
``core_clk`` tree. The spine's chains are not matched, so the 137 ps between the two trees is all
hold. The synchronizer's first stage is no scan flop, so it captures in shift and the miss is real.
The fix is a longer spine chain to the ``ring_clk`` root (``ring_clk`` has no insertion limit), or
hold repair in shift before routing.

Slew. The worst pins are the select inputs of the three clock muxes, fed by ``test_mode`` (337 ps
at the port itself): the flow's port buffering skips inputs held by case analysis, so ``test_mode``
reaches the muxes over one unbuffered net. Next come the muxes' ``scan_clk`` inputs at the end of the
spine (368 to 376 ps), and the clock pins of the ``staging_gate`` copies (up to 339 ps), which hang
on leaf-driving nets that the tree did not size for them. Each needs a buffer of its own in the
clock-tree stage, and ``test_mode`` one at its port.

Scan ports. The flow's port buffering runs before the chains are stitched, so the scan ports meet
flops directly. The stitch step needs to buffer them.

IR drop. The worst points on both rails are at the SRAM macros (``u_rate_ram_3`` at the lower
right corner on VDD). The macros draw their stated power through their M4 supply bars, which are
joined only by the M5 straps crossing them, and the flow's own estimate already read 67 to 72 mV
with every M9 pin as a source. The grid over the macros needs more straps and vias.

DRC. The three M6.W.2 markers that the log names lie at y = 87.16 and 97.16 um, the lower edges of
M8 straps, and at x positions of M5 straps, so they stand at the M5-to-M8 via stacks. An M6 pad
there as tall as the 1.6 um strap would break the 640 nm limit. This is inferred from the markers'
places; the shapes in the GDS were not looked at. It is a power-grid change either way.

ECO of the routing markers
--------------------------

``flow/eco_route.tcl`` (``make eco-route``, on a copy of the routed database) sets the clock rule
to the layer's own spacing on M2 and M3, removes the wires of the 52 nets that the router's report
names, and routes again. Its first run, at 8 threads, stopped 40 minutes into the router's first
iteration, at 191 markers::

    [ERROR DRT-1231] Pin u_param_regs.params\[303\]$_DFF_P_/SE does not have access point

That pin's net was not among those rerouted. The next try is to remove the wires of the nets that
DRT-1231 names as well and run again. No database was written, so pass 3's figures stand.

What was not done
-----------------

The grid, clock-tree, scan-port and spine fixes above need a new floorplan and a new pass. The
hand-off views (``make handoff``) were written from this database; their timing models give core_clk
an insertion of 215.8 to 227.7 ps at SS, below the clock report's 262.0 to 316.6 ps, which is not
yet explained. ``make signoff`` as one run, with ``--record``, has not been run: the groups ran
apart, so the goals and record checks had no bench figures to read.
