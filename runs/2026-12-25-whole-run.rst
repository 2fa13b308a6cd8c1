The whole run: ``make signoff`` from a clean checkout
=====================================================

Run: ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=12`` in a fresh clone of ``577153e`` whose
``build/`` was an empty folder, started at 07:58 UTC. RTL of ``d560136`` (unchanged since), flow of
``577153e``. Every stage ran from nothing: synthesis, floorplan, placement, clock tree, global route,
detailed routing with its pre-route repair, the threshold-voltage ECO, the final step, then
``signoff run signoff/dsc_encoder.toml --record`` with every check and ``make own-checks``. It is the
first run of the clock-tree stage with ``23d474b`` (supplies connected after the spine stages) and
``41f6398`` (the shift port budgets at the tree's hold repair), and of the pre-route repair's slew
margin (``97145f0``).

The run stopped once. After detailed routing had ended at 11:17, the threshold-voltage ECO ended on
an OpenSTA assertion (``Properties::getProperty(PathEnd*)``, signal 6) in its hold step, after its
slew step had swapped cells: the script read a path's end point after swaps had freed the paths that
``find_timing_paths`` had returned. ``5a84b01`` reads every end point before the first swap and
changes nothing else. The clone was brought to ``5a84b01`` and the same ``make signoff`` command was
started again at 11:32 in the same ``build/``. The flow's stages are keyed by the content of their
inputs, and ``flow/eco_vt.tcl`` is an input of the ECO stage alone, so make ran the ECO, the final
step and sign-off, and kept synthesis to detailed routing, whose inputs are the same in ``5a84b01``
as in ``577153e``. Detailed routing at a fixed thread count gives the same result each time, so a
clean run of ``5a84b01`` would have built the same databases up to the ECO; that was not run.
The figures below are this run's, and the README's come from it.

Stages
------

The whole run took 4 h 43 min, from 07:58 to 12:41 UTC, with the stop and the restart between 11:17
and 11:32 inside it.

=====================  ==========  =========================================================================
stage                  time        result (the stage's own lines)
=====================  ==========  =========================================================================
synthesis              5.8 min     (Yosys 5 min 27 s)
floorplan              1.1 min     outline 257.04 x 184.95 um
placement              35 min      global placement 22 min, repair 11 min
clock tree             18 min      repair to setup -41.1 ps and hold +10.0 ps in func and in shift (3,503 +
                                   924 hold buffers); after legalization setup -41.8 ps, hold +3.7 ps
global route           38 min      no overflow, 1,165,440 um; repair left setup at -45.0 ps
detailed routing       1 h 41      pre-route repair 3.2 min (setup -33.7 ps on placement estimates, hold
                                   +4.1 to +10.0 ps in both modes, 1 slew buffer, 15 + 6 hold buffers);
                                   0 markers after eight iterations, peak 47.8 GB at 12 threads
threshold-voltage ECO  4.6 min     53 swaps (52 for slew, 1 for hold); on extracted wires func setup -48.8 ps, func hold -0.5 to
                                   +1.0 ps, shift hold -22.5 ps before and after
final step, GDS        8.2 min
sign-off               32 min      SIGNOFF FAIL: slack open (setup), electrical failed on its pending row
own checks             24 min      12 of 12 pass
=====================  ==========  =========================================================================

The ECO's shift figure counts the tester's budgets from the scan_clk arrival at one register that
the ECO's OpenROAD run took as the mean (``u_front.u_input.issue_rgb[45]``, 165.9 ps at FF), and
so reads ``ring_in_data`` into the ring_clk staging registers at -22.5 ps. Sign-off's mean scan_clk arrival at
FF is 187.9 ps, 22.0 ps later, and it passes the same paths; its worst shift hold is +1.6 ps at an
SRAM input. The ECO made no swap for shift hold: on the worst path every cell but the port buffer
``input804`` (LVT) is in RVT already, and that buffer was not swapped; why was not looked into. The
reading above put the gap down to the flow's choice of reference register. The later record of the
shift reference shows that choice was sound: the 165.9 ps is an early, derated arrival, and the gap
came from the ECO's SPEF read without a corner and from the clock-tree stage's 30 ps of hold
allowance, carried in every later SDC. Read the fixed way, the ECO on this run's routed database
reads ``ring_in_data`` hold at +3.4 ps, as sign-off does.

Detailed routing at 12 threads (the router's own lines):

=========  =======  =============  ============
iteration  time     markers        peak memory
=========  =======  =============  ============
0          24 min   50,247         47,098 MB
1          32 min   6,697          47,788 MB
2          22 min   4,623
3          12 min   110
4 to 7     2 min    11, 3, 3, 0
=========  =======  =============  ============

The stage's own ``Peak memory`` line reads 48,935,004 KB (46.7 GiB); a log of ``free`` every 30 s
read 48.3 GB in use and 2.2 GB of swap at the most. Full pass 5 peaked at the same figure at 12
threads and pass 6 at 10, so the aim of several GB free without swap is not met at any thread count
tried.

Sign-off
--------

``signoff run signoff/dsc_encoder.toml --out build/signoff/dsc_encoder -j 12 --record`` took 32
minutes (11:45 to 12:17). Its verdict is SIGNOFF FAIL: setup in func at SS is open at -48.8 ps,
and the electrical check failed only on its pending row, under which nothing failed any more (slew is
closed, below). The lock check was not applicable in the clone, which has no locked limits beside
it; in the working checkout ``signoff run ... --only lock`` passes (2 of 2 items). The run's
``--record`` wrote ``runs/signoff.csv``, the figures that later runs' record check compares with;
that file is committed as the tool wrote it. The tool's own lines (the lock line's reason is given
in brackets in other words, since it names a folder outside this repository):

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         [the tool's reason names the locked limits' folder, which the clone did not have beside it]
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 73 s
            note: the design has 129147 of the 290000 cells planned
    PASS  placement    4 of 4 items passed, 77 s
    PASS  structure    6 of 6 items passed, 87 s
    PASS  design       14 of 14 items passed, 115 s
    PASS  crossings    9 of 9 items passed, 174 s
            note: crossings inside fakeregfile_128x64, which takes unrelated clocks, are not seen
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  equiv        6 of 6 items passed, 207 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  bench        17 of 17 items passed, 213 s
    PASS  coverage     3 of 3 items passed, 243 s
            note: 4 points in constant functions, or in code that constants switch off, are not counted
    PASS  grid         7 of 7 items passed, 475 s
    PASS  lvs          7 of 7 items passed, 628 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeregfile_128x64, fakeregfile_64x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  mutants      2 of 2 items passed, 810 s
            note: survivor 16 (all): rtl/dsc_entropy_coder.sv:67: u_substream_mux.g_coder[1].u_coder.head_q[22] stuck at 0 (Yosys's $dff, pin Q, bit 22 of 32)
    FAIL  electrical   13 of 14 items passed, 862 s
            fail pending/*: nothing fails under the pending row dsc_encoder:electrical: remove the row
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 862 s
    OPEN  slack        35 of 36 items passed, 866 s
            fail setup/func/SS: -0.048757 ns (at least 0), u_loop_core.p_residual[51]$_DFF_P_/QN to u_loop_core.ring_state[370]$_DFF_P_/D; 202 of 27177 endpoints miss, by 3.712 ns in all [open: pass 6 with the threshold-voltage ECO: setup func SS -74.5 ps at 212 of 27,177 endpoints (-6.50 ns in all), all in the loop core, worst u_loop_core.p_residual[77] to ring_state[389] through the rate-control arithmetic (about 35 cells, 1.21 ns of data path against the 1.25 ns period, nearly all SLVT); four attempts missed (tree arrival, rebuilt flow, leaf moves, sizing on the routed block, which could not be rerouted); hold passes in both modes]
            note: paths that touch fakeram_256x128, fakeregfile_128x64, fakeregfile_64x64 are estimates: the timing views are typical only
            note: the worst paths are in /var/cache/scheat/whole-build/signoff/dsc_encoder/timing/MODE/CORNER/setup.rpt and hold.rpt
    PASS  corners      11 of 11 items passed, 867 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  macros       15 of 15 items passed, 947 s
    PASS  gatesim      24 of 24 items passed, 967 s
    PASS  power        5 of 5 items passed, 1024 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeregfile_128x64, fakeram_256x128, fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  drc          3 of 3 items passed, 1134 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeregfile_128x64, fakeregfile_64x64
            note: the deck ran on 99 of the die's 494 windows; --seed draws others
            note: 123945 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 1447 s
            note: static, with ideal supplies: VSS at the 24 points of power.sources; VDD at the 35 points of power.sources
    PASS  constrained  19 of 19 items passed, 1447 s
            note: timed by set_max_delay alone, with no port budget: core_rst_n, lane_rst_n, ring_rst_n
    PASS  exceptions   3 of 3 items passed, 1448 s
            note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/dsc_encoder_func.sdc:57 from constraints/dsc_encoder_func.sdc:50, constraints/dsc_encoder_func.sdc:59 from constraints/dsc_encoder_func.sdc:50
    PASS  clocks       16 of 16 items passed, 1448 s
    PASS  sdc          24 of 24 items passed, 1448 s
    PASS  rtl          7 of 7 items passed, 1598 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: not a full proof: 4 of 41236 compare points rest on 20000 random cycles (u_loop_core.ahead_state[340], u_loop_core.ahead_state[457], u_loop_core.ring_state[340] and 1 more)
    PASS  routing      6 of 6 items passed, 1968 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_pixel_rate_mpix=2400 synth_cells=1.4027e+05 die_area_um2=47540 core_area_um2=45649 cell_area_um2=18957 wire_length_um=9.2613e+05 power_mw=120.09 period_ns=1.25 setup_slack_ns=-0.048757 hold_slack_ns=0.001583 timed_endpoints=54542 exceptions=18 excepted_endpoints=956 max_delays_ns=1.25 multicycles=-1
    SIGNOFF FAIL dsc_encoder (not signed off): 25 passed; failed: electrical; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The electrical check alone, ``signoff run signoff/dsc_encoder.toml --only electrical --out
build/signoff/electrical``, on the same final database and with the electrical row taken out of the
pending list, passed: ``PASS  electrical   13 of 13 items passed, 469 s``. Its worst slew was that
of the whole run, 298.1 ps at ``place39155/A`` (SS) and ``_179760_/A2`` (FF), against 320 ps.

Each class against full pass 3
------------------------------

Full pass 3 was the first pass in which every check ran on a routed block. Its misses are the classes
of the closure; the second column is the whole run's.

====================  ==================================================  ======================================================
class                 full pass 3                                         whole run
====================  ==================================================  ======================================================
IR drop (at most 3%)  VDD 16.77% (106 mV at ``u_rate_ram_3``), VSS        pass: VDD 2.14% (13.5 mV), VSS 2.87% (18.1 mV at
                      13.49%                                              ``u_rate_ram_3`` of slice 1)
DRC                   144 M6.W.2 markers in 99 of 494 windows             pass: no marker outside the 17 rules that stock
                                                                          blocks break, on 99 of 494 windows
routing               50 router markers after eight iterations; sign-off  0 router markers after eight iterations; sign-off
                      5, two of them shorts                               0 violations, 0 shorts, 0 opens
LVS                   fail (the two shorts)                               pass
hold, shift           -79.1 ps SS, -63.2 TT, -57.6 FF (295, 286, 286      pass: +23.2 ps SS, +12.6 TT, +1.6 FF
                      endpoints), ring_clk to core_clk
hold, func            pass                                                pass: +3.6 ps SS, +11.8 TT, +1.6 FF
setup, func SS        -7.3 ps, 23 of 27,044 endpoints, -67.6 ps TNS       **-48.8 ps**, 202 of 27,177 endpoints, -3.71 ns TNS
clock slew (TT)       69.5 ps at 4 clock pins (limit 60)                  pass: 44.5 ps at most, over 12,947 clock pins
signal slew           31 pins over 320 ps at SS, worst 446 ps             pass: 298.1 ps at most (SS and FF)
                      (``test_mode`` at the clock muxes)
port buffers          11 scan ports reach logic unbuffered                pass: 0 ports without a buffer
power (SS, workload)  121.0 mW                                            120.1 mW (the SRAMs' share an estimate)
====================  ==================================================  ======================================================

Every other check passes: size (129,147 logic cells of 290,000 planned; 140,269 synthesized),
placement, structure, design, crossings, equiv, rtl, bench, coverage, mutants (one survivor, listed),
grid, macros, gatesim (24 of 24), parasitics, corners, constrained, exceptions, clocks, sdc, and the
goals (pixel rate 2,400 Mpixel/s against at least 2,400; die area 47,539.5 um2 inside 47,539 to
47,540).

Against pass 6, whose routed database this run replaces as the best one: setup is 25.7 ps better
(-48.8 against -74.5 ps, TNS -3.71 against -6.50 ns), slew is closed (298.1 ps against 320.4), and
hold at FF is 1.6 ps in both modes against +5.2 and +3.0 ps. The clock tree now repairs hold in
shift with the tester's budgets, so the pre-route repair found only 6 shift endpoints to mend
against pass 6's 442.

Own checks
----------

``make own-checks`` ran after sign-off, 24 minutes (12:17 to 12:41), and every one of the twelve
passed (its summary: ``own checks: 12 passed, 0 failed``):

=====================  ==========================================================================
check                  result
=====================  ==========================================================================
scan-sim               16 of 16 chains shift through on the final netlist
scan-case-broken       sees exactly one failing chain, as it must, in a copy with one link of chain 0
                       broken
xcheck, xcheck-fault   the four-state reset simulation passes, and fails, as it must, on a copy of
                       the RTL with a known reset bug
lane-skew              lanes -23.4 to +3.1 ps at SS and -9.9 to +7.4 ps at FF of their fclk edge,
                       against ±35 ps
lane-case-tight        fails, as it must, with its limit tightened to 1 ps
clock-report           core_clk 254.9 to 320.2 ps in func and 272.3 to 337.5 ps in shift, 65.3 ps
                       of skew; lane_clk 154.9 to 180.0 ps in func and 283.0 to 308.1 ps in shift,
                       25.1 ps (limits 350 and 80 ps)
clock-case-tight       fails, as it must, with its skew limit tightened to 1 ps
slvt                   12.9% of 150,892 cells (19,399 SLVT), against 32%
slvt-case-tight        fails, as it must, with its limit at 1%
outline                core 252.72 x 180.63 um, aspect 1.399, start utilization 54.97%
flow-case-pin-side     rejects, as it must, a copy with one lane pin on the wrong edge
=====================  ==========================================================================

The core_clk skew is 65.3 ps where pass 6 read 49.6 ps on full pass 5's tree: this run built the tree
again from its own placement.

Setup
-----

The worst path starts at ``u_loop_core.p_residual[51]`` and ends at ``ring_state[370]``: 37 cells
after the launching flop, 32 of them SLVT, and 1.22 ns of data path (0.282 to 1.505 ns) against the
1.25 ns period, less 30 ps of uncertainty and 33 ps of setup time, with 27 ps given back by clock
reconvergence. The one stage on it that stands out is ``_158142_``, an AOI221x1 in SLVT driving 14.9
fF (a slew of 218 ps and 95 ps of delay) into the buffer ``place28100``; AOI221 has no stronger size
in the library. All 202 failing endpoints are in the loop core. The attempts before this run (tree
arrival in full pass 3, the rebuilt flow of full pass 4, leaf moves in full pass 5, sizing on the routed
block in pass 6) stand as recorded; this run is the flow of pass 6 run whole and reached -48.8 ps
without aiming at the path. What limits it is the length of the path itself, 37 cells almost all in
the fastest threshold voltage, in the netlist that the one RTL change since freeze resynthesized.
