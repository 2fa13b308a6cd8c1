Full pass 4
===========

Run: ``make place NUM_CORES=8`` and then ``make finish NUM_CORES=12`` from synthesis, on the RTL of
``d560136`` and the flow of ``010c6f6`` (the Makefile of ``8806f68``, whose changes reach no stage).
It is the first pass with the new power grid, the matched scan_clk chains, the clock rule on the
trunk only, the shift-mode hold repair and the test and scan port buffers. It was started to close
full pass 3's misses class by class, and it was stopped before sign-off.

What changed from full pass 3
-----------------------------

==================  =====================================================================================
class               change
==================  =====================================================================================
IR drop             new grid (``flow/pdn.tcl``, the plan's power grid section): M7 straps join M6 to M8,
                    M8 and M9 straps of 1.8 um every 8 um per rail, dense M5 and M6 over the SRAMs, the
                    core grid up to the macro edges; bumps on a checkerboard of 40 um per rail
DRC (M6.W.2)        no M5-to-M8 via stacks, so no M6 pad as tall as an M8 strap
routing, LVS        the clock rule (double spacing) on the 228 trunk and spine nets only; the 1,523
                    nets that reach register or macro clock pins take the default rule
shift hold          the scan_clk chains to the ring_clk and lane_clk muxes get 4 and 1 delay stages, so
                    scan_clk reaches those registers at 318.8 and 320.7 ps on average against the
                    core_clk registers' 312.9 ps (230.0 and 297.7 ps before); hold repaired in shift too
electrical          buffers at test_mode and at 25 scan ports, the root muxes' select inverters moved
                    to the muxes, clock-gate copies split by place
function            the lane transmitter holds a frame's first word with its start code (``d560136``)
==================  =====================================================================================

The RTL change made synthesis map the whole netlist differently: 140,283 cells and 24,767 um2
against 145,120 and 25,298 um2 before, so the start utilization on the frozen outline is 54.97%.

The grid before the pass
------------------------

The grid was designed on full pass 3's placed and routed database, with the flow's own drop
analysis (``analyze_power_grid``, sign-off's feed points, instance powers from sign-off's power
report, and sign-off's layer and via resistances), one rail at a time and with the layers from
the top down set to no resistance in turn. The plan's power grid section gives the budget by
level. Worst drop on VDD:

======================================================  ==========  ==========
grid                                                    VDD         VSS
======================================================  ==========  ==========
full pass 3's grid (sign-off read 106 mV, 86.7 mV)      92.8 mV     not run
M7 straps, M8 and M9 every 10 um, SRAM grid, 1 um halo  35.2 mV     22.7 mV
as above, no halo                                       35.3 mV     not run
M8 and M9 every 8 um, M7 every 5.4 um, checkerboard     9.5 mV      15.8 mV
as above, bump rows 10 um lower                         10.0 mV     17.2 mV
======================================================  ==========  ==========

pdngen dropped the middle strap of every band when the grid asked for bands of three 1.8 um straps of
one rail 2.9 um apart, so the top layers carry single straps at a finer pitch. Sign-off's ir check
could not judge the placed database (``extraction found no routed net``), so its own figure waits
for the routed block. The kit's KLayout deck on a GDS of the floorplan's grid layers (M4 to M9)
found only V4.M5.AUX.2, V5.M6.AUX.2, V6.M7.AUX.2 and V7.M8.AUX.2, which sign-off counts as classes
that stock blocks break too; no M6.W.2.

Clock tree and global route
---------------------------

The clock-tree stage took 22 minutes. Before its repair, setup at the slow corner was -87.6 ps,
and repair left -41.8 ps (TNS -2.25 ns) with 3,496 hold buffers in func and 586 more in shift,
func and shift hold at +3.7 ps after placement legalisation::

    Clock tree: u_ring_clock_mux.u_mux, mean scan_clk arrival 318.8 ps with 4 delay stages (230.0 before), core_clk tree 312.9 ps
    Clock tree: clock rule on 228 trunk and spine nets, default rule on 1523 leaf nets
    worst slack max -41.8
    tns max -2248.8

The worst path runs from ``u_loop_core.u_rate_control.p_below_q[7]`` to ``u_loop_core.ring_state[449]``.
Its launch clock arrives at 399 ps and its capture clock at 289 ps: the launch register's leaf
(``clkbuf_leaf_328``, 10 loads) hangs far from its parent ``clkbuf_7_63__f`` (20 loads, 42 fF) and
adds 68 ps. Together with the new netlist's slower mapping of the loop core this costs the setup
that full pass 3 met at this stage (+0.1 ps).

Global route took 53 minutes, 45 of them in repair, with no overflow and 1,166,218 um of wire.
The M7 straps took 21% of M7's resource and signals used 1.3% of what is left::

    M5             1048070        118262           11.28%             0 /  0 /  0
    M7              688505          9009            1.31%             0 /  0 /  0
    Total          5894133       1598252           27.12%             0 /  0 /  0

Repair after global route left setup at -56.7 ps (TNS -4.86 ns at 184 endpoints, all in the loop
core) and inserted 533 hold buffers.

A one-corner look at the global-route database in OpenSTA (placement parasitics, sign-off's SDC of
each mode, not a sign-off figure) read setup -47.7 ps at SS in func, and shift hold -10.6 ps at SS
and -59.0 ps at FF. The FF miss is ``pix_data[4]`` into ``u_front.u_input.entry_data[0][4]``, whose
capture leaf ``clkbuf_leaf_33_core_clk_root`` adds 99 ps::

    39.6  246.0 ^ clkbuf_7_10__f_core_clk_root/Y (BUFx16f_ASAP7_75t_SL)
    99.3  345.3 ^ clkbuf_leaf_33_core_clk_root/Y (BUFx8_ASAP7_75t_SL)

That leaf sits at (7.2, 62.9) um, west of the line-store macros, and its parent at (76.4, 32.7) um
in the channel between two of them, about 100 um of wire away. The setup path's late launch leaf
is the same kind of outlier. The tree builder's clustering joins registers on both sides of the
line-store row to one parent, so the next pass needs the leaves west of that row (and any other
leaf far from its parent) re-hung on a tree net beside them before the repair.

Detailed route
--------------

Detailed routing ran at 12 threads. Its first iteration reached 10,293 markers at 30% and held at
about 34 GB of memory.

What was not run
----------------

Sign-off did not run on this pass. The closure classes therefore keep full pass 3's sign-off
figures in ``signoff/pending``, and this record gives only the flow's own figures.
