Whole run of ``25e5e79``, stopped before detailed routing
==========================================================

Run: ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=12`` in a fresh clone of ``25e5e79`` whose
``build/`` was an empty folder and which had the locked limits beside it, started at 08:09:50 UTC.
The commit is release 1.1 (``948e8de``) with the CI and document commits after it and one change to
the sign-off configuration: the crossing entry of the rate-buffer pointers names the two Gray
pointers alone, and the binary pointers' top bits (``write_pointer[8]``, ``sent_pointer[8]``),
which synthesis merges with the Gray pointers' top bits, stand in an entry of their own. The RTL,
constraints and flow are release 1.1's.

The run was stopped at 10:51:48, 2 h 42 min in, once the pre-route repair had written
``5_2_route_pre.odb`` and detailed routing had started. On this machine every stage took 1.5 to 2
times as long as in the release 1.1 run (placement 87 min against 49.5), with up to four simulation
processes beside it, so the whole run would have needed about seven hours, and it was stopped to
free the machine. It has no sign-off verdict.

Stages
------

=====================  ==========  =====================================================================
stage                  time        result (the stage's own lines)
=====================  ==========  =====================================================================
synthesis              13.7 min    ``1_2_yosys.v`` byte-identical to release 1.1's (sha1 ``95ba5175``)
floorplan              2.9 min     257.04 x 184.95 um die
placement              87.2 min    ``Found 42 fanout violations``, ``Inserted 93 buffers in 56 nets``
clock tree             17.6 min    ``Clock tree: 0 registers moved off trunk nets``
global route           30.5 min    no overflow on M1 to M7; setup repaired to +40.0 ps; 343 hold
                                   endpoints, 287 hold buffers
pre-route repair       about 10    17 slew buffers in 10 nets; 16 hold buffers in func; in shift 550
                       min         endpoints and 551 buffers
detailed routing       stopped     started at 10:51, stopped within a minute
=====================  ==========  =====================================================================

Every count above equals the release 1.1 run's.

Crossings on the pre-route database
-----------------------------------

``signoff run signoff/dsc_encoder.toml --only crossings -D layout=5_2_route_pre --out
build/signoff/crossings -j 8 -v`` in the same clone, 3 min::

   PASS  crossings    10 of 10 items passed, 179 s
           pass unlisted/func: 0 crossings with no [[crossing]] entry
           pass synchroniser/g_slice[*].u_rate_buffer.write_gray: 32 crossings
           pass synchroniser/g_slice[*].u_rate_buffer.write_pointer[8]: 4 crossings
           pass synchroniser/g_slice[*].u_rate_buffer.core_flush_request: 12 crossings
           pass synchroniser/u_param_regs.commit_request_q: 5 crossings
           pass qualified/u_param_regs.staged: 333 crossings
   figures: crossings=390

The Gray entry takes the 32 crossings of bits 7 to 0 of the four Gray pointers, and the new entry
the four top bits, one for each pointer, so no bit of a binary pointer below the top one is
permitted. The pre-route database holds the netlist that detailed routing routes. In the release
1.1 run, whose stages up to here gave the same counts, the stages after it swapped threshold
voltages (cells of the same outline and pins), found nothing for the ECO stage to mend and added
fill, so the routed block's crossings would be these. That is reasoned from that run, not run here,
and no routed database of this commit exists.

What was not run
----------------

- Detailed routing, both ECO stages, the final step, sign-off and the own checks.
- The crossings check on a routed database with the narrowed entries.
- No fault was planted to show the narrowed entry failing on a binary pointer bit.
