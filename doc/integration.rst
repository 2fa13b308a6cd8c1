Integration notes
=================

What chip integration needs to place, feed, clock and time ``dsc_encoder`` as a hard block. The
plan chapter gives how the block is built, and the interface chapter what its ports do. Figures
here name the run that gave them; the run tables in ``runs/`` hold the rest.

Outline and layers
------------------

The block is a rectangle of 257.04 x 184.95 um (47,539 um2), with its core 2.16 um inside each
edge (252.72 x 180.63 um). The outline is frozen; ``flow/floorplan.mk`` holds it as
``FLOORPLAN_FROZEN_CORE`` and ``scripts/check_floorplan.py`` fails on any other.

Signals route on M1 to M7 only. M8 and M9 carry nothing but the supply, and their straps cover
nearly half of each layer, so the abstract LEF blocks every layer over the whole outline and the
chip routes no signal over the block.

Pins
----

==========  =====  ==========================================================================
edge        layer  pins
==========  =====  ==========================================================================
west        M4     ``pix_*``, with ``core_clk``, ``scan_clk`` and ``core_rst_n`` at the middle
north       M5     ring pins in the west half (``ring_clk`` and ``ring_rst_n`` in their middle),
                   ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` in the east half
east        M4     lanes 0 to 3 from north to south, 14.4 um apart; each lane's 16 data pins,
                   valid and ``fclk[k]`` at a 0.48 um pitch with ``fclk[k]`` in their middle;
                   ``lane_clk`` and ``lane_rst_n`` between lanes 1 and 2
south       -      none
==========  =====  ==========================================================================

``flow/pins.tcl`` places them; the floorplan check fails on a pin off its edge.

Supply
------

The block's supply pins are its M9 straps: 1.8 um wide, one VDD and one VSS strap in every 8 um,
running north to south over the whole core, with M8 straps of the same size running east to west
under them. The chip's bumps are expected on a 40 um grid for each rail, with each VSS bump in the
middle of a square of VDD bumps:

====  ===========================  ===========================  =====
rail  x (um)                       y (um)                       bumps
====  ===========================  ===========================  =====
VDD   7.16 + 40i, i = 0 to 6       12.5 + 40j, j = 0 to 4       35
VSS   27.16 + 40i, i = 0 to 5      32.5 + 40j, j = 0 to 3       24
====  ===========================  ===========================  =====

Every bump column lies on a strap of its own rail. Sign-off's drop analysis feeds each bump to that
strap as one point of the strap's width, which leaves out the spread of a real bump pad (the
``[power.sources]`` table of the sign-off configuration, written by ``scripts/power_sources.py`` from
the floorplan database). The static drop is to stay within 3% of 0.63 V at SS on each rail. A coarser
bump grid gives more drop than sign-off saw.

Clocks
------

``core_clk`` (1.25 ns), ``lane_clk`` (1.6 ns) and ``ring_clk`` (10 ns) each enter through a root
clock mux that passes ``scan_clk`` when ``test_mode`` is 1. Each lane's ``fclk[k]`` leaves with
its data, edge aligned, within 35 ps of it at the pins; the adapter samples on the edge that
launched each bit. The port budgets of the plan chapter count from each clock's mean arrival at
the registers, so the chip's clock at the pin may be taken as ideal to that extent.

Insertion delay from the pin at SS on the routed and extracted block (``make clock-report``, no
derate, release 1.1 run). ``ring_clk`` has no insertion limit and is not in the report.

==========  ======  ==================  =========
clock       mode    insertion           skew
==========  ======  ==================  =========
core_clk    func    247.9 to 298.4 ps   50.6 ps
lane_clk    func    170.2 to 189.7 ps   19.5 ps
scan_clk    shift   269.3 to 319.9 ps   50.6 ps (core_clk tree)
scan_clk    shift   275.9 to 295.4 ps   19.5 ps (lane_clk tree)
==========  ======  ==================  =========

Each lane's data reaches the pins within -22.3 to +6.9 ps of its fclk[k] edge at SS and -8.9 to
+11.1 ps at FF (``make lane-skew``, release 1.1 run), against ±35 ps.

The Liberty models of the hand-off views carry each clock port's insertion as its
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, counted from an ideal edge at the pin
because the chip's own driver comes on top. In the release 1.1 run's models (``make clock-arcs``,
the last step of ``make handoff``) the arcs equal the sinks' arrivals with the ports undriven. At
SS they are 204.2 to 267.4 ps for core_clk, 149.0 to 177.9 ps for lane_clk and 76.3 to 139.7 ps
for ring_clk. The clock report's latest sinks are later by the BUFx4 that the constraints put at
each clock pin, 31.0, 11.8 and 18.2 ps at SS and 11.0, 4.7 and 6.6 ps at FF.

Port budgets
------------

Each budget is the part of the clock period that the chip may spend outside the block, counted
from the clock's mean arrival at the block's registers (the plan, Budgets at the ports). The same
budgets hold in ``func``; in ``shift`` the scan ports and ``ring_in_*`` are timed against
``scan_clk`` at 10 ns, with input delays counted from a register's clock pin (the shift
constraints, ``dsc_encoder_shift.sdc`` of the views).

============  ===========================================================================
port          budget
============  ===========================================================================
pix_*         450 ps outside at the input, register at the pin
pix_ready     500 ps outside, from a register at the pin
ring_in_*     4 ns outside, at 10 ns
ring_out_*    5 ns outside, from a register
lane_*        within 35 ps of fclk[k] at SS and FF, 8 ps of it uncertainty
============  ===========================================================================

Resets
------

Each domain has its own active-low reset, taken in through a two-flop synchronizer for both edges,
with its clock running. The interface chapter gives what each reset does alone; in short:

============  =================  ============================================================
reset         minimum length     first access after the pin rises
============  =================  ============================================================
core_rst_n    16 core_clk        ``pix_ready`` is low until the 3rd ``core_clk`` edge
lane_rst_n    16 lane_clk        a ``pix_sof`` offered from the first ``core_clk`` cycle starts
                                 the next frame
ring_rst_n    8 ring_clk         a packet may begin at the 6th ``ring_clk`` edge
============  =================  ============================================================

The resets need no order. A core reset alone discards frames until a new parameter commit; a lane
reset alone drops the frame in progress and holds ``pix_ready`` low while its flush lasts, and
the core resumes at the next ``pix_sof``; a ring reset alone clears the staging registers while a
frame in progress continues.

Power
-----

At SS, on the bench's workload frame at 800 MHz, sign-off reads 114.1 mW, 65.8 mW of it in the
SRAM macros and 13.8 mW in the clock (release 1.1 run). The macros' share is an estimate from
their abstract models.

Misses that stand
-----------------

Release 1.1 is signed off, so no timing, electrical or layout miss stands. Setup passes in func
at SS, TT and FF (worst +8.1 ps at SS), and hold passes in both modes at every corner, the
tester's input budgets in shift included (worst +2.5 ps at FF in both modes). Slew, capacitance
and port buffers pass (worst slew 300.9 ps against 320).

The coded stream is not DSC 1.2a. It follows the coding chapter, whose prediction, rate control
and substream multiplexing are the design's own, with 64-bit mux words and no chunk sizing, so a
DSC 1.2a decoder cannot decode the lanes.

Test
----

16 scan chains run from ``scan_in[k]`` to ``scan_out[k]``: 14 in ``core_clk``, chain 14 in
``lane_clk`` and chain 15 in ``ring_clk``, each shifted by ``scan_clk`` at 10 ns with
``test_mode`` and ``scan_en`` at 1. The order of each chain is written by the flow to
``scan_chains.tsv`` beside the final database. In functional use ``test_mode`` and ``scan_en``
are tied to 0.

Views
-----

``make handoff`` (the default goal of ``make``) takes the final database and writes the views
into ``build/handoff/``:

====================================================  ================================================
File                                                  Contents
====================================================  ================================================
``dsc_encoder_SS.lib``, ``_TT.lib``, ``_FF.lib``      timing model at each corner, from the routed
                                                      block's parasitics and the func SDC
``dsc_encoder.lef``                                   abstract with pins and the occupied layers
``dsc_encoder_func.sdc``, ``dsc_encoder_shift.sdc``   each mode's constraints as resolved on the block
``dsc_encoder.gds``, ``.v``, ``.spef``                layout, netlist without physical-only cells,
                                                      and parasitics
``dsc_encoder_lane_skew_SS.rpt``, ``_FF.rpt``         the per-lane report of ``make lane-skew``
====================================================  ================================================

Each timing model is written with one corner loaded, since with several loaded a generated clock's
latency and a port's clock-to-output take the slow corner's delays. The models are written with the
ports undriven, because the timing-model writer would otherwise add the input driver's delay to
every arc from a port, clock ports included. The chip's own input drivers then come on top at
the top level. The clock insertion delay of each clock port is given in the model as its
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.

Each ``fclk[k]`` has one combinational arc from lane_clk, the clock of the lane data's arcs, so a
generated clock on the block's ``fclk[k]`` pin gives the top the data-to-fclk offset of the per-lane
report. The models carry no derate. As the only cell of a top with the func port constraints, they
agree with the flat block within 9 ps for setup at the inputs, 7 ps at the outputs, 11 ps for hold at
the inputs and 4 ps in the lane window. Hold at the outputs reads up to 22 ps (pix_ready), 16 ps (ring)
and 30 ps (scan_out) optimistic, since each output arc holds only the late delay. Under the chip's
derates the port budgets come from the block's sign-off timing (record of the hand-off views).

The SRAM macros have typical-only abstract models, so the clock tree arcs, whose sinks include the
macros' clock pins, and any arc of a path through a macro are estimates, as each model's comment
says. The GDS references the macro cells without their layout. The LEF blocks M1 to M9 over the
whole outline and does not depend on them.
