Hand-off views of full pass 3
=============================

The hand-off views were written again from full pass 3's routed database (flow of commit ``12605f0``)
with ``make handoff``, and the models were timed against the flat block. Two faults came up in the Liberty
models. Their clock-tree arcs read below the clock report, and the forwarded clocks' arcs changed from
run to run. The first was a difference of definition and needed no change. The second was a fault of
the model writer and is worked around in ``scripts/handoff_views.tcl``. ``make lane-skew`` now also
writes the per-lane report into the hand-off folder.

Clock insertion in the models
-----------------------------

The SS model gives core_clk a ``min_clock_tree_path`` of 215.8 ps (rise) and 227.7 ps (fall), which
the integration notes compared with the clock report's 262.0 to 316.6 ps. The two model figures are
the rise and fall of the earliest sink, not a range. OpenSTA's own latency report, run on the same
database and parasitics at SS without derates and with the ports undriven as in the script, gives the
model's figures exactly::

    Clock core_clk
    rise -> rise
        min     max
     215.78         network latency u_front.u_line_store.queue_next_q[1][84]$_DFFE_PP_/CLK
             283.91 network latency u_param_regs.params[291]$_DFF_P_/CLK

The model counts from an ideal edge at the pin, because the script leaves the ports undriven. The
clock report keeps the constraints' BUFx4 at the port, and with it the same report reads 247.4 to
316.6 ps, so the latest sink then matches the clock report to 0.1 ps. The remaining 14.6 ps at the
earliest sink come from the clock report taking each sink's late arrival, where the model's minimum is
the early one. Without derates the two still differ, since the early path takes the low end of each
cell's pin capacitance range (``rise_capacitance_range (1.8393, 2.33612)`` on a BUFx12f input).

=============  ===================  ===================  ===========================  ===============
clock (SS)     model min rise/fall  model max rise/fall  with BUFx4 at the pin, rise  clock report
=============  ===================  ===================  ===========================  ===============
core_clk       215.8 / 227.7        283.9 / 305.8        247.4 to 316.6               262.0 to 316.6
lane_clk       132.5 / 140.8        162.9 / 178.5        144.8 to 176.6               155.9 to 176.6
=============  ===================  ===================  ===========================  ===============

Leaving the driver out is what the model needs, since the chip's own driver comes on top at the top
level. The script is unchanged in this respect. At FF the model gives core_clk 151.1 to 208.2 ps (rise)
and lane_clk 88.1 to 113.9 ps.

Forwarded clock arcs
--------------------

Two runs of the SS model on the same database differed in four lines, one for each lane::

    430c430
    <           values("3.17734,6.89770,13.23820,24.80765,47.24921,91.86224,181.01686");
    ---
    >           values("943.47864,947.19897,953.53949,965.10889,987.55048,1032.16357,1121.31812");

The line is the fall delay of the rising-edge arc of ``fclk[3]``, which is timed against
``fclk_3`` itself. The writer keys each output's clocked arcs by clock edge and then reads both
transitions of each edge. A forwarded clock makes only a rise from a rising edge and only a fall from
a falling edge, so the other half is read from a value that no path set, and it takes whatever the
memory held. The falling-edge arc's rise half (-796 ps) is wrong in the same way, but happened to
read the same in both runs.

The valid halves are the delay from lane_clk to ``fclk[k]``. The script now rewrites each
``fclk[k]`` pin of the written Liberty as one combinational, positive-unate arc from lane_clk, with
the rise tables of the rising-edge arc and the fall tables of the falling-edge arc. The lane data's
clock-to-output arcs start from lane_clk as well, so a top that puts ``fclk_k`` on the block's
``fclk[k]`` pin (source lane_clk) gets the data-to-fclk offset that the per-lane report measures.
With the old arcs the top found no path from lane_clk to ``fclk[k]``::

    Warning 1062: generated clock fclk_0 source pin fclk[0] missing paths from master clock lane_clk.

Two runs of the new script on the same database gave byte-identical SS models and LEF. The first
pair of whole ``make handoff`` runs showed one more difference, in both SDC views::

    861a862,865
    > set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]

write_sdc lists the SRAM masters' derates in an order that changes from run to run. The script now
sorts those lines by the master's name, which leaves the constraints as they were. Two whole runs
after that, the second into a folder of its own, gave byte-identical files throughout: the three
models, the LEF, both SDC views, the copies of GDS, netlist and SPEF, both lane reports and the logs.
No view carries a date of its own. The SPEF's ``*DATE`` line is the extraction's, and the copy keeps
it. Against pass 3's earlier views the three models differ in the ``fclk[k]`` pins and the comment,
and the SDC views at most in the order of those derate lines.

The models against the flat block
---------------------------------

Each model was read as the only cell of a small top (``u_block`` in ``dsc_encoder_top``, ports
connected one to one) and timed in OpenSTA, and the flat block was timed in OpenROAD on full pass 3's
routed database and parasitics. Both runs read the same constraints, those of the func mode with
its drivers, loads, clocks, case analysis and port budgets, except that each budget counts from the
clock edge at the port, since the top can't refer to a register inside the model. No derate was set,
because the model writer sets the derates aside. The table gives the model's slack minus the flat
block's, per port, over each group of ports. A positive figure means that the model is optimistic.

================  ======  ===================  ===================
ports             check   SS (ps)              FF (ps)
================  ======  ===================  ===================
pixel inputs      setup   +7.0 to +8.8         +5.6 to +6.3
pixel inputs      hold    -7.3 to -5.3         -5.9 to -5.1
ring inputs       setup   +0.4 to +2.9         +0.5 to +1.1
ring inputs       hold    -1.3 to +1.0         -0.9 to -0.1
scan_in           hold    -10.1 to +10.6       -6.0 to +3.8
pix_ready         setup   +0.5                 -1.9
pix_ready         hold    +22.0                +13.8
ring outputs      setup   +5.4 to +7.0         +1.9 to +3.2
ring outputs      hold    +13.2 to +15.9       +9.2 to +10.6
lane outputs      setup   +1.9 to +3.6         +0.6 to +2.1
lane outputs      hold    +1.9 to +3.4         +0.5 to +2.0
scan_out          hold    -6.1 to +29.3        -14.9 to +24.8
================  ======  ===================  ===================

The output holds are optimistic because the writer gives each output only its late clock-to-output
delay, and the top uses it for hold as well. The causes of the pixel inputs' 7 ps (setup) and 6 ps
(hold) were not separated. At the top the constraints' BUFx4 drives the 18.7 fF of the core_clk pin in
34.0 ps, against 47.7 ps into the routed net in the flat block, and the model's arcs were timed with no
input slew (86 ps at the flat block's core_clk pin). The clock tree arcs agree within 2.4 ps all the
same. The top's 34.0 ps to the pin and the model's arcs put core_clk's sinks at 249.8 to 317.9 ps,
against 247.4 to 316.6 ps in the flat block.

=====================================  ================================  ==========================
figure (SS unless stated)              pass 3's views                    new views
=====================================  ================================  ==========================
``fclk[k]`` arcs                       against ``fclk[k]``, one half     combinational from
                                       of each from unset memory         lane_clk
SS model, two runs                     four lines differ                 byte-identical
SDC views, two runs                    SRAM derates in another order     byte-identical
lane outputs, model minus flat, setup  -246.2 to -234.0 ps               +1.9 to +3.6 ps
lane outputs, model minus flat, hold   +238.9 to +251.9 ps               +1.9 to +3.4 ps
lane reports in ``build/handoff``      none                              SS and FF
=====================================  ================================  ==========================

With the 5% derate set in both runs at SS, the clock-to-output arcs are derated whole and stay
as above (pix_ready +0.4 and +20.9 ps). The check arcs are not derated, so the inputs' setup reads up
to 44 ps (pixel) and 60 ps (ring) better than the flat block's derated timing. The lane outputs read
12 to 14 ps worse, since the model hides the clock path that the data and fclk share.

Integration can rely on the models, without derate, to within these margins at both corners, which
are the worst optimism in the table rounded up:

=======================================  ======
arcs                                     margin
=======================================  ======
setup at the pixel and ring inputs       9 ps
hold at the pixel and ring inputs        1 ps
hold at scan_in                          11 ps
setup at the outputs                     7 ps
hold at pix_ready                        22 ps
hold at the ring outputs                 16 ps
hold at scan_out                         30 ps
lane window (data against ``fclk[k]``)   4 ps
=======================================  ======

Under the chip's own derates the block's port budgets are to be taken from sign-off's derated timing,
not from the models.

Per-lane report in the hand-off folder
--------------------------------------

``scripts/lane_skew.tcl`` writes a copy of its report to ``LANE_REPORT`` when it is set, headed by
the database and parasitics, and each lane's line now ends in pass or FAIL. The ``lane-skew``
target sets it to ``dsc_encoder_lane_skew_SS.rpt`` and ``_FF.rpt`` in ``build/handoff``, and
``make handoff`` runs that target after the views. The figures are those of full
pass 3::

    lane 2 at SS: data from -21.9 to +5.6 ps of fclk[2], pass
    lane 3 at SS: data from -22.3 to +4.3 ps of fclk[3], pass
    lane skew SS: pass

``make lane-case-tight`` still fails at a 1 ps limit, as it must.

Estimates
---------

The SRAM macros have typical-only abstract models. Each model's comment now says that its clock-tree
arcs, whose sinks include the macros' clock pins, and any arc of a path through a macro are
estimates. None of the worst paths behind the table above starts or ends at a macro pin, but
lane_clk's latest sink (162.9 ps) is a macro clock pin. The GDS references the three macro cells
without holding their layout. The LEF does not depend on the macros, since it blocks M1 to M9 over
the whole outline.

Unchecked
---------

The top and its constraints were scratch files in the build folder and are not in the repository.
The TT model, the reset ports' arcs and the derated comparison at FF were not timed, and the models
are written from the func constraints only. The models that were timed were written before the
comment line and the SDC sorting went into the script, and differ from the final ones only in that
line.
The models' dependence on the chip's input slew was not tried, and ``make signoff`` was not run.
