Design review
=============

The plan was reviewed before design work, in review passes that had no part in writing it and were
given only the requirements and the plan. They worked concrete cases through it and reported the faults
they could show, each with its failing case. A second round of cases (C1 to C5) was found later by
reading the plan and the requirements. A third round (L1 to L4) reviewed the change to the loop
core made after the first loop estimate, with the requirements and the plan only. A fourth round
(V1 to V4) reviewed the loop retime after freeze (``221f7f6``) with the requirements, the plan and
the change, worked cases through it and compared the old and new loop cores in simulation and by
proof. A fifth round (V5 to V8) reviewed the retime as it went back into the RTL with the new history
levels, the rate-control rewrite and the left sample in the state (``0676a02`` to ``404dcd2``),
against release 1.0, by proof and by about 9.3 million groups of differential simulation. The table keeps each finding, its fix and the test or run
that covers it. Bench runs are named as in ``design.json``; ``flow`` runs are recorded in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Both slices' chunks sent in turn over all four lanes: at 12 bpp a slice must hold a whole
       23,040-bit chunk while the other's is sent, more than its 16,384-bit buffer.
     - serious
     - Each slice has its own lane pair and its rate buffer drains whenever it holds a word.
     - bench ``test=coding`` (cases ``halves`` and ``lowbpp``); the rate buffer's overflow
       assertion; model peak of 34 words in ``halves``
   * - R2
     - The size-to-QP loop starts only after the reconstruction chain, so QP(n) to QP(n+1) is one
       serial path far over two stages.
     - serious
     - One budget for both loops; terms that need no left pixel, residual or size move ahead of
       the loop; sizes from the unquantized residual; carry-save sums into compares; every QP a
       group can lead to decoded beside the size compares, which only choose among them.
     - ``scripts/loop_stages.tcl`` in the loop stages and loop retime records: the whole run's
       routed block has L1 at -5.8 ps and L2 at -48.8 ps at SS. The retime is in the RTL since
       ``404dcd2`` with the new history levels; with the flow of ``b0161f8`` it places at L1
       +58.3 ps and L2 +53.9 ps and closes the tree's and global route's repairs at +40.3 and
       +40.0 ps; routed with that flow, sign-off's slack check reads setup +19.6 ps (loop retime
       record). The whole run of ``9c0bec8`` (RTL ``25ccd62``, record of the whole run of the loop
       retime) covers it now: sign-off reads setup +12.4 ps at SS in func, +21.5 at TT and +19.7 at
       FF, and the loop core no longer holds the block's worst path; the loop stages read L1
       +53.4 ps and L2 +57.7 ps at placement (6.6 and 2.3 ps short of the 60 ps aim, since the
       placement repair stops on the lane outputs) and +40.0 ps at global route. That run failed
       sign-off on three misses outside the loop core (that record). The release 1.1 run
       (``948e8de``, make signoff from a clean checkout, record of release 1.1) signs it off:
       setup +8.1 ps at SS in func, +18.0 at TT and +15.9 at FF; the loop stages read L1
       +53.0 ps and L2 +58.0 ps at placement and +40.2 ps in both after the tree
   * - R3
     - The history update of group n (three dependent rounds of 32 compares) is needed by group
       n+1 after a reconstruction that already fills both cycles.
     - serious
     - The history is pushed by three in its own slot H; compares run against the history two
       groups back and the newest six pixels; entries that could have been pushed out are not
       offered. The coding chapter and the model follow the same rule.
     - bench ``test=coding`` (case ``ich``); model self-checks of the offer limit
   * - R4
     - Slots fixed by cycle parity with a valid/ready input: an odd gap puts one slice's group
       into the other's slot.
     - serious
     - Free-running slot counter, issue only in the group's slot, bubbles that change no state,
       three-entry skid buffer.
     - bench ``test=stalls``
   * - R5
     - 32-bit reconstructions in a 30-bit line store: with a line-buffer depth of 11 the encoder
       and decoder disagree on the neighbours.
     - moderate
     - Co and Cg rounded to the line-buffer depth before the write; the ring refuses a depth
       above 10.
     - bench ``test=stalls`` (the ``depth`` case at a line-buffer depth of 8); refusal of a depth of 11 in ``test=ring``
   * - R6
     - A reset of one side of a rate buffer alone makes the other side's Gray synchronizer capture
       any value; an offset survives into later frames.
     - serious
     - Flush by level request and acknowledge; the side not in reset stops using its
       synchronizer, drops the frame, zeroes its pointer and acknowledges.
     - bench ``test=core_reset``, ``test=lane_reset`` and ``test=reset_lanes``
   * - R7
     - A ring reset alone fakes a commit of reset values, loses a pending commit, and writes
       during a pending commit cannot be refused.
     - serious
     - Four-phase handshake that both resets return to idle; the ring reset cancels a copy not
       started; writes while a commit is pending are refused and reported.
     - bench ``test=ring`` and ``test=reset_commit``
   * - R8
     - With a registered reset tree, port qualifiers stay high for several edges after a reset
       and transfers are lost.
     - serious
     - Port qualifiers cleared straight from the reset synchronizer; reset lengths stated. The
       assertion is synchronous (C2), so the edge at which a reset acts is the second after the
       pin falls.
     - bench ``test=core_reset``, ``test=lane_reset``, ``test=ring``, ``test=resets``,
       ``test=reset_lengths``
   * - R9
     - A new set copied at the input's sof while the last frame is still in the pipeline codes
       its tail with the new tables.
     - moderate
     - The copy waits until the engine is empty; the sof group waits in the skid buffer.
     - bench ``test=commit``
   * - R10
     - Registers behind a closed clock gate never see the synchronous reset.
     - serious
     - Each gate's enable is forced on while its domain's reset is asserted.
     - the four-state reset simulation (``make xcheck``), run in Icarus on a Yosys word-level copy of the RTL, since Icarus cannot elaborate some of the RTL's packed-array indexing
   * - R11
     - Lane window at SS: the data branch holds a flop's clock-to-Q and the clock branch only a
       clock cell, 70 ps apart with derate against 35.
     - serious
     - ``dsc_clock_forward`` holds a chain that matches the flop's clock-to-Q across corners.
     - ``make lane-skew`` (scripts/lane_skew.tcl, SS and FF in separate sessions) on the whole
       block, record full pass 1: the chain as drawn left data 28 to 61 ps ahead of fclk at SS, and
       ``flow/route_pre.tcl`` takes two cells out of each chain; sign-off's port budgets on the
       lanes
   * - R12
     - The stage budget used SLVT light-load figures and left out skew and clock derate.
     - serious
     - Budget restated for an LVT scan flop (plan, Budget of one core stage).
     - as R2
   * - R13
     - The core_clk tree to the far corners is 390 to 480 ps in RVT against 350.
     - moderate
     - Clock buffers named in LVT or SLVT, flops LVT, M5 and M6 with a non-default rule, gates
       cloned to leaf clusters.
     - ``make clock-report`` on the whole block, record full pass 1: still missed (core_clk
       321 to 427 ps, 105.6 ps of skew, in func at SS); ``make slvt`` (11.9% at global route).
       The tree as now built (SLVT buffers, gate copies on the leaf clusters, own macro drivers,
       a scan_clk spine) passes the same report in both modes at the tree stage, placement
       parasitics only (core_clk 274 to 334 ps, lane_clk 170 to 190 ps in func; record clock
       tree trials, run W). Routed and extracted in full pass 3, the same report passes in both
       modes: core_clk 262 to 317 ps in func and 283 to 338 ps in shift, 54.6 ps of skew;
       lane_clk 20.7 ps of skew, at most 281 ps.
       Full pass 5, routed and extracted: core_clk 255.7 to 304.4 ps in func and 271.6 to
       320.2 ps in shift, 48.7 ps of skew; lane_clk 24.6 ps, at most 307.6 ps; ``make slvt``
       12.9%; sign-off's clocks check passes (record full pass 5). Pass 6 (same tree, routed
       again): core_clk 255.8 to 305.4 ps in func and 271.6 to 321.2 ps in shift, 49.6 ps of
       skew; lane_clk 25.6 ps, at most 307.3 ps; ``make slvt`` 12.9%; clocks passes (record
       pass 6). The whole run, tree built again from its own placement: core_clk 254.9 to 320.2
       ps in func and 272.3 to 337.5 ps in shift, 65.3 ps of skew; lane_clk 25.1 ps, at most
       308.1 ps; ``make slvt`` 12.9%; sign-off's clocks check passes, clock slew 44.5 ps at TT
       (record whole run). The release 1.1 run: core_clk 247.9 to 298.4 ps in func and 269.3 to
       319.9 ps in shift, 50.6 ps of skew; lane_clk 19.5 ps, at most 295.4 ps; sign-off's clocks
       check passes, clock slew 26.6 ps at TT (record of release 1.1).
   * - R14
     - Every macro input needs 55 ps of hold at FF, and the stock tree clocks macros early.
     - moderate
     - Macro clock pins taken off the tree and each given its own clock buffer on the net that
       drives their channel registers' leaf; room for hold buffers; unused inputs tied.
     - the flow's hold repair at both corners (met with 10 ps to spare after the tree and after
       global routing, record full pass 1); sign-off's hold in func at SS, TT and FF passes on
       the routed block (record full pass 3)
   * - R15
     - scan_clk entering far from the core root misses hold between domains in shift.
     - moderate
     - scan_clk beside core_clk, a spine of clock buffers to the three root muxes, no chain
       across domains. The spine's chains are not matched in delay: with no chain across a
       domain no shift path runs between two roots, and matching the core root's chain to the
       lane root's, about 97 ps slower in run W, would put core_clk near 440 ps in shift
       (record clock tree trials).
     - shift-mode timing in sign-off; ``make scan-sim`` through every chain (16 chains pass on
       the final database, record full pass 3). The reasoning for an unmatched spine did not
       hold: sign-off times the functional ring_clk to core_clk paths in shift too, and the
       synchronizers' first stages, which are no scan flops, capture there. In full pass 3
       those paths miss hold by up to 79 ps at SS, since the ring_clk leaves are 137 ps ahead
       of the core_clk leaves. The chains to the ring_clk and lane_clk roots now get delay
       stages until scan_clk reaches their registers with the core_clk registers' mean arrival,
       and the flow repairs hold in shift. Sign-off on full pass 5 (record full pass 5): no
       ring_clk to core_clk path misses hold in shift any more; shift hold misses by 23.8 ps at
       FF and 11.7 ps at TT at 22 and 3 endpoints, all from ``ring_in_data`` and ``scan_in``
       ports, whose shift input delays count from a lane_clk register's clock pin that the flow's
       shift repair does not use (it keeps the functional port delays). The flow's shift mode now
       carries the tester's budgets (with 30 ps more hold asked of the inputs, for its placement
       estimates), and hold is repaired in both modes again ahead of detailed routing; sign-off on
       pass 6 passes hold in shift at SS, TT and FF (worst +3.0 ps at FF) and in func (record
       pass 6). The whole run, whose clock-tree stage also repairs hold against the tester's
       budgets, passes hold in shift at +23.2, +12.6 and +1.6 ps (SS, TT, FF) and sign-off's
       clocks check (record whole run). The release 1.1 run, with 15 ps more hold asked of the
       synchronizers' first stages and the parameter registers at the pre-route repair, passes
       hold in shift at +16.2, +9.2 and +2.5 ps and 16 of 16 chains in ``make scan-sim``
       (record of release 1.1)
   * - R16
     - "One more group after ready falls" contradicts valid/ready.
     - moderate
     - A transfer happens only when valid and ready are both high; the skid buffer is internal.
     - bench ``test=stalls`` with its input protocol assertion
   * - R17
     - The platform's DONT_USE list bars SDF* and ICG*, so scan and clock gates fail silently.
     - minor
     - The flow releases them.
     - CI floorplan and scan check
   * - C1
     - A lane reset that spans a frame start: the next frame's first words are lost, and the
       lanes either send it from its middle or wait for a start that never comes.
     - serious
     - The core drops the frame in progress and holds pix_ready low while the flush lasts, then
       discards groups up to the first pix_sof; the frame start is a four-phase handshake that
       both resets return to idle.
     - bench ``test=lane_reset`` (reset across a frame start) and ``lane_reset_resume`` (the
       frame offered 0 to 10 core_clk cycles after the pin rises, coded whole)
   * - C2
     - An asynchronous reset assertion changes ``pix_ready`` or ``lane_valid`` inside the
       receiver's setup window or makes it metastable.
     - serious
     - Both edges of each reset are synchronized; qualifiers and tree are driven from the
       synchronizer's output.
     - bench reset runs; signoff crossings (reset scheme)
   * - C3
     - After a truncated frame the PHY adapter, counting words, cuts every later chunk in the
       wrong place.
     - serious
     - A start code on the lanes, with valid low, in the cycle before each frame's first word;
       data 0 in every other invalid cycle.
     - bench lane receiver, which finds frames by the start code alone
   * - C4
     - Gating the lanes between frames stops fclk with the frame's last words inside the
       adapter.
     - moderate
     - fclk and the lane output registers are never gated; only the lane logic ahead of them.
     - bench check that fclk runs in resets and between frames
   * - C5
     - After a core reset alone the active set is undefined.
     - moderate
     - A core reset clears the active set; frames are discarded until a new commit is copied;
       STATUS.set_valid shows it.
     - bench ``test=core_reset``
   * - L1
     - The reconstruction that group n+1 uses is chosen by group n's mode, which needs all sizes,
       the P and MPP bit counts and the history matches, so the mode decision sits inside the
       reconstruct loop and the rate-control tail hangs off its end: an own model of the coding
       placed at 3.0 ns (LVT) and 2.45 ns (SLVT) against about 2.05 ns.
     - serious
     - Quantizer terms decoded ahead, history levels ahead of L1, SLVT on the loop's cone; the
       review's other restructurings (sizes from bounds, precomputed thresholds) are held in
       reserve.
     - placement 2 (``runs/``): the loop's L1 registers meet by 8 ps at SS with ideal clocks;
       open until the clock tree and routing
   * - L2
     - MPP residuals and sizes computed in N depend on QP(n), which is decoded at the end of L2 of
       group n-1, so a QP change gives wrong MPP units.
     - moderate
     - The RTL already computes them in L1 from the decoded terms; the plan now says so.
     - loop unit test and bench ``test=coding`` (case ``lowbpp``) and ``test=commit``, with QP
       changing from group to group
   * - L3
     - A push made one group later can land in a bubble, in the next frame's empty history, or
       after an ICH group, which shifts indices or points at empty entries.
     - moderate
     - The RTL holds a pending push flagged only after P or MPP groups, applies it as the slice's
       state passes L1 and clears it at slice start; the plan now says so.
     - loop unit test (random empty slots, frames back to back); a directed case of ICH in the
       first groups of a second frame is not yet in the bench
   * - L4
     - One "least quantization level" for luma and chroma cannot be exact when the two levels
       differ.
     - minor
     - Wrong for this coding: the chroma level is always the luma level plus one, so the RTL
       counts the level in luma terms exactly; the plan's wording now says so.
     - bench ``test=coding`` (case ``ich``); loop unit test
   * - V1
     - The retime's first version compares the MPP and ICH outcomes against threshold levels kept
       in the parameter domain: the loop estimate grows by 5.7% in cells and every L2 register group
       reads worse (L2 -539 to -949 ps in the estimate).
     - serious
     - Not taken. The compares of a clamped fullness stay as they were until ``a00a939``, which makes
       them on the unclamped value beside the clamps and keeps only the two clamped outcomes (a
       threshold of 0, a threshold at or below the top band) as parameter-domain flags.
     - loop stages record: the first version placed at L1 -261.8 and L2 -612.0 ps after global
       placement, against -56.6 and -259.0 before; the committed retime placed at L1 +5.1 and L2
       -11.3 ps
   * - V2
     - With a mode of 3, which the mode decision never drives, no QP candidate is chosen and the
       quantizer terms would be all zero rather than those of QP 0.
     - note
     - P is chosen for every mode other than MPP and ICH, as before the retime, and an assertion
       requires exactly one choice whenever a group leaves L2.
     - assertion ``qp_choice_onehot`` in every loop unit test and bench run; seen to fail on a
       copy whose MPP choice also fires on ICH groups
   * - V3
     - Below a model size of 4 the positive fullness bound wraps, so a P group's fullness is not
       clamped at the maximum and differs from the model's (found for the RTL before the retime
       too).
     - note
     - Kept, since below a model size of 64 every band clamps to 0 and neither QP nor the stream
       depends on the fullness; the comment saying so is in the rate control.
     - the review's loop runs at model sizes 0 and 2 matched the model's stream bit for bit;
       not in the project's unit tests
   * - V4
     - Header comments of the loop core and the rate control still describe the old boundary.
     - minor
     - Brought to the new boundary in the committed retime.
     - read in ``221f7f6``
   * - V5
     - A line's first group that a flush or reset cuts off after it has entered the state ring
       leaves its start sample in the slice's left sample, where the release kept the last
       reconstruction. It shows only if a slice resumes mid-frame after a clear (one differing
       symbol record in 2 of 3 seeds of a bench that does so).
     - minor
     - None in the RTL. Both versions rely on every slice restarting with a first group after a
       clear (the release for QP, quantizer terms and fullness), and the front always restarts
       at line 0, group 0. The loop core asserts at its input that the first group of each slice
       after a flush or reset carries the first-group flag. The assertion and its one bit per
       slice are left out of synthesis.
     - assertion ``slice_restarts_first`` in every loop unit test and bench run; seen to fail on
       a copy whose input drops the first-group flag after a flush (``make restart-fault``,
       ``tests/unit/loop/restart_fault.sh``, in ``make ci``), and in the bench's six reset runs on
       a copy of the front that keeps its group count through a clear; bench ``core_reset``,
       ``resets`` and ``reset_lanes``; loop unit tests ``small_flush`` and ``small_reset``; the
       review's differential runs with 58,655 flushes and resets
   * - V6
     - The start-of-slice quantizer terms are decoded from the active set itself, so the loop
       core now tolerates a later parameter change than the release, whose registered decode lagged
       by a cycle. The new parameter-domain registers of the rate control lag like the old ones; the
       front leaves at least nine cycles between a copy and the first group.
     - note
     - None needed.
     - bench ``commit`` and ``reset_commit``; the review's differential runs with the set applied
       one and two edges before the first group
   * - V7
     - The history levels, the threshold compares, the fullness bounds and the candidate limits
       are rewritten; any slip changes the stream only at rare QPs and fullness values.
     - note
     - Proved equal to release 1.0: the history levels by a SAT miter of the whole module, the rate
       control by miters of each output with its registers transparent, ``qp_next`` in P mode in
       two halves that meet at the stage register.
     - ``tests/unit/loop/level_proof.sh`` in ``make unit``, and on the bench's surviving mutant in
       ``make ci``; the review's proofs, each seen to fail on a broken copy; 9.3 million groups of
       differential simulation with random and non-monotone parameter sets, 0 mismatches
   * - V8
     - The L1/L2 register no longer needs the quantizer terms of the state, since an empty slot
       decodes them again from its QP.
     - note
     - Dropped by synthesis: 155 flops fewer in the L1/L2 register, 112 fewer for the start decode.
     - flop counts of the synthesized netlists (loop stages record)
   * - P1
     - Found by sign-off on full pass 3, not by review: the plan's grid (M5 and M6 straps, one
       1.6 um M8 and M9 strap per rail every 20 um, the SRAMs joined only by the M5 straps over
       them) drops 16.8% on VDD, against 3%, with the chip's bumps 40 um apart for each rail.
     - serious
     - A grid designed to a drop budget by level (the plan, Power grid): M7 straps, M8 and M9
       straps every 8 um per rail, dense straps over each SRAM, no halo, and each bump column on a
       strap of its rail.
     - the flow's own drop analysis on pass 3's placement (9.5 mV VDD, 15.8 mV VSS, record full
       pass 4); sign-off's ir check on full pass 5's routed block passes: VDD 13.4 mV (2.13%),
       VSS 18.1 mV (2.87%) against 3%, and its drc check finds no M6.W.2 (record full pass 5);
       the whole run passes both again: VDD 13.5 mV (2.14%), VSS 18.1 mV (2.87%) (record whole
       run), and so does the release 1.1 run: VDD 11.4 mV (1.80%), VSS 17.5 mV (2.77%) (record
       of release 1.1)
