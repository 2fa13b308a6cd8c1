The whole run of the loop retime: ``make signoff`` from a clean checkout
========================================================================

Run: ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=12`` in a fresh clone of ``9c0bec8`` whose
``build/`` was an empty folder, started at 06:28:48 UTC, one run with no stop or restart. RTL of
``25ccd62`` (the loop retime of ``404dcd2`` with the maximum fullness read from one register), flow
of ``9c0bec8``: the setup repair margins of ``b0161f8`` and, new in this run, 15 ps more hold asked
of the parameter registers in shift at the pre-route repair (below). Every stage ran from nothing:
synthesis, floorplan, placement, clock tree, global route, the pre-route repair and detailed
routing, the threshold-voltage ECO, the final step, then ``signoff run signoff/dsc_encoder.toml
--record`` with every check and ``make own-checks``. It ended at 09:44:23 after 3 h 15 min 35 s
(``/usr/bin/time``: exit 2, 40,855,760 KB of peak resident memory for one process).

Its verdict is **SIGNOFF FAIL**. Setup is met at every corner in both modes (+12.4 ps at SS), and the
loop stages hold their margins at every stage. Three small misses remain, none of them in the loop
core: 21 pins over the slew limit on two nets at FF, one register's clock pin over the clock-slew
limit at TT, and hold in shift at FF by 0.7 ps at one synchronizer. Every own check passes (12 of 12).
The section `The ECO of the last misses`_ takes the same build on through a new ECO stage.

The parameter registers' hold in shift
--------------------------------------

The routed build of ``404dcd2`` (``runs/2026-12-26-loop-retime.rst``) missed hold in shift at FF by
4.4 ps at 32 endpoints, all from ``u_param_regs.staged`` to ``params``: under scan_clk the ring's
tree clocks ``staged`` about 60 ps ahead of the core tree's ``params``, and the pre-route repair's
placement estimate had the paths at +10 ps or more. On that build's pre-route database, read at FF
with the flow's shift mode, the worst of them stood at +11.0 ps; with the hold uncertainty of the
``params`` clock pins raised from 8 to 23 ps it read -4.0 ps, which shows that an uncertainty on those
pins reaches these checks. ``flow/route_pre.tcl`` now sets it around the shift hold repair only and
removes it afterwards, so the repair leaves these paths 15 ps above the margin, about the 14.4 ps by
which extraction read them below the estimate. In this run the shift repair found 507 endpoints
under the raised requirement (the ``params`` D pins and the scan inputs that the same clock pins
capture) and inserted 507 hold buffers; the func repair inserted 14. Sign-off's hold in shift at FF
then passed at every parameter register.

Stages
------

=====================  ==========  =========================================================================
stage                  time        result (the stage's own lines)
=====================  ==========  =========================================================================
synthesis              6.4 min     121,007 cells (sign-off's count), 22,782.8 um2 of cells in Yosys's report
floorplan              1.2 min     outline 257.04 x 184.95 um; start utilization 50.3%
placement              33.5 min    global placement 27.7 min; repair from -143.4 ps, stopping at -51.9 ps on
                                   ``lane_data[46]`` (68 endpoints, 1,129 cells resized, 109 buffers)
clock tree             6.5 min     setup repair from +18.3 ps (93 endpoints under 40) to +40.1 ps; hold
                                   +10.0 ps in func and in shift (3,632 + 722 hold buffers); after
                                   legalization setup +40.1 ps, hold +4.9 ps
global route           14.7 min    no overflow, 1,051,008 um; setup repair from -61.9 ps (565 endpoints
                                   under 40) to +40.0 ps; 284 hold buffers
pre-route repair       3.7 min     setup +44.8 ps on placement estimates, hold +9.3 (func) and +8.2 ps
                                   (shift) before, +10.0 ps in both after; 10 slew buffers, 14 + 507 hold
                                   buffers
detailed routing       1 h 16      0 markers after eight iterations (1 h 11 min 45 s of routing), peak
                                   39,898 MB at 12 threads, 845,144 um of wire
threshold-voltage ECO  4.3 min     4 swaps; on extracted wires func setup -7.3 ps before and +12.4 ps after,
                                   hold +1.7 ps; shift hold -0.7 ps before and after; two drivers of nets
                                   over the 300 ps slew limit already in SLVT
final step, GDS        6.5 min     the final report took 6.0 min more
sign-off               24 min      SIGNOFF FAIL: clocks and electrical failed, slack open (hold, on the
                                   pending row of setup)
own checks             about 13    12 of 12 pass
=====================  ==========  =========================================================================

Detailed routing at 12 threads (the router's own lines):

=========  =======  =============  ============
iteration  time     markers        peak memory
=========  =======  =============  ============
0          20 min   46,190         39,415 MB
1          24 min   6,637          39,898 MB
2          17 min   5,151
3          9 min    149
4 to 7     2 min    12, 3, 3, 0
=========  =======  =============  ============

The router's peak of 39.9 GB left about 7 GB of the machine's 47 GB free; the whole run of
``5a84b01`` peaked at 47.8 GB and used swap. The cause of the drop is in
``runs/2026-12-25-router-memory.rst`` (jemalloc); this block also has 9% less wire than that run's.

The loop stages
---------------

``scripts/loop_stages.tcl`` at SS in func on this run's databases, against the whole run of
``5a84b01`` (RTL ``d560136``) and the margins that the retime aims at:

=====================================  ===================  ===================  ==============
point                                  whole run of 1.0     this run             aim
=====================================  ===================  ===================  ==============
after global placement, L1 / L2        -56.6 / -259.0 ps    +34.4 / -80.2 ps     (none)
placed (``3_place.odb``), L1 / L2      -2.0 / -34.3 ps      +53.4 / +57.7 ps     +60 / +60 ps
after the tree (``4_cts.odb``), L1/L2  not measured         +41.3 / +40.5 ps     (none)
clock-tree repair, closing WNS         -41.1 ps             +40.1 ps             (none)
global-route repair, closing WNS       -45.0 ps             +40.0 ps             +40 ps
sign-off setup, func SS                -48.8 ps             +12.4 ps             >= 0
=====================================  ===================  ===================  ==============

Placement misses the +60 ps aim in L1 by 6.6 ps (``mpp_below_q``, a rate-control compare) and in
L2 by 2.3 ps (``ring_state``): the repair stops on the lane outputs, whose budgets only hold once the
tree exists, as in the trial of ``404dcd2`` (+58.3 / +53.9 ps). The ABC mapping moved with the one
register that ``25ccd62`` removed, so the worst L1 group changed from ``p_residual`` to the rate
control. Global route meets its aim. The loop core no longer holds the worst setup path of the block.

Every check that moved
----------------------

=====================================  ===============================  ===============================
check (sign-off unless stated)         whole run of 1.0 (``5a84b01``)   this run (``9c0bec8``)
=====================================  ===============================  ===============================
verdict                                FAIL (slack, electrical row)     FAIL (clocks, electrical, slack)
setup, func, SS / TT / FF              -48.8 / +21.5 / +19.6 ps         +12.4 / +21.5 / +19.7 ps
hold, func, SS / TT / FF               +3.6 / +11.8 / +1.6 ps           +5.1 / +13.1 / +1.7 ps
hold, shift, SS / TT / FF              +23.2 / +12.6 / +1.6 ps          +10.2 / +6.4 / **-0.7** ps
clock slew, TT (limit 60 ps)           44.5 ps                          **63.6 ps** at one pin
signal slew (limit 320 ps)             298.1 ps                         **326.3 ps** at FF, 21 pins
IR drop, worst rail                    VSS 18.1 mV (2.87%)              17.4 mV (2.76%)
power at SS                            120.1 mW                         114.1 mW
synthesized cells                      140,269                          121,007
standard-cell area                     18,957.5 um2                     16,597.6 um2
wire length                            926,133 um                       845,145 um
core_clk skew, insertion (own)         65.3 ps; 254.9 to 320.2 ps       42.6 ps; 251.0 to 293.6 ps
lane_clk skew, insertion (own)         25.1 ps; 154.9 to 180.0 ps       51.8 ps; 155.5 to 207.3 ps
lane data to fclk, SS / FF (own)       -23.4..+3.1 / -9.9..+7.4 ps      -21.9..+3.7 / -8.8..+7.3 ps
SLVT share (own)                       12.9% of 150,892 cells           11.1% of 127,429 cells
own checks                             12 of 12                         12 of 12
=====================================  ===============================  ===============================

The other checks passed in both runs: size, placement, structure, crossings, design, equiv, bench
(17 of 17), coverage, grid, lvs, parasitics, corners, gatesim (24 of 24), power, macros, ir, drc,
mutants (the one survivor of the draw, as before), constrained, exceptions, sdc, rtl, routing and
goals.

The misses
----------

- Signal slew at FF: 21 pins over 320 ps, worst ``_214674_/B`` at 326.3 ps. Twenty of them are loads of
  ``net15644``, a BUFx10 (SLVT after the ECO) with 123 loads spread over about 6 x 20 um in the front's
  line store. Its driver's output slew is 25.9 ps; 16.2 fF of wire (the same as the placement
  estimate) put 106.8 ps of wire delay and 321.6 ps of slew at the farthest loads, where the
  pre-route estimate had read all of them under 250 ps. The twenty-first, ``place16756/A``
  (321.0 ps), is one of 13 loads of a wire repeater (``net26089``). The threshold-voltage ECO could
  not help either: both drivers were already in SLVT, and a swap does not change the wire.
- Clock slew at TT: ``g_slice[0].u_rate_buffer.first_pending``, whose clock pin hangs on a lane-clock
  trunk net (``clknet_2_2__leaf``, a BUFx16f driving 16 leaf buffers, two macro clock buffers and this
  one register over 60 um) and reads 63.6 ps at TT, 66.7 ps at SS. Every other register on a trunk
  net reads under 59 ps at SS.
- Hold in shift at FF: -0.7 ps from ``g_slice[0].u_rate_buffer.lane_flush_ack`` (lane tree, 167.7 ps
  of scan_clk arrival) to ``u_lane_control_sync.stage0_q[1]`` (core tree, 201.3 ps) through one hold
  buffer. The pre-route estimate read +10.7 ps there, 11.4 ps more than extraction. It is the same
  mechanism as the parameter registers': a crossing whose two ends sit on different trees under
  scan_clk, which the placement estimate reads closer together than extraction does. The next paths
  are +1.0 ps (the same path of slice 1), +1.7 ps (SRAM inputs, ``sent_gray`` to a synchronizer).

The ECO of the last misses
--------------------------

The three misses are the kind that the flow's rule asks to mend by ECO on the routed database, as a
scripted stage. ``fe7b3bb`` adds one, ``flow/eco_fix.tcl`` (``make eco-fix``), between the
threshold-voltage ECO and the final step. It reads the threshold-voltage ECO's database and
extraction, and on this run's routed block it found exactly these misses:

- the two nets over 300 ps: ``net15644`` gives its 62 farthest loads to a new BUFx10 (SLVT) at their
  centre (103.84, 53.44 um), ``net26089`` its 7 farthest to a new BUFx24;
- the register on the trunk net: ``first_pending`` moves to ``clknet_leaf_0``, the net of the leaf
  buffer 3.3 um away;
- hold under 3 ps: 1 delay buffer in func (an SRAM input at +1.7 ps) and 7 in shift (from -0.7 ps at
  the synchronizer to +3.7 ps after the repair);
- 88 cells changed (the new ones, the loads that changed nets, the register) and 166 nets lost their
  wires; legalization moved no locked cell, and 1.4 um at most.

The same build then went on with ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=12`` at ``fe7b3bb``
in a copy of this run's ``build/`` (the stages are keyed by content, so it redid the
threshold-voltage ECO, whose script now writes ``5_route_vt.odb``, with the same four swaps, and
started the new stage). The router stopped once with DRT-1231 on
``u_front.u_line_store.queue_next_q[0][117]/SE``, a scan-enable pin whose access a moved neighbour
took; the stage destroyed that net's wires too and started the router again, as its script allows.
Each of the router's iterations then worked over every region of the block, as the timing ECO of
full pass 6 had found: the first took 17 min 56 s and left 1,136 markers (the scan-enable net routed
afresh among them), with a peak of 43.2 GB; the second had reached 40% in 7 minutes with 1,049. The
run was stopped there, at 10:41: the rest of the router, the final step, sign-off and the own checks
would have taken about an hour and a quarter more. This ECO result has not been signed off.

So on this block an ECO that routes costs about as much as detailed routing, and the misses are
better not made. Three changes take each at its cause, ahead of routing:

- ``flow/place_fanout.tcl`` sets a fanout limit of 64 for placement's ``repair_design`` (the failing
  net had 123 loads, the next largest 94; 42 nets had more than 64);
- ``flow/cts_post.tcl`` moves every register on a trunk net to the nearest of that net's leaf
  buffers, ahead of the tree's repair (on this run's tree database exactly one register,
  ``first_pending``, 3.7 um);
- ``flow/route_pre.tcl`` asks the synchronizers' first stages (53 clock pins) for the same 15 ps of
  extra hold as the parameter registers (on this run's pre-route database, 50 of their D pins would be
  under the raised requirement, the failing one among them at +10.7 ps).

The ECO stage stays in the flow as the net under them, and starts no router when it finds nothing to
mend.

The three changes ahead of routing, from placement to the pre-route repair
--------------------------------------------------------------------------

The flow of ``1c86343`` ran in a copy of this run's ``build/`` at 12 threads (``make grt``, then the
route stage up to its pre-route repair, which was stopped when detailed routing began). Synthesis and
floorplan ran again, since ``flow/config.mk`` is one of their inputs, and gave the same netlist and
outline. Against this run:

=====================================  ==============================  ==============================
point                                  whole run (``9c0bec8``)         with the three changes
=====================================  ==============================  ==============================
placement's repair_design              14 slew violations; 23 buffers  14 slew and 42 fanout
                                       in 14 nets                      violations; 93 buffers in 56
                                                                       nets
loop stages placed, L1 / L2            +53.4 / +57.7 ps                +53.0 / +58.0 ps
registers moved off trunk nets         (no rule)                       0 (this tree left none there)
clock-tree repair, start / end         +18.3 / +40.1 ps; hold +4.9 ps  +13.0 / +40.2 ps; hold +9.3 ps
                                       after legalization              after legalization
loop stages after the tree, L1 / L2    +41.3 / +40.5 ps                +40.2 / +40.2 ps
global route                           no overflow, 1,051,008 um;      no overflow, 1,051,025 um;
                                       repair -61.9 to +40.0 ps        repair -37.5 to +40.0 ps
pre-route repair, shift hold           507 endpoints, 507 buffers      550 endpoints, 551 buffers
pre-route repair, func hold; setup     14 buffers; +44.8 ps            16 buffers; +42.9 ps
=====================================  ==============================  ==============================

The fanout limit costs the loop stages nothing at placement. The tree built in this run put no
register on a trunk net, so that rule did nothing here; it was seen to move exactly
``first_pending`` on the whole run's tree database. The synchronizer rule added 43 endpoints to the
shift hold repair. Nothing after the pre-route repair was run with these changes, so none of the
three misses is yet shown gone on a routed block.

Hand-off views and the clock report
-----------------------------------

``make handoff`` wrote the views again from this run's final database (exit 0), although the run is
not signed off. The Liberty models' clock-tree arcs (``min_clock_tree_path`` and
``max_clock_tree_path``, rise, the first entry of each table) against the own clock report of the
same database (func):

==========  ======  =====================  ======================  ========================
clock       corner  model min / max (ps)   clock report (ps)       max: report - model (ps)
==========  ======  =====================  ======================  ========================
core_clk    SS      206.5 / 261.6          251.0 to 293.6          32.0
lane_clk    SS      134.0 / 195.9          155.5 to 207.3          11.4
core_clk    FF      143.1 / 185.8          not run at FF           -
lane_clk    FF      90.9 / 137.3           not run at FF           -
==========  ======  =====================  ======================  ========================

The hand-off record of pass 3 (``runs/2026-12-24-handoff-views.rst``) explains the two differences:
the model counts from an ideal edge at an undriven clock port, where the clock report keeps the
constraints' port driver (core_clk's BUFx4 into the pin put 31.6 ps between them on pass 3), and the
model's minimum is the earliest sink's early arrival, where the report takes each sink's late one.
This run's core_clk gap at the latest sink, 32.0 ps, is the same driver's; the lane_clk gap was not
taken apart, and OpenSTA's latency report with the driver in place was not run on this database.
