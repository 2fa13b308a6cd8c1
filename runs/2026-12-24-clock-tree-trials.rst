Clock tree trials on the placed block
=====================================

Full pass 1 missed the clock targets: core_clk 321 to 427 ps with 105.6 ps of skew in func at SS on
the clock tree's database, 475 ps in shift, and lane_clk 566 ps in shift, against 80 ps of skew and
350 ps of insertion delay. Its paths showed three causes:

- the tree builder hangs a clock gate on its own small branch and balances it by level only, so the
  333 params registers behind the gate were clocked about 55 ps before the other flops;
- the macro clock pins (25 fF each) hung on their channel registers' leaf or on a copy of it, and
  came 15 to 30 ps after the flops, slowing the flops of that leaf too;
- placement repair had buffered scan_clk as a signal (BUFx2 and BUFx3 over 200 um), so the lane
  root mux got scan_clk 350 ps after the pin.

Trials A to K ran the tree builder on the placed database of full pass 1 (RTL ``e627183``) in a
scratch copy of the clock-tree stage (the stage's own steps and hooks, 2 threads, no timing repair),
each changing only what its row says from the row it names. Figures are the project's clock report
(``scripts/clock_report.tcl``, SS, placement parasitics, over every register and macro clock pin),
min to max arrival in ps with the skew after it. A and the pass agree to 0.1 ps.

===== ================================================ ======================= ====================== ================= ================
trial change                                           func core_clk           func lane_clk          shift core_clk    shift lane_clk
===== ================================================ ======================= ====================== ================= ================
A     pass 1's settings (LVT buffers)                  321.2-426.8 (105.6)     216.0-257.0 (41.0)     369.4-474.9       524.9-566.0
B     A, SLVT buffers                                  293.5-380.5 (87.0)      186.5-218.2 (31.6)     341.6-428.6       495.5-527.1
C     B, a BUFx16f per macro pin on its leaf's         277.8-348.4 (70.6)      188.8-210.8 (22.0)     293.9-364.5       328.7-350.7
      input net; gate copies (ICGx3, 24 registers)
      on the same nets; scan_clk spine of BUFx12f
      every 45 um from one buffer at the pin
D     C, 12 registers a copy; spine BUFx16f every      277.8-341.2 (63.4)      188.8-210.8 (22.0)     302.9-366.4       330.9-352.9
      80 um, one trunk
E     D, ICGx4; spine every 60 um                      277.8-338.3 (60.5)      188.8-210.8 (22.0)     312.7-373.2       337.4-359.4
F     E, a chain of its own to each mux, BUFx24        277.8-338.3 (60.5)      188.8-210.8 (22.0)     321.0-381.4       355.1-377.1
      every 120 um
G     F, BUFx16f every 90 um                           277.8-338.3 (60.5)      188.8-210.8 (22.0)     298.2-358.7       318.0-340.0
H     G, leaf clusters of 12 within 30 um              270.9-350.7 (79.7)      186.5-209.8 (23.2)     291.3-371.0       315.8-339.0
I     G, leaf clusters of 16 within 40 um              276.8-364.4 (87.6)      168.9-199.9 (31.0)     297.2-384.8       298.2-329.2
J     G, gate copies two levels up                     252.6-355.5 (102.9)     188.8-210.8 (22.0)     273.0-375.9       318.0-340.0
K     G, BUFx16f root buffer                           274.3-334.6 (60.3)      170.1-191.1 (21.0)     294.4-354.7       299.4-320.4
===== ================================================ ======================= ====================== ================= ================

In E the gated registers still came last (338.3 ps, against 333.2 for the latest plain flop and
317.3 for the 99th percentile); smaller clusters (H, I) added a level and spread the leaves, and
copies two levels up (J) clocked some gated registers 25 ps early. A long spine segment costs more
in wire than a buffer saves (F against G).

K is what the flow now does (``flow/backend.mk``, ``flow/cts_pre.tcl``, ``flow/cts_post.tcl``),
with the spine's nets routed as clocks under the tree's non-default rule as well. Run W took those
files, as committed in ``59e3986``, through the flow's own clock-tree stage (``do-cts``, 2 threads,
31.7 minutes) on the same placed database, timing repair included. The clock rule still doubled the
wire width then; ``545e828`` later kept only its double spacing (record full pass 2), which W did not
see:

=============================  ===================  ===================
figure                         full pass 1, tree    run W
=============================  ===================  ===================
setup, flow's two corners      +0.02 ps             +0.05 ps
hold, both corners             +10.0 ps             +10.0 ps
hold buffers                   5,399                4,467
core_clk func (skew)           321-427 (105.6)      274.3-334.3 (60.0)
lane_clk func (skew)           216-257 (41.0)       170.0-190.3 (20.3)
core_clk shift                 369-475              283.6-343.5
lane_clk shift                 525-566              276.4-296.7
clock report                   FAIL                 pass in both modes
=============================  ===================  ===================

The lane window on W's database, before the route stage trims the forwarded-clock chains, is
-60.5 to -27.9 ps at SS and -29.6 to -10.1 ps at FF, as full pass 1's was at this stage
(``scripts/lane_skew.tcl``, placement parasitics).

What went unchecked: all of this is at placement parasitics. None of it has been routed; full pass 1's
extracted figures came out about 20 ps below its tree-stage ones, which the next pass has to show
again. The params gate stands in 36 copies and the staging gate in 28, which load their enable nets;
repair met setup on them here. Sign-off's structure, equiv and crossings checks pass on W's database
(``signoff run --only equiv,crossings,structure`` with the layout set to it: 6, 6 and 9 items). The
spine's chains are not matched in delay, which the plan's decision on scan_clk (one balanced spine)
asked for; with no chain across a domain no shift path runs between two roots, and the plan now
says so.
