Router memory: the same routing in 42.4 GB instead of 47.8 GB
===============================================================

In the whole run the detailed router peaked at 47,788 MB at 12 threads, of the machine's 48,327 MB,
and the machine went 2.2 GB into swap. Without swap the router would have been killed. Three trials
were run on copies of the whole run's route-stage input (``5_1_grt.odb``, ``5_1_grt.sdc``,
``route.guide`` and ``core_size.env``) with the flow of ``5393566``, whose ``flow/route_pre.tcl`` is
the one of ``577153e`` and ``5a84b01``. Each ran ``make route NUM_CORES=12`` on this machine, with
other work running beside it. The router prints its memory in MB of 2^20 bytes, and this record does
the same.

- Trial 1 used the whole run's recipe, with the repair and the router in one process on glibc's
  malloc. It was stopped at 50% of iteration 0, and glibc's ``malloc_info`` was read from the router
  at the start and at each 10% step.
- Trial 2 used the new recipe, with the repair in its own process and the router on jemalloc, through
  iterations 0 to 2 (``ROUTE_END_ITERATION=2``).
- Trial 3 used the new recipe on glibc's malloc (``ROUTE_MALLOC=/lib/x86_64-linux-gnu/libc.so.6``).
  It was stopped 4 minutes into iteration 1, when the machine began to swap.

Cause
-----

The router works on a checkerboard of workers, 7 by 7 gcells each in iteration 0. This die has 450
by 324 gcells, so it has 3,055 workers in four batches of 736 to 792. A finished worker keeps what it
routed and checked until the whole batch has ended, because results are written back one worker at a
time after the batch. The router has no option for the batch size. The memory follows the workers and
the die, not the thread count, which is why the README saw about the same peak at 10, 12 and 14
threads.

In trial 1, malloc's own figures show that this data is live. Between 10% and 20% of iteration 0,
the memory in use grew by 14,021 MB over 305 finished workers, about 46 MB each, while less than
0.9 GB sat free inside malloc. When the first batch ended, 24,325 MB came free and the second batch
used it again. At 50% only 929 MB were free.

================================  ========  ==============  ============
trial 1, iteration 0              RSS (MB)  in use (MB)     free (MB)
================================  ========  ==============  ============
first seconds of routing          8,485     4,293           2,092
10%                               16,664    13,691          872
20%                               30,535    27,712          871
30% (after the first batch)       35,540    9,025           24,325
50%                               37,169    35,968          929
================================  ========  ==============  ============

So the bulk of the peak is the router's own data, and no setting of glibc's arenas or trimming can
remove it. Two smaller parts come on top of it. The first is the process that the router shares with
the pre-route repair. After pin access that process held 3,972 MB in the whole run, against 2,135 MB
in a fresh process (trial 3). The second is glibc's malloc, which stores the same data in more memory
than jemalloc. On glibc the peak also rose again in iteration 1, by 690 MB in the whole run and by
550 MB within the first 4 minutes of trial 3. On jemalloc, iteration 1 stayed under the peak of
iteration 0.

Fix
---

Two changes lower the peak without changing what is routed.

- The pre-route repair runs in its own process (``flow/route_prepare.tcl``) and writes
  ``5_2_route_pre.odb``. Detailed routing starts in a fresh process (``flow/route_detail.tcl``) that
  loads this database and then sources ORFS's own ``detail_route.tcl``. Its ``load_design`` keeps a
  design that is already loaded. The repair wrote the same database, byte for byte, in all three
  runs of the new recipe (trials 2 and 3 and the guard test below).
- The router runs with jemalloc (``LD_PRELOAD``, Debian package ``libjemalloc2``, 5.3.0 here).
  jemalloc stores small objects with no per-chunk header, and it returns freed pages between batches.
  Early in iteration 1 of trial 2, jemalloc reported 22,972 MB allocated and 23,781 MB resident.

The Makefile stops the stage before the repair when jemalloc is missing. It also stops before detailed
routing when free memory and free swap together come to less than 44 GiB (``ROUTE_MEMORY_GIB``). The
new scripts are inputs of the route stage, so the next ``make`` routes again.

Results
-------

The router's own lines, whole run (one process, glibc):

.. code-block:: text

   [INFO DRT-0267] cpu time = 00:42:49, elapsed time = 00:03:36, memory = 3971.56 (MB), peak = 4092.42 (MB)
   [INFO DRT-0199]   Number of violations = 50247.
   [INFO DRT-0267] cpu time = 04:33:23, elapsed time = 00:24:14, memory = 45203.12 (MB), peak = 47097.90 (MB)
   [INFO DRT-0199]   Number of violations = 6697.
   [INFO DRT-0267] cpu time = 05:58:48, elapsed time = 00:31:38, memory = 43435.51 (MB), peak = 47788.09 (MB)
   [INFO DRT-0199]   Number of violations = 4623.
   [INFO DRT-0267] cpu time = 04:03:29, elapsed time = 00:21:52, memory = 42315.61 (MB), peak = 47788.09 (MB)

Trial 2 (repair in its own process, router on jemalloc):

.. code-block:: text

   [INFO DRT-0267] cpu time = 00:26:05, elapsed time = 00:02:34, memory = 1915.15 (MB), peak = 2032.80 (MB)
   [INFO DRT-0199]   Number of violations = 50247.
   [INFO DRT-0267] cpu time = 03:33:44, elapsed time = 00:21:34, memory = 4931.30 (MB), peak = 42382.55 (MB)
   [INFO DRT-0199]   Number of violations = 6697.
   [INFO DRT-0267] cpu time = 04:34:08, elapsed time = 00:25:03, memory = 4633.73 (MB), peak = 42382.55 (MB)
   [INFO DRT-0199]   Number of violations = 4623.
   [INFO DRT-0267] cpu time = 03:17:09, elapsed time = 00:19:48, memory = 4415.30 (MB), peak = 42382.55 (MB)

Trial 3 (repair in its own process, router on glibc):

.. code-block:: text

   [INFO DRT-0267] cpu time = 00:35:14, elapsed time = 00:03:58, memory = 2134.89 (MB), peak = 2256.39 (MB)
   [INFO DRT-0199]   Number of violations = 50247.
   [INFO DRT-0267] cpu time = 03:48:16, elapsed time = 00:24:19, memory = 40959.80 (MB), peak = 43518.48 (MB)

=========================================  ==================  ==================  ==================
router, 12 threads                         whole run           trial 3             trial 2
=========================================  ==================  ==================  ==================
processes, malloc                          one, glibc          two, glibc          two, jemalloc
memory after pin access (MB)               3,972               2,135               1,915
memory at the start of routing (MB)        6,420               4,591               3,182
peak of the first batch (MB)               35,792 (a)          33,782              31,711
peak of iteration 0 (MB)                   47,098              43,518              42,383
peak of iteration 1 (MB)                   47,788              over 44,068 (b)     42,383 (c)
markers after iterations 0, 1, 2           50,247, 6,697,      50,247              50,247, 6,697,
                                           4,623                                   4,623
wire length after iterations 0, 1, 2 (um)  930,887, 926,840,   930,887             930,887, 926,840,
                                           926,034                                 926,034
elapsed, iterations 0, 1, 2                24:14, 31:38,       24:19               21:34, 25:03,
                                           21:52                                   19:48
CPU, iterations 0, 1, 2                    14 h 36 min         3 h 48 min for 0    11 h 25 min
peak RSS by ``time`` (kB)                  48,935,004 (d)                          43,399,732
=========================================  ==================  ==================  ==================

(a) Trial 1, the same recipe as the whole run.

(b) When the trial was stopped, 4 minutes into iteration 1.

(c) The peak stands from iteration 0. Iteration 1 reached 42,255 MB (sampled every 5 s) and
iteration 2 reached 31,822 MB.

(d) Over all eight iterations.

Trial 2 printed the same lines as the whole run from reading the design to the start of detailed
routing, apart from times and memory. This includes the guide count, pin access, the region queries
and track assignment. It also matched the pre-route repair's lines, the progress lines with their
marker counts, the marker tables by type and layer, and the wire length and via count by layer after
each of its three iterations. Trial 3 matched the same lines through iteration 0. In trial 2
``make route`` took 1 h 14 min in all. The repair took 3 min of that, and fill cells and the copies
took less than half a minute.

At its peak the trial 2 router held 42,383 MB of the machine's 48,327 MB. That leaves 5,944 MB for the
system and everything else on a machine without swap.

Not checked
-----------

- Iterations 3 to 7 were not run with the new recipe. In the whole run they stayed under the peak of
  iteration 1, and in trial 2 iteration 2 stayed under 31.9 GB. The final routed database was therefore
  not compared with the whole run's.
- Only 12 threads and this machine's jemalloc 5.3.0 were tried.
- All three trials ran with other work on the machine. In trial 2, MemAvailable went as low as 2.5 GB
  and up to 0.9 GB of swap was in use, so the times are rough. A run on an idle machine without swap
  was not made.
- The two guards were run alone on a copy of the tree. A missing jemalloc stopped the stage at once.
  With ``ROUTE_MEMORY_GIB=999``, the stage stopped after the repair and before detailed routing.
