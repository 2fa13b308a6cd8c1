Full pass 1: the whole block through the clock tree and routing
===============================================================

Run: ``make place``, ``make cts`` and ``make grt`` at 8 threads, ``make route`` at 12 threads
(stopped in its second iteration), then ``make route ROUTE_END_ITERATION=0`` at 10 threads, on the
RTL of ``e627183`` (the frozen RTL) with the flow as committed up to ``115353d``. The pass was meant
to take the trial netlist through every stage however dirty, so that each check runs on the real
design.

Stages
------

==================  ==========  ========================================================
stage               time        result
==================  ==========  ========================================================
synthesis           8 min       145,120 cells, as at placement 2
floorplan           2 min       core 252.72 x 180.63 um, start utilization 56.03%
placement           about 35    22 min of global placement, then resizing and repair
clock tree          13 min      setup met, hold met with the 10 ps margin, 5,399 hold
                                buffers (both corners loaded, as the flow repairs)
global routing      36 min      no overflow; then repair: setup +0.014 ps, hold +10.0 ps,
                                155 more buffers and 111 more hold buffers
detailed routing    44 min      first iteration only (10 threads): 109,431 markers
final report        6 min       extraction and the flow's drop analysis; no GDS
==================  ==========  ========================================================

Three runs of the clock-tree stage failed before this one, each on a cause now fixed in the flow:
the tree builder stopped on the dont_touch forwarded-clock chains (``ODB-0370``, the chains are
now released before it and made dont_touch after); hold repair then stopped on the lane registers
(``RSZ-3009 insert_buffer failed on drvr_pin 'u_lane_tx.lane_data[4]$_SDFF_PP0_/QN'``), since with
both corners loaded the lane outputs read -123 ps of setup and -192 ps of hold against a strobe of
the other corner; the lane outputs are now left out of the flow's repair and judged by
``scripts/lane_skew.tcl`` one corner at a time; and with the lane registers still dont_touch their
scan chain's SI pins could not get hold buffers, so only the port buffers and the chains stay
dont_touch now.

Cells and area
--------------

==================  ========  ==============  ===========  ===========
database            cells     std-cell um2    utilization  hold buffers
==================  ========  ==============  ===========  ===========
floorplan           134,182   17,429          56.0%        0
placed              146,122   18,629          58.7%        0
clock tree          154,783   19,527          60.6%        5,399
global route        155,061   19,561          60.7%        5,510
==================  ========  ==============  ===========  ===========

Cells are standard cells without taps and fill (``openroad -python`` over each database); the
macros add 8,146 um2. The SLVT share at global route is 11.9% of 155,061 cells
(``make slvt``).

Global routing
--------------

The tool's own lines, before repair::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1003868        523266           52.12%             0 /  0 /  0
    M3             1355859        551618           40.68%             0 /  0 /  0
    M4             1042742        348720           33.44%             0 /  0 /  0
    M5             1092762        121547           11.12%             0 /  0 /  0
    M6              762907        125373           16.43%             0 /  0 /  0
    M7              873902          5884            0.67%             0 /  0 /  0
    Total          6132040       1676408           27.34%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1210444 um

Clock trees
-----------

``make clock-report`` on the clock tree's database (SS, placement parasitics, no derate)::

    mode   tree       clock       sinks     min ps     max ps    skew ps  result
    func   core_clk   core_clk    12106      321.2      426.8      105.6  FAIL
    func   lane_clk   lane_clk      407      215.8      256.5       40.7  pass
    shift  core_clk   scan_clk    12106      369.4      475.0      105.6  FAIL
    shift  lane_clk   scan_clk      407      524.8      565.5       40.7  FAIL

On the global-route database the core_clk flops lie between 356 and 396 ps (1st to 99th
percentile, median 378); the skew comes from the two ends. The earliest sinks are the
``u_param_regs.params`` registers behind the clock gate (321 to 352 ps), whose branch the tree
builder does not balance against the rest, and the latest are the macro clock pins (391 to
427 ps), hung on copies of their channel registers' leaf buffers. The insertion delay misses
350 ps on the median flop already; in shift mode scan_clk's spine adds about 48 ps to core_clk and
about 310 ps to lane_clk.

Lanes
-----

``make lane-skew`` on the clock tree's database, offsets of data from fclk at the pins::

    lane 0 at SS: data from -60.6 to -31.4 ps of fclk[0]
    lane 3 at SS: data from -60.4 to -28.1 ps of fclk[3]
    lane 0 at FF: data from -29.1 to -12.8 ps of fclk[0]
    lane 3 at FF: data from -29.4 to -10.2 ps of fclk[3]

The forwarded clock left about 45 ps after its data at SS: behind the three chain cells there were
one more buffer from synthesis and the flow's port buffer. With one cell taken out the data lay
within -42.8 to -12.1 ps at SS (a fail) and -19.4 to -1.2 ps at FF; with two, -24.6 to +4.3 ps at SS
and -9.2 to +8.0 ps at FF, both inside the window with its 8 ps of uncertainty. Two come out
ahead of detailed routing (``flow/route_pre.tcl``).

Scan
----

``make scan-sim`` on the clock tree's database: every chain shifts a pattern through and out,
``SCAN PASS: 16 chains`` (chain 15, the ring_clk chain: 389 flops, inverting, 602 bits checked,
0 wrong).

Sign-off on the global-route database
-------------------------------------

With no routed database, ``signoff run signoff/dsc_encoder.toml -D layout=5_1_grt`` ran the groups
that need none, each with its own ``--out``. Its lines::

    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 84 s
            note: compared only with scan_en = 0, test_mode = 0
    PASS  gatesim      24 of 24 items passed, 355 s
    PASS  rtl          7 of 7 items passed, 651 s
            note: not a full proof: 4 of 41044 compare points rest on 20000 random cycles
            (u_loop_core.ahead_state[340], u_loop_core.ahead_state[457], u_loop_core.ring_state[340] and 1 more)
    FAIL  crossings    1 of 2 items passed, 113 s
            fail unlisted/func: 390 crossings with no [[crossing]] entry
    PASS  placement    4 of 4 items passed, 17 s
    PASS  macros       15 of 15 items passed, 87 s
    FAIL  grid         6 of 7 items passed, 82 s
            fail pins: 11482 supply pins are on no net of their kind
    FAIL  routing      4 of 6 items passed, 62 s
            error rules: the layout holds no routed net
    N/A   antenna      the kit has no antenna rules

The crossings were then listed in the sign-off configuration, and a second run passes them
(``PASS  crossings    9 of 9 items passed``). The grid's unconnected supply pins are those of the
cells that repair added after the last ``global_connect``; the final stage connects them, which
only a run on the final database will show. size passes at 145,110 cells against 1.5 times the
locked 98,000. The timing group stopped on every check with ``extraction found no routed net``,
and power, IR drop, DRC and LVS need the routed database and GDS: none of them has run.

Own checks on the global-route database
---------------------------------------

``make own-checks CHECK_DB=...`` on a copy of the global-route database with the forwarded-clock
trim applied (no SPEF, placement parasitics):

    pass  scan-sim
    pass  scan-case-broken
    pass  xcheck
    pass  xcheck-fault
    pass  lane-skew
    pass  lane-case-tight
    FAIL  clock-report
    pass  clock-case-tight
    pass  slvt
    pass  slvt-case-tight
    pass  outline
    pass  flow-case-pin-side
    own checks: 11 passed, 1 failed

Each check's case with a bad input (a broken chain link, the reset simulation's planted fault, a
1 ps lane or clock limit, a 1% SLVT limit, a lane pin on the wrong edge) failed as it must. The
lane offsets are those of the trimmed clock tree's database above (SS -24.6 to +4.3 ps, FF -9.2 to
+8.0 ps); the clock report gives the figures of the clock tree's database, since global routing
did not change the tree.

Detailed routing
----------------

``make route`` at 12 threads (``-droute_end_iter 64``). Pin access and track assignment took about
4 minutes; the first iteration 35 minutes, with a peak of 44 GB of the machine's 47::

    [INFO DRT-0199]   Number of violations = 109431.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    671      0    474      0     40      0     16      0
    EOL                  0      0   3669      0    675      0    357      0     45      0     13      0      3
    Metal Spacing      228      0   8536      0   5011      0   2533      0    631      0     90      0     11
    NS Metal             0      0     24      0      8      0     16      0      0      0      1      0      0
    Recheck             26      0   8745      0   5676      0   1582      0    312      0     83      0     23
    Rect Only            0      0  23967      0   4661      0   2806      0   1799      0     14      0      0
    Short                0      3   6907    194   2309     46    731     51    221      5    105      1      1
    eolKeepOut           0      0  21304      0   2824      0   1739      0    204      0     31      0      9
    [INFO DRT-0267] cpu time = 06:40:34, elapsed time = 00:34:58, memory = 42095.13 (MB), peak = 43904.31 (MB)
    Total wire length = 965749 um.

The second iteration ran at about 6 minutes for each tenth of the block, with 1 to 2 GB of memory
left, so at that pace the 64 iterations could not end within the hours left for the run; the run was stopped
there. Most markers are on M2, where the cells' pins are reached. A second attempt with
``ROUTE_END_ITERATION=0`` at 10 threads ran the first iteration alone in 44 minutes (peak 43.8 GB)
and ended on the same 109,431 markers, so the router repeats itself at a different thread count. Its
database, with filler cells, is the dirty routed layout of this pass. The final stage's report
(fill, ``global_connect``, extraction with the platform's rules, the flow's drop analysis) then
ran on it in 6 minutes; the GDS step was not run.

On that extracted layout, in one corner a session:

``make lane-skew`` (6_final.odb with its SPEF)::

    lane 0 at SS: data from -21.4 to +6.7 ps of fclk[0]
    lane 3 at SS: data from -24.6 to +4.4 ps of fclk[3]
    lane skew SS: pass
    lane 0 at FF: data from -6.6 to +11.5 ps of fclk[0]
    lane 3 at FF: data from -10.8 to +7.7 ps of fclk[3]
    lane skew FF: pass

``make clock-report``, func mode::

    func   core_clk   core_clk    12106      303.2      405.1      101.9  FAIL
    func   lane_clk   lane_clk      407      194.9      233.8       38.9  pass

The flow's own static drop analysis (its default activity, fed over the block's M9 pins, not
sign-off's feed points or workload) reads a worst drop of 67.1 mV on VDD and 71.1 mV on VSS,
21.1 and 19.1 mV on average, against the 3% (about 19 mV) that sign-off will judge: a likely miss
that only sign-off's ir check can settle. The routed setup and hold at SS and FF were not read.

.. image:: 2026-12-23-full-pass-1.png

The picture (``scripts/layout_picture.py`` from that database's DEF) draws the outline, the cells
and fill as one grey field and the 14 macros; it does not draw the wires.

What failed or went unchecked
-----------------------------

- Detailed routing: one iteration only, 109,431 markers (see above); the final stage did not
  finish, so no GDS, no extraction and no routed timing, electrical, power, IR drop, DRC or LVS
  check has run, and the whole ``make signoff`` has not run.
- Clock trees: core_clk misses both its skew (105.6 ps) and insertion (426.8 ps) targets, and in
  shift mode core_clk (475.0 ps) and lane_clk (565.5 ps) miss insertion. Each is in
  ``signoff/pending``.
- Hold and setup were met only in the flow's own view, with both corners loaded and estimated
  parasitics.
- The lane window passes on the extracted dirty layout (own script); sign-off's port check has not
  run. The routing that it rests on has 109,431 markers.
- The flow's drop analysis reads 67 to 71 mV worst against about 19 mV; sign-off's ir has not run.
