Loop stages: where the time goes, and a retime of the size-to-QP stage
======================================================================

The whole run missed setup only in the loop core, by 48.8 ps at SS. Before the loop was changed,
both of its stages were measured on that run's databases with ``scripts/loop_stages.tcl``. It reads one
corner in func with the block's own constraints (OCV derates, 30 ps of uncertainty, scan flops and
gates in), and splits the loop at its register boundary. L1 runs from the ring state and the N
registers into the L1/L2 registers (``p_*``, the state that passes L1, which synthesis names
``ahead_state``, and the rate control's stage registers). L2 runs from those registers into every
other loop-core register: the loop state (``ring_state``, with some bits named ``ql`` and ``recon``
after the wires that read them), the history levels of the next group (``n_level``) and the symbol
fields (``y_*``).

Both stages on the whole run
----------------------------

Worst setup slack of each register group within 60 ps of zero, in ps. "Routed" is the final
database with sign-off's SS parasitics and propagated clocks; "placed" is ``3_place.odb`` with
placement estimates and ideal clocks.

=====  =====================================  ========  ========
stage  register group                         routed    placed
=====  =====================================  ========  ========
L1     ``p_residual``                         -5.8      -1.9
L1     ``u_rate_control.p_below_q``           -3.8      +2.6
L1     ``p_rec``                              +0.1      +2.0
L1     ``p_ich_index``                        +3.6      +6.9
L1     ``u_rate_control.mpp_below_q``         +8.0      +12.6
L1     ``u_rate_control.ich_below_q``         +10.0     -2.0
L1     ``p_ich_possible``                     +12.1     +5.6
L1     ``p_mpp_size``                         +16.5     +26.5
L1     ``u_rate_control.p_positive_bound_q``  +17.3     +20.7
L2     ``ring_state``                         -48.8     -34.3
L2     ``ql`` (state bits)                    -34.6     -0.5
L2     ``recon`` (state bits)                 -19.9     +10.1
L2     ``n_level``                            -4.9      +4.8
=====  =====================================  ========  ========

So L1 has no room either: nine of its groups are within 30 ps of zero at placement, and the loop is
tight as a whole, not only in L2. L1 failed at 9 endpoints and L2 at 189 on the routed block.

The worst L2 path (``u_loop_core.p_residual[51]`` to ``ring_state[370]``, a bit of the rounding
terms of the next QP), grouped by what its cells do. The flat netlist names no cell's function, so
the groups follow the cell order and the one named net at the end (``started[370]``, the
start-of-slice select):

============================================================  =====  ==========  ========
step                                                          cells  arrives at  takes
============================================================  =====  ==========  ========
launch clock and clock-to-Q (SDFHx4, SLVT)                    1      328.8       47.2
fan-out of the residual bit                                   2      374.8       46.0
leading-sign count (fold XOR, nibble flags, boundary, count)  8      622.6       247.8
required size less ql, and coded size against pred            8      846.5       223.9
coded sum (XOR, XNOR, XNOR)                                   3      959.9       113.4
bound compare (three MAJ in a ripple, OR)                     5      1,122.0     162.1
mode and QP select (NAND, AND, AOI221 into 14.9 fF)           5      1,305.0     182.9
fan-out of the new QP                                         2      1,400.2     95.2
decode of the new QP and the start-of-slice select            4      1,504.5     104.3
============================================================  =====  ==========  ========

The capture leaf is at 242.4 ps after the launch leaf's 281.6 ps, and reconvergence gives back
26.6 ps, so 39 ps of skew stands against the path. The AOI221x1 that picks the QP drives 14.9 fF
with a 218 ps slew.

The same paths at placement show long ripple chains where the RTL has adders and compares: nine
MAJ cells in series on the P-mode residual (``p_residual[64]``), six on the ICH tolerance compare
(``p_ich_possible``), six and three on the MPP and ICH fullness compares. The flow passes no
delay target to ABC (its clock period file is empty, since the block's SDC sets the period in a
form that the flow's search does not find), and the ABC script the flow uses has no place for one,
so ABC recovers area on every path that is not its own longest. In ABC's own model the loop
core's longest path is 1,562 ps (``tests/unit/loop/synth.sh`` on the committed RTL, ABC's closing
``stime`` line), above the period, and most loop paths are mapped close to that length. Sizing and
threshold swaps after placement bring them to about 1.2 ns.

The retime
----------

The change moves work out of both stages where it is not needed until later, and out of the loop
where it needs no loop state:

- L2 decodes every QP that the group can lead to (nine for P, by fullness band and QP step, and one
  each for MPP and ICH) beside the size compares, and the compares only drive a one-hot choice among
  the decoded terms. Before, the compares chose a QP and the decode followed.
- N registers each pixel's BP source as a one-hot select over the nine left pixels, where L1 used to
  decode the four-bit vector in front of the BP multiplexers.
- L1 hands on the ICH match of every entry, and L2 picks the lowest. The MPP sizes are formed in L2
  from the registered MPP residuals. The positive fullness bound subtracts the QP step in L2.
- L1's band compares of a P group are made on the fullness less the target, ahead of the predicted
  sizes, and a borrow of one band picks the result (16 times the sum of the predicted sizes is below
  1,024, so it lowers the band by one at most).

Each version was placed as a whole block with the committed flow and measured with
``scripts/loop_stages.tcl``. Placement does not depend on the thread count: the committed RTL placed
at 4 threads gave the whole run's figures at 12 to the tenth of a picosecond. The first version also
compared the MPP and ICH outcomes against threshold levels kept in the parameter domain; it grew the
synthesized area by 4.4% and placed worse in both stages, so those levels were dropped. A version
without the candidate decode showed that the decode is what moves L2.

=========================  ==========  ============  ============  ============  ============
version                    synth area  L1 after GPL  L2 after GPL  L1 placed     L2 placed
=========================  ==========  ============  ============  ============  ============
committed RTL (whole run)  24,767      -56.6         -259.0        -2.0          -34.3
first version              25,857      -261.8        -612.0        not placed    not placed
without candidate decode   25,242      -102.6        -265.0        not placed    not placed
retime, full decode        25,805      +8.1          -132.9        +5.1          -11.3
=========================  ==========  ============  ============  ============  ============

Areas are Yosys's chip area in um2; slacks are in ps at SS with placement estimates and ideal clocks.
"After GPL" is ``3_3_place_gp.odb``, before the placement's timing repair, where unbuffered nets
still dominate; "placed" is ``3_place.odb``. The first version's placement repair was stopped at
-132 ps, far from the committed RTL's -49.9 ps at the lane outputs, and the version without the
candidate decode was stopped after global placement.

After global placement the full-decode retime's L2 worst is ``n_level`` (-132.9 ps), whose ``ahead_state``
register still drives 59 fF there, with ``ring_state`` at -71.1 ps. After the placement's repair the
worst L2 path starts at the ICH candidate (``ich_below_q`` through the range count, the range's QP
limits, the clamp, the decode and the choice) and no longer runs through the sizes. L1's worst groups
are ``p_rec`` (+5.1 ps) and ``mpp_below_q`` (+8.8 ps).

The clock tree and global route
-------------------------------

The full-decode retime (``221f7f6``) went on through the clock tree and global routing with the committed flow, at 8 threads.
The figures are those of each stage's own setup repair (its closing line, with propagated clocks and
the stage's parasitics, margin 0):

==============================  ===================  ===================
stage                           whole run            retime
==============================  ===================  ===================
clock tree, after its repair    -41.1 ps, 130 ends   +0.1 ps, 0 ends
global route, before repair     not read             -119.2 ps, 623 ends
global route, after its repair  -45.0 ps, 183 ends   +0.0 ps, 0 ends
global route overflow           none                 none
global route wire length        not read             1,281,849 um
==============================  ===================  ===================

So the retime closes setup at the clock tree and at global route, where the whole run missed by 41
and 45 ps, but it does not leave the margin asked of it (+60 ps in both stages at placement, +40 ps
at global route). The repairs aim at zero (``SETUP_SLACK_MARGIN = 0``), and the retimed block only
just reaches it. The loop-stage split cannot be read at global route with the script: the guides in
the database give no wire estimate (GRT-0008), so the figure above is the stage's own.

The start utilization, and where the RTL stands
-----------------------------------------------

CI's floorplan check holds a netlist on the frozen outline to a start utilization of at most 56%
(with 0.5% of tolerance). The full-decode retime starts at 57.08% and fails it (CI on ``8aeb771``,
``check_floorplan: FAIL ... start utilization 57.08% on the frozen outline, at most 56%``); the
release's netlist starts at 54.97%. Most of the growth is the eleven decodes of 171 quantizer bits
and their choice. A compact form (``e5346d2``) decodes each candidate to a one-hot ql instead, picks
one of those, and forms every quantizer term as an OR of the picked bits. It starts at 56.46% and
passed CI, the bench, the unit benches, mutants, coverage, the reset simulation and sign-off's rtl
and equiv checks, but it placed much worse:

==========================  ============  ============  ==========================================
version                     L1 after GPL  L2 after GPL  placement repair, closing line
==========================  ============  ============  ==========================================
release RTL (whole run)     -56.6         -259.0        -49.9 ps at ``lane_valid[0]``, 198 ends
retime, full decode         +8.1          -132.9        -49.9 ps at ``lane_data[33]``, 68 ends
retime, compact decode      -163.6        -834.7        -184.2 ps at ``n_level[221]``, 607 ends
==========================  ============  ============  ==========================================

The compact form's worst paths run into ``n_level``, the history levels that N forms from the state
in L2 (``ahead_state``), as in the first version, although neither changes that logic. That path
moves by hundreds of picoseconds from one placement to the next, and a retime that does not also fix
its placement cannot be judged on the loop alone. The compact form's clock tree was stopped at
-148.5 ps.

So the RTL at ``04a6842`` is the release's again, and the retime stays in the history:
``221f7f6`` for the full-decode form with the review's assertion (``931e564``), ``e5346d2`` for the
compact form. A routed run of the full-decode form was started on its global route and stopped in
the first iteration of detailed routing (peak 42.5 GB so far), when the utilization fault was found.

Not done: the +60 ps and +40 ps margins; a placement of the full-decode form with less area; a fix of
the ``n_level`` path's placement; the loop-stage split at global route (the script cannot estimate
wires from the stored guides, GRT-0008). The whole ``make signoff`` and release 1.1 were not run.
