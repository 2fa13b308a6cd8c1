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

Signals route on M1 to M7 only. M8 and M9 carry nothing but the supply, so the chip may route
over the block on M8 and above only where it keeps clear of the block's M8 and M9 straps.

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

The block's supply pins are its M9 straps: 1.6 um wide, one VDD and one VSS strap in every 20 um,
running north to south over the whole core. The chip's bump grid is expected to meet them on a
40 um grid for each rail, and sign-off's drop analysis is fed there: VDD on every other VDD strap
at y = 20, 60, 100, 140 and 180 um, VSS on every other VSS strap at y = 40, 80, 120 and 160 um
(58 points in all, in the ``[power.sources]`` table of the sign-off configuration, written by
``scripts/power_sources.py`` from the floorplan database). The static drop is to stay within 3%
of 0.63 V at SS on each rail. A bump grid that meets fewer straps, or a coarser one, gives more
drop than sign-off saw.

Clocks
------

``core_clk`` (1.25 ns), ``lane_clk`` (1.6 ns) and ``ring_clk`` (10 ns) each enter through a root
clock mux that passes ``scan_clk`` when ``test_mode`` is 1. Each lane's ``fclk[k]`` leaves with
its data, edge aligned, within 35 ps of it at the pins; the adapter samples on the edge that
launched each bit. The port budgets of the plan chapter count from each clock's mean arrival at
the registers, so the chip's clock at the pin may be taken as ideal to that extent.

Insertion delay from the pin at SS on the routed and extracted block (``make clock-report``, no
derate; record full pass 3). ``ring_clk`` has no insertion limit and is not in the report; its
leaves sit about 190 ps from scan_clk in shift in this pass (sign-off's worst hold path).

==========  ======  ==================  =========
clock       mode    insertion           skew
==========  ======  ==================  =========
core_clk    func    262.0 to 316.6 ps   54.6 ps
lane_clk    func    155.9 to 176.6 ps   20.7 ps
scan_clk    shift   283.3 to 337.9 ps   54.6 ps (core_clk tree)
scan_clk    shift   260.6 to 281.3 ps   20.7 ps (lane_clk tree)
==========  ======  ==================  =========

The Liberty models of the hand-off views carry each clock port's insertion as its
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. For core_clk these read 215.8 and 227.7 ps
at SS in full pass 3's models, below the clock report's 262.0 to 316.6 ps. The difference has not
been explained yet, so a chip should balance to the clock report's figures until it is. A new pass will change these figures, since
the scan_clk chain to the ring_clk root is still to be matched (the plan's clocking section).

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
====================================================  ================================================

Each timing model is written with one corner loaded, since with several loaded a generated clock's
latency and a port's clock-to-output take the slow corner's delays. The models are written with the
ports undriven, because the timing-model writer would otherwise add the input driver's delay to
every arc from a port, clock ports included. The chip's own input drivers then come on top at
the top level. The clock insertion delay of each clock port is given in the model as its
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.

The SRAM macros have a typical view only, so every figure of a path through a macro in these models
is an estimate.
