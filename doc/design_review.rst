============================
Mamore-MLW design review
============================

The plan was reviewed against the specification's requirements before design
work began, by working concrete cases through it and recomputing its budgets.
R1 to R17 are the faults found in the plan. R18 to R23 were found later by
working the flush and commit rules through wrap-around, resets and sustained
short batches. R24 to R28 were found in the same kind of review of the
release 1.1 change, the DROP_COUNT register, given only the requirements,
the plan, the register text and the RTL patch. R29 to R36 were found in the
review of the release 2.0 plan for clock gating and spare cells, before any
RTL was changed, given the requirements, the plan, the RTL and the power and
timing of the release 1.1 layout. R37 to R44 were found in the review of the
release 2.1 change, RETAIN_PEAK made of release 2.0's spare cells, given the
requirements, the plan, the register text, the RTL patch and the spare plan
with the layout that the ECO stage had built from them; its timing and slew
figures came from the ECO stage's own extraction. R45 to R52 were found in
the review of the release 3.0 plan, the 1.2 GHz speed grade, given the
requirements, the plan, the register text, the RTL patch, the grade's limits
and constraints, the trial layout at 0.833 ns and the flow's settings of the
grade. R53 to R64 were found in the review of the release 4.0 plan, the
160-line retain buffer, given the requirements, the plan, the register text
and release 3.0's sign-off reports, before its RTL was read; R64 was found by
the release 4.0 bench. R74 to R77 are faults at the ports and registers of
releases 1.0 to 4.0, found after release 4.0 was released and mended in
release 4.1, and R78 to R81 were found while laying out release 4.1. Each row gives the failing case, its severity, the fix now in
the specification and what covers it. Bench runs are named by their
``+test`` argument and the models by their files, which ``make model`` runs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - With 16 queues each holding a partly filled line, all 16 pack slots are
       taken, and the in-order ingress FIFO stalls every queue until a drain
       ends. From 17 queues a queue cannot open a line at all.
     - serious
     - ``NUM_QUEUES`` is limited to 8 to 14 and set to 9, and no line is
       closed for slot pressure, as for R23, so two slots always remain for
       closing lines.
     - ``+test=all_queues``, ``+test=workload``
   * - R2
     - A line's pack slot is reused after drain, so when the line is sent or
       replayed nothing holds its queue, fill, line sequence or batch end.
     - serious
     - A 128-entry tag array in flops, 21 bits an entry, written at drain.
     - ``+test=random`` and ``+test=retrain``, every header beat checked
       against the model
   * - R3
     - One 8:1 read mux gives 128 bits a cycle, so a 14-beat frame takes 16
       cycles, and drain writes collide with it once or twice a line.
     - serious
     - An even and an odd bank are read each cycle (256 bits), the drain
       wins a conflict, and the gearbox rides over it.
     - ``+test=workload`` figures, and an assertion of no bubble inside a
       frame in every run
   * - R4
     - Payload beats leave the ingress FIFO before their header, so the packer
       cannot tell which queue's fill offset they use.
     - serious
     - A 64-entry sideband FIFO in flops gives each beat's queue, bytes, kind
       and batch end.
     - ``+test=random`` with appends interleaved across queues,
       ``+test=short_batches`` with batch-end headers straddling byte 256
   * - R5
     - Two stacks of four 84 um retain banks are 336 um tall in a 256 um die,
       and rotated they are wider than the die.
     - serious
     - Two rows of four upright banks, each row two mirrored pairs around a
       channel. In the final layout the array is 90.16 by 176.88 um in a die
       of 157.464 by 252.180 um, with 41 um south of it and 34 um north of it.
     - The floorplan check, and the macro placements of the final layout in
       the sign-off run of the frozen design
   * - R6
     - A scan flop and a port buffer put TX data about 17 ps after the clock
       edge at the pin, which leaves about 5 ps of late margin.
     - serious
     - SLVT launch flops and port buffers, the same buffer on the forwarded
       clock, launch flops early and forwarded clocks late in the legal
       range. The launch flops hold the complement of the lane data, so no
       inverter sits between the QN-only scan flop and its buffer. The final
       layout leaves 9.5 ps of late margin in the slowest lane (lane 2) at
       SS.
     - Per-lane TX window table of the flow's clock report at SS and FF, and
       the output setup and hold checks of the sign-off run of the frozen
       design (9.6 ps worst)
   * - R7
     - A 4 KiB append that is a batch of its own pads a seventeenth line, and
       one 64-byte append per batch needs a flush entry per line, which drops
       the throughput far below the targets.
     - serious
     - Flushes after batch ends and after every fourth line, the sweep, the
       workload stated as group commit, and the bound tabulated against batch
       size and round trip. Padding stays because the link carries full
       lines.
     - ``+test=workload`` figure lines as goals, ``+test=short_batches``
   * - R8
     - A completion that outlives two retrains matches a new flush with the
       same tag under a one-bit epoch and commits lines still in flight.
     - serious
     - An 8-bit epoch.
     - ``model/mlw_messages.m`` with two link-downs in a row,
       ``+test=retrain`` with back-to-back retrains, late completions and
       more than 32 retrains in one run, and stale completions whose epoch
       differs from the current one in each single bit, there and in
       ``+test=random``
   * - R9
     - Resetting only one pointer of an RX crossing FIFO, by link-down or by a
       core reset with ``rx_fclk`` stopped, changes two Gray bits at once and
       pops stale entries.
     - serious
     - Both sides are reset by ``core_rst_n`` alone, the read side stays empty
       until the write side's release is seen back, and ``phy_link_up`` only
       gates capture.
     - ``+test=core_reset`` with ``rx_fclk`` stopped, ``+test=retrain`` with
       entries in the FIFO, ``+test=reset_min``
   * - R10
     - A register read during a core reset never gets its acknowledge, and a
       fabric reset during a write leaves the core side to perform a phantom
       write.
     - serious
     - Each reset is synchronized into the other domain and clears both
       halves of the handshake, and ``core_ready`` gives core addresses an
       ERROR response.
     - ``+test=core_reset``, ``+test=fabric_reset``, ``+test=reset_min``,
       ``+test=registers``
   * - R11
     - A core reset with the link up resets the epoch while old completions
       are in flight, so an old completion frees new lines that are not yet
       durable.
     - serious
     - Completions are dropped and no flush is sent for 4096 core cycles after
       the release.
     - ``+test=core_reset`` with completions after the reset,
       ``model/mlw_messages.m`` with a core reset
   * - R12
     - The platform's register file models have one port and OR their writes,
       and ``fakeram7_64x28`` has an empty stub.
     - minor
     - The project's own behavioural models with the LEF pins.
     - Every bench run, and the sign-off macro pin check
   * - R13
     - An AHB write of a queue's partner line pointer between the framer's
       read and its write-back of that pointer is lost.
     - minor
     - Descriptor writes to an enabled queue get ERROR.
     - ``+test=registers``, with an enable write racing the first beat of an
       append at 40 offsets
   * - R14
     - An idle close and an append to the same queue in one cycle both write
       the fill offset.
     - minor
     - The close enters the packer pipeline as an empty append, and a packer
       write to the queue restarts the idle counter.
     - ``+test=idle``
   * - R15
     - The table clear at link-down and a flush allocation in the same cycle
       can leave a valid entry for a flush never answered.
     - minor
     - The clear wins, and nothing is allocated while the link is down.
     - ``model/mlw_commit_pipeline.m``, which finds a counterexample when
       the allocation wins, ``+test=retrain``
   * - R16
     - later_of on sequences and retain positions fails at wrap-around, and a
       7-bit retain pointer cannot tell a full ring from an empty one.
     - minor
     - Modular comparison, and retain pointers one bit wider than the index.
     - ``+test=wrap`` with sequences preset near wrap-around and the ring
       filled, every batch end held to the commit latency as for R21
   * - R17
     - About 2,170 macro input pins each need hold buffers at the fast corner,
       2,000 to 4,000 cells not in the cell estimate.
     - minor
     - ``NUM_QUEUES`` is set to 9, whose expected placed count with tree and
       hold buffers was about 49,800 cells. The final layout has 49,868
       placed cells.
     - Synthesized counts at 8 and 14 queues (about 41,600 and 46,300
       cells), and the placed count of the sign-off run of the frozen
       design
   * - R18
     - A newer flush's completion frees a full ring first, and lines 128 to
       130 drain, 130 ending a batch. The older flush's late completion with
       pointer 0 then counts line 130 as covered modulo 256, and commits a
       batch that the partner lacks.
     - serious
     - Superseding. An accepted completion retires every older outstanding
       flush, whose completions are then dropped, and the commit tracker
       walks the retired entries to commit the batch ends they carry.
     - ``model/mlw_messages.m``, which finds a counterexample without
       superseding, ``+test=wrap`` with out-of-order completions on a full
       ring
   * - R19
     - After a core reset the line sequence restarts at 0, so the partner
       drops new lines as duplicates while they are reported committed.
     - serious
     - NEXT_LINE_SEQ is writable while the queue is disabled and is loaded by
       recovery.
     - ``+test=core_reset``
   * - R20
     - The 4096-cycle guard runs out during a link outage, and an old
       completion with tag 0 and epoch 0 then matches a new flush.
     - serious
     - The guard counts only while the link is up and restarts if it falls.
     - ``model/mlw_messages.m`` with a core reset and an outage, which finds
       a counterexample when the guard counts during the outage,
       ``+test=core_reset``
   * - R21
     - Under steady short batches the single pending record of a queue has
       always moved on by the time a completion arrives, so the queue never
       commits.
     - serious
     - A 16-entry batch-end FIFO in the framer carries each batch end from
       drain to send, and the flush after a batch-end line carries its queue
       and sequence. The record is kept for the sweep and the replay flush.
     - ``model/mlw_commit_pipeline.m``, ``+test=workload``,
       ``+test=short_batches`` and ``+test=wrap``, in which every batch end
       is reported within the commit latency of the specification after the
       completion of its own flush while the tracker is idle, and
       ``+test=retrain``, whose replay flush sweeps every queue and reports
       each batch end within 10 + ``NUM_QUEUES`` + 3 cycles
   * - R22
     - Merging a batch end's flush into one already queued leaves the last
       batch of a burst without a flush, and it never commits.
     - serious
     - A flush follows every batch-end line. Flushes are merged only while
       the post-reset guard holds them back, and the merged flush carries the
       latest batch end sent.
     - ``+test=short_batches``, ``+test=random``
   * - R23
     - With all 16 queues active, 64-byte appends fall to about 37 bits a
       cycle because slot pressure closes a line per append.
     - serious
     - ``NUM_QUEUES`` is limited to 8 to 14 and set to 9, slot-pressure close
       is removed, and the throughput is measured with every queue active.
     - ``+test=all_queues``, ``+test=workload``
   * - R24
     - The link falls while a completion that has passed sits in the
       candidate register or the accept engine (popped one to three cycles
       before the fall). It is discarded without effect, and DROP_COUNT does
       not count it, while the same-cycle row for link-down said that a
       completion taken a cycle before the fall has its full effect.
     - moderate
     - The row now says that a completion has its effect only if the tracker
       accepted it before the fall, and the DROP_COUNT text lists the three
       outcomes near a link fall. No data is lost, since the replay flush
       commits the lines.
     - ``+test=retrain``, whose DROP_COUNT reads are bounded around each link
       fall; the discarded case itself is not forced by a test
   * - R25
     - Saturation needs 2\ :sup:`32` drops at two a cycle, about 2 s of core
       time, so no bench run from the pins reaches it, and the saturation
       branch stays uncovered.
     - minor
     - Saturation is proved instead, by k-induction on the register core
       against the register text, and wrong copies (a counter that wraps,
       among others) must fail the proof. A unit bench of the register core
       also drives two drops a cycle for 2\ :sup:`31` cycles into
       saturation.
     - ``make formal-drop``, ``make formal-drop-refute``, ``make eco-unit``
   * - R26
     - From the pins, the cycle in which a clearing write is performed is not
       fixed, so a bench cannot tell whether drops of that cycle were counted
       before or after the clear.
     - minor
     - The register text says the order is free for drops while the write is
       in flight. A unit bench of the register core checks the same-cycle
       case exactly, and the top-level bench bounds it.
     - ``make eco-unit``, ``+test=registers``
   * - R27
     - The plan's acceptance rule said that a dropped completion has no
       effect, though it now counts, and used "superseded" for both a late
       older completion (counted) and a candidate replaced by a newer one
       (not counted).
     - minor
     - The rule names the count, and the register text says "replaced" for
       a candidate that a newer completion takes over.
     - none needed, a text fix
   * - R28
     - The plan's regions put the register bank in the north strip, but the
       placer put the core half of it near its read sources, about 75 um
       from the commit tracker's pop stage, so the ECO's new path is shorter
       than the plan suggests.
     - minor
     - The regions table says where the core half lies. The new path is
       registered at the tracker anyway.
     - the ECO stage's timing on the extracted layout
   * - R29
     - The committed-sequence gate's exact enable (the OR of every queue's
       take and register write) comes from the tracker's longest path and
       arrives at about 1146 ps at SS on the 1.1 layout, while the gate's
       clock leads its flops and its own setup is 58 ps, so the enable
       misses setup.
     - serious
     - The gate opens on reset, ``seq_write`` or ``data_valid``, all
       registered. Every take needs ``data_valid``, so every load is
       covered. The tag and batch gates take ``line_valid`` in place of
       ``line_accept`` for the same reason.
     - sign-off gating checks at SS, ``make v2-lockstep``
   * - R30
     - A gate over 288 to 360 flops needs a subtree of two levels below it,
       which puts its flops at about 363 ps, over the 350 ps limit, and the
       plan's 40 to 70 ps lead of the gate over its flops is too small.
     - serious
     - Each gate clocks one entry, slot, queue or pair of small entries (32
       to 55 flops), 159 gates in all. A trial with 64 such gates put their
       flops at 303 to 335 ps.
     - ``make v2-clocks``, ``checks/targets.sh`` on the release 2.0 layout
   * - R31
     - Nothing checked that release 2.0's outputs equal release 1.1's in
       every cycle. A committed-sequence gate without ``seq_write`` leaves a
       NEXT_SEQ write unseen until the next take, which the bench sees only
       if it reads that queue in the window.
     - moderate
     - A lockstep bench runs release 2.0 beside release 1.1 under every run
       of the release 1.1 bench and compares every output bit after every
       clock edge. With ``seq_write`` left out of that enable it fails four
       runs.
     - ``make v2-lockstep``
   * - R32
     - The plan said that the gates' test enables are timed, but
       ``scan_en`` is held by case analysis in both modes, so no gating
       check on it exists.
     - minor
     - The plan says that ``scan_en`` is static within each mode and is
       changed only while the clocks are low or stopped.
     - none, untimed by design
   * - R33
     - The table's sinks add up to 6,275 flops, not about 5,900, and 2.3 mW
       of the macros' 41.3 mW is leakage, not clock energy.
     - minor
     - Figures corrected.
     - ``make gated-share``, ``make power-classes``
   * - R34
     - Descriptor bank 1 is read by the idle scanner in 99.998% of cycles,
       so its gate would save nothing and add a gate to the tree.
     - minor
     - Bank 1 stays on the free clock.
     - ``make gated-share``
   * - R35
     - Two tiles' mean positions lie on ingress FIFO bank 1's halo and on
       descriptor bank 1, so 42 spare cells would start on a macro and be
       legalized far away.
     - minor
     - A spot on a macro or its keep-out moves to its nearest edge before
       legalization.
     - the placement stage's spare report
   * - R36
     - The spares serve no function and are absent from the synthesized
       netlist, and the plan gave neither their reason nor how sign-off
       treats them.
     - minor
     - The plan gives the reason (changes in metal alone) and lists the
       entries that the first sign-off run with spares needs.
     - the sign-off run of the release 2.0 layout
   * - R37
     - The read marker, a ``DFFHQNx1``, drove eight OR inputs over 145 um:
       436 ps of slew at SS against the library's 320 ps. The far branches of
       peak bits 0 and 2 and of the copies of count bits 4 and 5 stood at 278
       to 329 ps, and the ECO stage judged only setup and hold.
     - serious
     - The marker, the enable and the far peak bits drive through spare
       ``BUFx4`` cells, and the far copies leave their cluster through a
       spare inverter. The ECO stage fails on any pin over its slew limit.
     - the ECO stage's slew check, the sign-off electrical check
   * - R38
     - A tap on a full adder's output costs up to 140 ps of the released
       paths through it. Count bit 6 into LINK_STATUS fell from 135.9 ps to
       5.7 ps (and to -19 ps after another routing), and two taps were taken
       under the plan's 150 ps rule without a word.
     - moderate
     - The planner fails when no net of a tap has 150 ps, unless the plan
       names the tap with its reason (count bit 6 and register bit 2 each
       exist on one net only). The branch of count bit 6 is held to M2 to M4
       and 18 um of wire, which leaves 33.5 ps on that path, over release
       2.0's worst setup slack.
     - the planner's tap report, the sign-off slack check
   * - R39
     - The layout was not proved against the patched RTL: the equivalence
       tool ended without an answer (no relation between the registers
       found), also with release 2.1's synthesis stages as hints and with the
       resets named.
     - serious
     - The cause was the RTL's reads past the end of the nine-entry sequence
       arrays (queue 9 to 15 with registers 10 to 12), which it left
       undefined and no access reaches: synthesis chose other values there
       than release 2.0's layout holds, and metal can't change those. The
       patched RTL now states release 2.0's values (entry 8, with entry
       queue - 8 joined by OR above bit 0, read off release 2.0's layout
       netlist for all 21 cases and 32 bits). The sign-off ``equiv`` check
       then passes, and the equivalence tool proves the patched RTL against
       its synthesis and that netlist against the layout's, whose spare
       flops are named after the registers they hold.
     - ``make v21-equiv``, ``v21-equiv-refute``, the sign-off ``equiv`` and
       ``rtl`` checks
   * - R40
     - The proof and the unit bench written for the first form of the
       register failed on the redesign, so their wrong copies and mutants
       judged nothing.
     - moderate
     - Both follow the redesign: the copy a cycle behind the count, the clear
       to 0, and the read in the cycle after the decode.
     - ``make formal-peak``, ``formal-peak-refute``, ``v21-unit``,
       ``v21-mutants``, ``v21-bench-refute``
   * - R41
     - Release 2.1 had no step in ``make signoff`` or CI.
     - moderate
     - ``make signoff`` builds release 2.1 and runs its sign-off and own
       checks; CI runs its function, unit bench, proof and lockstep.
     - the ``make signoff`` and ``make ci`` logs
   * - R42
     - The clearing write's ready term was tapped before the ``scan_mode``
       bypass of the ready synchronizer, unlike the reset term, so with
       ``scan_mode`` at 1 the layout's clear differed from the RTL's.
     - minor
     - The tap is defined with ``scan_mode`` and ``fabric_rst_n`` as the
       reset's is.
     - the spare plan's tap list
   * - R43
     - The 17 new flops have no scan, and the marker and peak feed the hold
       inputs of ``response_data[7:0]``, so faults on those hold paths and in
       the compare are not testable by scan.
     - minor
     - None in metal, since no spare flop has scan. The README lists it as a
       test escape.
     - the scan check, which names the 17 flops
   * - R44
     - The plan put the read marker at 0 from the first edge in reset (it is
       the second), and the longest new path at 500 ps and 70 um; the goal's
       reason still gave the first plan's 123 touched nets.
     - minor
     - Text corrected.
     - none, documents
   * - R45
     - Launch flops at 288 ps and forwarded clocks at 343 ps shrink the gap
       that sets each lane's late margin from about 63 ps in the trial to
       55 ps. The late margin falls from 16.7 to 18.5 ps to 8.9 to 11.8 ps
       in a layout with the grade's clock settings, and the plan gave no
       figure for it.
     - moderate
     - The plan states the gap and the late margin of about 9 ps at SS and
       accepts it, since a larger gap needs a sink under 285 ps or a
       forwarded clock over 345 ps.
     - sign-off slack on the TX ports at every corner, the lane table of
       ``make lanes``
   * - R46
     - The tree accepted a launch up to 8 ps over its aim, and each forwarded
       clock needs at least one delay cell, about 52.5 ps, after it. Lanes 0
       and 3 left repair at 292.2 and 293.6 ps, and the ECO found no delay
       cell that brought their forwarded clocks under 343 ps, so they ended at
       345.8 and 346.1 ps.
     - moderate
     - The grade's launch tolerance is 4 ps and its aims are 287 ps for the
       launch, 343.5 ps in the tree and 344.5 ps on the extracted wires. The
       layout of release 3.0 lands every lane's launch at 289.6 to 290.8 ps
       and its forwarded clock at 343.2 to 344.4 ps.
     - the own target check's insertion figures at SS, the ECO's lane lines
   * - R47
     - At the requirement's 1.9 us round trip (2281 cycles at 0.833 ns) the
       workload gives 109.3 and 73.9 bits a cycle, under the goals, while the
       register text still said that the 128 lines were sized for the goals
       at 1.9 us and the ports table gave 0.941 ns.
     - moderate
     - The register text and the plan give the grade's 2019 cycles (1.68 us)
       as the round trip for which the goals hold, and the figures at 1.9 us.
       The ports table gives the grade's clock.
     - ``make v3-round-trip``, ``+test=workload +period_ns=0.833``
   * - R48
     - The count rises from 5 to 6 in cycle r - 1 and a RETAIN_PEAK read is
       performed in cycle r. Release 2.1's register core returns 6, release
       3.0's returns 5, while the plan said that the change was not seen at
       the AHB port.
     - minor
     - The plan and the register text say that the response reaches the bus
       at the same edge and that its value covers the count up to r - 2
       rather than r - 1, which the pins cannot tell apart.
     - ``make v3-unit``, ``make v3-order`` (release 2.1 may read one more on
       these reads alone)
   * - R49
     - The ECO lifts only a sink that is the only load of its buffer. A sink
       on a shared leaf that routing lowers under 287 ps stays there, and the
       tree's floor of 293 ps was not in the plan.
     - minor
     - The plan says which sinks the tree and the ECO lift.
     - the own target check's earliest ``core_clk`` sink
   * - R50
     - The plan gave release 2.0's bench figure of 8.98 cycles as the commit
       latency; release 3.0's bench measures 7.99, and the worst case is
       9.25.
     - minor
     - The plan gives the worst case and the release 3.0 figure.
     - ``+test=workload +period_ns=0.833`` and its latency goal
   * - R51
     - Times that the specification derives at 0.941 ns were not restated for
       the grade: the guard of 4096 cycles is 3.41 us, the minimum core reset
       53.3 ns, the RX input delays 612 and 221 ps, the west-port budgets 381
       and 427 ps.
     - minor
     - The grade's section gives them.
     - ``+test=reset_min +period_ns=0.833``, sign-off slack
   * - R52
     - The plan said that every internal unit lay within 5 ps after
       placement (the queue table and the register bank lay 11.5 and 33.6 ps
       over), that four lanes shared the feed net in the trial (three did),
       gave the framer's batch-count slack to the retain read and the gearbox,
       and called every flop LVT (the TX launch flops are SLVT).
     - minor
     - Text corrected. The decision to add no stage rests on the trial's
       closure.
     - none, documents
   * - R53
     - Ten upright banks in two rows of five take about 120 um of a core
       about 168 um wide. With release 3.0's west side kept, a plan that
       left the tag array and the gearbox beside the array put about
       2,350 um\ :sup:`2` of cells into an east strip of about 14 um, near
       95% density, and the plan gave no macro places, pins or feed points
       for the new outline.
     - major
     - The plan gives the arrangement that fits (banks 8 and 9 single at the
       rows' east ends, pins facing east, an east strip of 25.6 um), the two
       that do not and why, the macro table, the pins, the power feed points
       and the regions; the tag array is placed in the north-east.
     - the floorplan check of ``make v4-check``, the trial placement with the
       east strip at 32 to 36% density and a global route without overflow
       (``runs/v4_trial.rst``), static IR in the first full pass
   * - R54
     - The modulo-320 distance puts a subtract and a conditional add of 160 on
       each operand of the pending-record sweep and of the drain room, paths
       that had 43.8 ps (sweep into ``committed_seq``, sign-off) and about
       64 ps (drain room to the packer's pop, synthesis estimate) of slack in
       release 3.0; the distance form took the drain room to -2.3 ps in
       synthesis.
     - major
     - The drain room is formed as the ring not being full, checked against
       the distance by an assertion. The sweep keeps the distance form; the
       trial's worst commit tracker path is the later-of compare of
       ``committed_seq`` (-11.8 ps before repair), not the sweep.
     - the trial's worst paths by unit, sign-off slack of the first full pass
   * - R55
     - The plan said that after one wait the read trails the write for the
       rest of the drain. Reads stop while the gearbox holds three pairs, so
       the write can meet the read's class again in the same drain and a
       second wait follows.
     - minor
     - The argument now rests on the gearbox's stops: a second wait in one
       drain comes only after a stop, so the beat's pairs are stored.
     - the framer's gearbox and bank assertions in every bench run,
       ``+test=bank_conflict`` (1,207 conflicts on class 4)
   * - R56
     - The plan did not say that the row pointers take the core reset. A
       pointer left at class 3, address 224 by a reset in mid-drain would
       write line 0 where the read, seated at class 0, address 0, does not
       look.
     - minor
     - Both pointers take the core reset, and assertions check each pointer
       against its position at every row written and pair read.
     - ``+test=reset_full``, ``+test=core_reset``, the place assertions in
       every bench run, the mutants of the framer patch
   * - R57
     - The post-reset guard of 4096 cycles was called over twice the 1.9 us
       round trip; at 2281 cycles two round trips are 4562 cycles.
     - minor
     - The plan states 1.8 round trips and why one round trip suffices.
     - the message model (guard), ``+test=core_reset``, ``+test=guard_end``
       of ``make v4-tests`` (a flush from before a reset answered in the
       guard's last cycle and the cycles beside it)
   * - R58
     - The read path's budget assumed up to 90 um of wire, where release 3.0
       placed the gearbox up to about 150 um from bank 0, and did not quote
       the measured slack; the bank gates' enable fans out over a wider
       array.
     - minor
     - The plan quotes release 3.0's gearbox slack (about 142 ps) and places
       banks 8 and 9 nearest the gearbox.
     - the trial (the read from bank 8 has over 100 ps), sign-off slack
   * - R59
     - East pins spread over the taller edge lengthen each lane, and the
       launch leaf buffer's wire sets part of the TX late margin.
     - minor
     - The east pitch grows from 0.864 to 0.96 um only, so that a lane is
       about 11% longer; the first full pass measures the late margin.
     - the lane table at both corners and sign-off TX slack of the first full
       pass
   * - R60
     - The plan counted 16 added clock gates; release 4.0 adds 2 bank gates,
       16 tag pair gates and 1 group gate, 194 in all.
     - minor
     - The plan gives 194.
     - the own gated-share check
   * - R61
     - The flush table entry of section Flush and commit keeps an 8-bit
       pointer, and no table gave release 4.0's fields.
     - minor
     - The 4.0 section gives the entry with a 9-bit pointer.
     - the bench, the mutants of the commit tracker patch
   * - R62
     - The power estimate left out the clock and switching power of a 16%
       larger die.
     - minor
     - About 1 mW added, about 140 mW in all.
     - sign-off power of the first full pass, the own power-by-class check
   * - R63
     - The plan did not say how the round trip in time becomes cycles; 1900
       over 0.833 is 2280.9, and truncation would miss the locked 2281.
     - minor
     - Rounded to the nearest cycle.
     - the ``round_trip_cycles`` goal of the sign-off run
   * - R64
     - The plan said that the sequence rebuild reaches N - s = 176. The
       queue's open line always keeps one pack slot, so at most 15 closed
       lines wait behind a full ring and 175 is the most reached; 176 stays
       the bound.
     - minor
     - Text corrected.
     - ``+test=ring_full`` (a replay whose first line lies 175 below
       NEXT_LINE_SEQ)
   * - R65
     - The tree judged the taller die's trunk on placement estimates, which do
       not see the coupling of the level-1 net's 100 um M7 run between signal
       wires; the trunk came out 5 to 6 ps slower at level 2 and its far slew
       13 ps higher, and the forwarded clocks missed their limit.
     - major
     - The tree step sizes the trunk again on global routes.
     - the lane report (``make v4-lane-delays``), the own target check
   * - R66
     - The flow's extraction reads the level-1 net's coupling 2.3 fF lower
       than the sign-off run's extractor on the same DEF and rules, so the ECO
       tuned the forwarded clocks 1.1 to 3.2 ps low.
     - minor
     - The ECO of release 4.0 times on the sign-off run's extractor, in two
       rounds.
     - the own target check on the sign-off run's parasitics
   * - R67
     - Hold repair buffered a west input's shared wire for one register's hold
       and left the other register's setup path at 5.3 ps.
     - minor
     - Hold repair keeps 20 ps of setup slack.
     - sign-off setup slack
   * - R68
     - Timing-driven placement left input buffers of AHB data pins up to 89 um
       from their pins, and the hand-off view, which takes that wire as pin
       load, missed flat timing by up to 6.2 ps.
     - minor
     - The ECO moves input buffers farther than 30 um from their pins back
       beside them.
     - ``make handoff-check RELEASE=4.0``
   * - R69
     - The sign-off mutation check's control survivor corrupts entry 139 of
       the tag array only, which no sign-off run reads in that state, and no
       run of ``make v4-tests`` caught it either.
     - minor
     - Added run; no test that only adds checks to the twelve sign-off runs
       can see it.
     - ``+test=ring_heads`` of ``make v4-tests``
   * - R70
     - After the ECO's second round lane 1 has the delay cell that is fastest
       on its net (344.1 ps, sizes reaching 344.1 to 353.9) and its launch
       flops at 290.3 to 292.9 ps with the fastest root cell, over the 291 ps
       window; its TX late margin is 7.8 ps. Another ps of reroute would take
       the lane past the aim, and no step of the flow fails on a lane left
       without range. Release 4.1's layout ends the same way on lane 1
       (launch flops at 288.5 to 292.7 ps, delay cell at 343.7 ps of 343.2 to
       353.2 ps, TX late margin 8.4 ps).
     - major
     - None in this release; listed as a weakness. A lane that ends on its
       fastest cell or over its launch window should stop the ECO.
     - the own target check (limits), the lane report, sign-off TX slack
   * - R71
     - With 20 ps of setup kept, hold repair after the tree ends at +2.7 ps
       against its 10 ps margin; repair at global route brings it to +10.2 ps.
     - minor
     - None; the route stage's repair covers it.
     - sign-off hold slack at FF
   * - R72
     - The AHB slave's registers stand about 220 um from their north pins
       (y 49 to 52 um), against the north strip of the plan's regions, as in
       release 3.0. The ECO moves the input buffers to their pins, and the
       long wire stays behind them.
     - minor
     - None in this release; fabric setup slack is about 0.7 ns.
     - none: the floorplan check does not hold unit regions
   * - R73
     - The own target check tests the clock limits (280, 350, 60 ps), not the
       grade's aims (285, 345, 55 ps), so an aim miss fails no step.
     - minor
     - The README and the release record give each aim with its figure from
       the target check's log.
     - none beyond the documents
   * - R74
     - The packer's write notice is registered, so the idle count of a queue
       is cleared a cycle after the write that opens its line. A scan that
       compares that queue in the notice cycle sees the old count, and a new
       line is closed after one or two beats (queue 1, timeout 40: fill 32,
       sent 28 cycles after its last beat), or an open line after two beats
       instead of one.
     - minor
     - The queue table does not compare the count of the queue whose notice it
       takes in that cycle.
     - ``+test=idle_touch`` of ``make v41-tests``
   * - R75
     - ``wc_app_ready`` and ``ahb_hreadyout`` were registers with a synchronous
       reset, so they fell at the first edge after the reset synchronizer's
       output, which fell asynchronously. A beat or an address phase offered
       at that edge was taken by logic already in reset and lost.
     - major
     - The domain synchronizers take both edges through their flops, and each
       port's ready is ANDed with its domain's synchronized reset, taken
       before the scan bypass.
     - ``+test=reset_ports`` of ``make v41-tests`` with the port probe
   * - R76
     - The fabric reset's copy in ``core_clk`` falls asynchronously and
       qualified the register core's load enables, so paths of different
       length could load part of a multi-bit register (QUEUE_ENABLE 0x1FF
       written 0x000 and left at 0x0F0) or cut the count clears and sequence
       strobes.
     - major
     - The load enables come from the handshake state alone; the copy only
       clears the core half of the handshake.
     - ``+test=fabric_reset_write`` with the crossing probe; zero-delay
       simulation cannot show the split itself
   * - R77
     - The core reset's copy in ``fabric_clk`` fell asynchronously into the
       AHB slave's state, ready and response, which could end a core
       register access hit by the reset with OKAY, or with an ERROR of one or
       three cycles.
     - major
     - The copy is taken through ``fabric_clk`` on both edges, so every
       register of the slave sees it change at an edge.
     - ``+test=core_reset_access`` with the crossing probe
   * - R78
     - In release 4.1's first layouts the level-2 net of ``fabric_clk`` (89 um
       from the level-1 buffer to the AHB slave's branch) was routed on M5 and
       its far slew read 62.9 ps at SS, over the clock-path limit.
     - minor
     - A trunk net of ``fabric_clk`` longer than 80 um gets a repeater at its
       middle in the tree step.
     - the own target check's clock slew at every tree pin
   * - R79
     - With the domain synchronizers asserted at an edge, the synchronized
       reset is unknown for two edges after power-up, and every interface
       assertion that was disabled by a low reset fired on the unknown value
       in four-state simulation.
     - minor
     - The assertions are disabled while the reset is not known to be high.
     - every bench run in the four-state simulator
   * - R80
     - A port's ready gated with the reset after the scan bypass gave a path
       from ``fabric_rst_n`` to ``ahb_hreadyout`` against the output budget
       (-554.8 ps at the tree step).
     - minor
     - The ports are gated with the synchronizer's last flop, before the
       bypass. The gate with either copy acts alike while ``scan_mode`` is 0.
     - sign-off setup slack; five standing mutants of ``make v41-mutants``
       with their written reason
   * - R81
     - Synthesis maps the scan bypass of release 4.1's core reset synchronizer
       to one OA222 with a consensus term that takes the raw ``core_rst_n``,
       so the sign-off crossing search finds 1,882 crossings from the pin to
       the core domain's registers, although the gate's output equals the
       synchronizer's second flop while ``scan_mode`` is 0.
     - minor
     - The crossings are listed with that reason (scheme other, not
       verified by the command); release 4.0's mapping was an AO22 without
       the term.
     - the Boolean identity in the reason; the four-state reset check
