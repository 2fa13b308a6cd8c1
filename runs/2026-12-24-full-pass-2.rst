Full pass 2: detailed routing of the whole block
================================================

Run: ``make route`` on the global-route database of full pass 1 (RTL ``e627183``; placement, clock
tree and global routing as recorded there), first at 12 threads with the flow of ``51c975d``, then
at 14 threads with the route stage of ``b5e5ba6``. Both ran to the stock 64 iterations at most.

The outline of full pass 1 was frozen in ``flow/floorplan.mk`` after its floorplan had run. With the
frozen core, ``flow/core_size.py`` writes the same die and core (``0 0 257.040 184.950`` and
``2.160 2.160 254.880 182.790``) and the inputs of placement, clock tree and global routing hash as
they did when those stages ran, so their stage keys were brought forward without running them again.

Route 1: double-width clock wires
---------------------------------

Markers after each iteration of detailed routing, from the router's own lines:

=========  =======  ==========  ====================================================
iteration  time     markers     of which
=========  =======  ==========  ====================================================
0          38 min   109,431     Rect Only 23,967 on M2, 4,661 on M3; eolKeepOut 21,304 on M2
1          59 min   41,132      Rect Only 21,139 on M2, 2,385 on M3, 2,160 on M4, 1,159 on M5
=========  =======  ==========  ====================================================

Every signal layer of ASAP7 from M2 up carries ``LEF58_RECTONLY``. The clock rule made after the
tree (``clock_double``) doubled width and spacing on M2 to M7, and a wire of double width that meets
a pin, a via or a thinner wire makes a shape that is not a rectangle. The router's report of the first
iteration lists 10,000 Rect Only markers (its cap for one kind), all of them on clock nets, and 7,126 of
its 10,000 metal spacing markers. The second iteration left nearly all of the Rect Only markers in
place, so the run was stopped in its third iteration.

The fix, in ``flow/route_pre.tcl``: ahead of detailed routing the clock rule takes each layer's own
width and keeps its double spacing. Global routing had reserved the wider tracks, so its guides hold.
The clock-tree step now makes the rule that way from the start (``flow/cts_post.tcl``), for the next
pass.

Route 2: clock rule at each layer's own width
---------------------------------------------

=========  =======  ==============  ====================================================
iteration  time     markers         of which
=========  =======  ==============  ====================================================
0          38 min   71,764          no Rect Only; eolKeepOut 20,430 on M2, Recheck 8,585 on M2
1          57 min   11,552          eolKeepOut 4,242 on M2; metal spacing 1,490 on M2, 1,990 on M3
2          45 min   9,476
3          about    683
           40 min
4 to 7     2 min    96, 72, 71, 71
           each
=========  =======  ==============  ====================================================

With 71 markers left, the router went on to its "stubborn tiles" iterations. Twelve minutes into
the eighth of those, 3 h 31 min after it started, the kernel's out-of-memory killer ended it. The
kernel log of that moment reads::

    Free swap  = 0kB
    Total swap = 25165820kB
    Out of memory: Killed process 13211 (openroad.bin) total-vm:75146800kB, anon-rss:48845976kB

So the router held 48.8 GB in memory and had filled the 24 GB of swap added to the machine's 47 GB
for the run, about 72 GB in all. The 48.9 GB that the router printed as its peak counts only what
stayed in memory. It had not written its database, so no routed database, GDS or routed sign-off
check exists from this run. What the 71 markers are was not read.
