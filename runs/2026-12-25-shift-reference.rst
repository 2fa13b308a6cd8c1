Shift mode: the tester budgets' scan_clk reference in the flow and at sign-off
==============================================================================

In shift mode the tester's port budgets count from the register whose scan_clk arrival is nearest
the mean over all registers (``at_mean_arrival`` among the sign-off command's SDC procedures). The
whole run's threshold-voltage ECO took ``u_front.u_input.issue_rgb[45]``, at 165.9 ps at FF, and read
the worst ``ring_in_data`` hold at -22.5 ps. Sign-off reads a mean of 187.9 ps and the same path at
+3.4 ps.

Every figure below comes from the whole run's databases (flow of ``5a84b01``). They were read in
OpenROAD runs of the project's own that load a database as the ECO does, with both corners, ORFS's
``load_design`` and the stage's written SDC. The final database was read with sign-off's parasitics
(``parasitics/FF.spef``, the same file as its ``SS.spef``). The global-route database was read as
the pre-route hook reads it, on placement estimates with M5 clock wires. After the change, the ECO
itself ran again on the whole run's ``5_route_drt.odb`` in a work folder of its own.

Cause
-----

The choice of register was not at fault. In sign-off's own figures ``issue_rgb[45]`` arrives at
188.1 ps at FF and 277.4 ps at SS, within 0.2 ps of both means. A hold path prints the reference's
early arrival, with the 5% derate, while the mean is taken over the midpoints of early and late
arrivals. Sign-off's own hold report prints its reference (``u_loop_core.p_mpp_residual[93]``) at
173.2 ps. The gap from 165.9 to 187.9 ps compares the two kinds of figure. Two faults in the ECO's
timing make up the rest.

First, the ECO read its SPEF once without ``-corner``, with both corners loaded. The slow
corner is then annotated as it should be, but the fast corner's nets come out light. The leaf net
``clknet_leaf_202_core_clk_root``, which clocks ``issue_rgb[45]``, read 5.55 fF in all at FF, and
6.61 fF once the SPEF was read with ``-corner`` for each corner. Read once, the final database's mean
scan_clk arrival was 277.3 ps at SS, as at sign-off, but 180.6 ps at FF. The capture clock of the
ring registers moved further (its clock gate's output at 233.6 ps against 246.4 ps), so this fault
made the flow's hold look 4.1 ps better, not worse.

Second, every SDC written after the clock-tree stage carries that stage's budgets, with its 30 ps of
extra hold asked of the tester inputs::

    set_input_delay -30.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_loop_core.ring_state[229]$_DFF_P_/CLK}] [get_ports {ring_in_data[1]}]

``shift_port_budgets`` sets them again in each later stage with ``-add_delay``. OpenSTA merges the
new values into the existing record. The reference moves to the new register, but the lower hold
delay stays. The ECO's ``set ::shift_input_hold_extra 0`` therefore never took effect, and its path
still shows ``-30.0 input external delay``. With the SPEF read for each corner and the SDC as
written, the same path read -26.6 ps.

Other differences were looked for and not found. The flow and sign-off count the same 12,947
scan_clk registers, with propagated clocks after the tree and the same arguments. With both corners
loaded, ``at_mean_arrival`` picks the register whose worse offset over the two corners is smallest,
where sign-off picks one register for each corner. On the final database the flow's pick,
``u_front.u_colour.t_q[0][10]``, lies within 0.1 ps of sign-off's mean at both corners (187.96 ps at
FF and 277.25 ps at SS by sign-off's own figures).

Fix
---

``flow/eco_vt.tcl`` reads its SPEF with ``read_spef -corner`` for each corner. It loads detailed
routing's SDC without the scan_clk budget lines (written out as ``5_route_eco_vt.sdc``), so that
``shift_port_budgets`` sets them afresh with no extra hold. ``flow/eco_timing.tcl`` also reads its
SPEF for each corner, and keeps its 30 ps. ``shift_port_budgets`` now ends with
``sta::arrivals_invalid``. Without it, the first report after fresh budgets read -3,032.8 ps of
setup in shift (TNS -23,812 ps) on the routed block, where ``report_checks`` found nothing below
+1,195.6 ps. Pass 6 saw the same in its pre-route hook. The clock-tree and pre-route stages
are otherwise unchanged. They keep the 30 ps on placement estimates, and their reference register,
``u_loop_core.ring_state[229]``, is 2.4 ps below sign-off's mean at FF and 1.9 ps below at SS on the
final layout. The sign-off constraints and what sign-off reads are unchanged.

The worst ``ring_in_data`` path at FF (``ring_in_data[1]`` to ``u_param_regs.min_qp_q[71]``), on the
final database::

    flow before, loaded as the whole run's ECO
       0.3  165.9 ^ u_front.u_input.issue_rgb[45]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -30.0  135.9 v input external delay
      83.4  233.6 ^ u_param_regs.u_staging_gate.u_icg_leaf_7/GCLK (ICGx4_ASAP7_75t_SL)
            -22.5   slack (VIOLATED)

    after
       0.2  173.3 ^ u_front.u_colour.t_q[0][10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       0.0  173.3 v input external delay
      92.9  246.4 ^ u_param_regs.u_staging_gate.u_icg_leaf_7/GCLK (ICGx4_ASAP7_75t_SL)
              3.4   slack (MET)

    sign-off, shift at FF (hold.rpt)
      0.0002    0.1732 ^ u_loop_core.p_mpp_residual[93]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0000    0.1732 v input external delay
      0.0929    0.2464 ^ u_param_regs.u_staging_gate.u_icg_leaf_7/GCLK (ICGx4_ASAP7_75t_SL)
                0.0034   slack (MET)

Before and after
----------------

Arrivals and hold slack in ps. The reference's arrival is given as the midpoint of early and late,
the figure that the mean is made of, and as the early arrival that a hold path prints.

======================================  ==============================  ===============  ======  =========  =======  =========  =======
view                                    reference register              reference FF     mean    ring_in    scan_in  ring_in    scan_in
                                                                        (mid / early)    FF      data FF    FF       data SS    SS
======================================  ==============================  ===============  ======  =========  =======  =========  =======
sign-off, final database                ``p_mpp_residual[93]`` (FF),    187.9 / 173.2    187.9   +3.4       +25.8    +78.5      +45.1
                                        ``read_word[34]`` (SS)
flow before, final database             ``issue_rgb[45]``               180.6 / 165.9    180.6   -22.5      -4.3     +48.8      +15.4
flow, SPEF per corner, SDC as written   ``t_q[0][10]``                  188.0 / 173.3    187.9   -26.6      -4.2     +48.7      +15.2
flow after, final database              ``t_q[0][10]``                  188.0 / 173.3    187.9   +3.4       +25.8    +78.7      +45.2
flow before, global-route database      ``ring_state[229]``             194.1 / 179.3    194.1   +10.1      +10.2    +57.6      +34.5
flow after, global-route database       ``ring_state[229]``             194.1 / 179.3    194.1   +10.1      +10.2    +57.6      +34.5
======================================  ==============================  ===============  ======  =========  =======  =========  =======

On its own extraction, the whole run's ECO read the same path as the first flow row, with the
reference at 165.9 ps and a slack of -22.5 ps. The global-route rows are the pre-route hook's view
ahead of its repair, with the 30 ps of extra hold on the tester inputs. Only their reference can be
compared with sign-off's, not their slack.

The ECO, run again with the change on the whole run's detailed-routing database, made the same 53
swaps as the whole run (52 for slew and one for hold in func). Its ``5_route.odb`` is the same file,
byte for byte, so the final database and sign-off's figures stay as they were. Its own lines, on
parasitics that it extracted itself, against the whole run's (``5_4_eco_vt.log``):

=================================  ==============================  ==============================
line                               whole run                       with the change
=================================  ==============================  ==============================
shift reference                    ``issue_rgb[45]``               ``t_q[0][10]``
ECO before, func: hold             -0.5                            +0.3
ECO before, shift: setup, hold     +1,195.6, -22.5                 +1,195.6, +0.3
ECO after, func: hold              +1.0                            +1.6
ECO after, shift: hold             -22.5                           +1.6
=================================  ==============================  ==============================

Sign-off's worst hold on the final database is +1.6 ps at FF in both modes. The func figures moved
too, since the fast corner's nets now carry their full load there as well.

Not checked
-----------

No flow stage was run from the clock tree on with the change, and sign-off was not run again. The
change alters the keys of the clock-tree stage and every stage after it. ``flow/eco_timing.tcl`` was
not run. The clock-tree database was not probed, only the global-route one. The stock final report
(``6_report``) still reads ``6_final.spef`` once with both corners loaded, so its fast-corner
figures carry the same fault. The flow picks one reference for both corners. On this layout that
register lies within 0.1 ps of sign-off's mean at each corner, but a layout whose SS and FF
arrivals spread differently could leave more between them.
