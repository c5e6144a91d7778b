====
Runs
====

One row for each run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 28 ps setup uncertainty; WNS and TNS are
for ``core_clk`` unless the record says otherwise. Figures that rest on the
typical-only SRAM views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Standard cells
     - Record
   * - First placement, 14 queues
     - d12e937 with an uncommitted top
     - placement
     - +50.4 (TX windows -53.0)
     - 0 (TX -6,317)
     - not timed
     - not routed
     - not routed
     - 50,301 placed
     - `first placement <first_placement.rst>`_
   * - Mutation and coverage, first bench
     - f032c98
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - `mutants <mutants_first.rst>`_
   * - Equivalence proof of the queue-table survivors
     - 6e44654 RTL
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - `queue-table survivors <mutants_queue_table.rst>`_
   * - Early sign-off of the constraints
     - 02e9743 and later
     - placement
     - -
     - -
     - -
     - -
     - -
     - -
     - `constraints <constraints_early.rst>`_
   * - First routed layout, 14 queues
     - 27d2a03 flow, netlist of the first placement
     - GDS, whole sign-off
     - +5.5 (TX), core_clk +38
     - 0
     - +24.4 SS, +9.0 FF
     - 0
     - 45 (M7.W.2)
     - 53,324
     - `first route <first_route.rst>`_
   * - Frozen design, 9 queues
     - 7f0edf9 RTL, 5c320cb flow
     - GDS, whole sign-off (OPEN)
     - +9.6 (TX), core_clk +50.8
     - 0
     - +21.8 SS, +6.9 FF
     - 0
     - 0
     - 49,868
     - `frozen design <frozen_signoff.rst>`_
   * - TX lane repeaters (not kept)
     - scratch build from 540d8c5
     - clock tree, own checks
     - TX late +9.4 to +10.2
     - -
     - -
     - 0
     - -
     - -
     - `TX lane slew <tx_lane_slew.rst>`_
   * - Lane budgets binding, frozen layout
     - 6e44654 layout, limits of 1b55eca
     - timing group of the sign-off
     - +9.6 (TX)
     - 0
     - +6.9 FF
     - -
     - -
     - 49,868
     - `lane budgets <lane_budgets.rst>`_
   * - Clock trees rebuilt, lane budgets binding
     - a6c238e
     - GDS, whole sign-off (PASS), own checks
     - +8.7 (TX), core_clk +31.8 (flow)
     - 0
     - +26.0 SS, +7.4 FF
     - 0
     - 0
     - 49,628
     - `clock tree rebuild <clock_tree_rebuild.rst>`_
   * - TX lane retune (ECO stage), clean checkout
     - bef2e07
     - GDS, whole sign-off (PASS) with ``--record``, own checks
     - +11.0 (TX), core_clk +31.8 (flow)
     - 0
     - +26.0 SS, +7.4 FF
     - 0
     - 0
     - 49,628
     - `TX lane ECO <tx_lane_eco.rst>`_
   * - Release 1.0
     - bef2e07, same build as above
     - release bars (PASS), hand-off views and their checks
     - +11.0 (TX)
     - 0
     - +26.0 SS, +7.4 FF
     - 0
     - 0
     - 49,628
     - `release 1.0 <release_1_0.rst>`_
   * - Mutants of the DROP_COUNT lines (release 1.1)
     - 66cea22, patched copy
     - RTL, ECO bench and unit bench
     - -
     - -
     - -
     - -
     - -
     - -
     - `ECO mutants <eco_mutants.rst>`_
   * - Release 1.1, DROP_COUNT as a functional ECO
     - 228cd7a
     - GDS, sign-off frozen, equiv, slack and electrical (PASS), own checks
     - +11.0 (TX)
     - 0
     - +23.7 SS, +7.5 FF
     - 22 gcell edges, all with free tracks
     - 0 (router)
     - 50,134
     - `functional ECO <eco_function.rst>`_
   * - ECO configuration, first whole run
     - e018fd3
     - sign-off FAIL (parasitics: new flops' names with bare brackets), stopped
     - not read
     - not read
     - not read
     - -
     - not read
     - 50,134
     - `functional ECO <eco_function.rst>`_
   * - Release 1.1, clean checkout, release 1.0 and the ECO
     - ed5ec96
     - GDS of both, SIGNOFF PASS for mlw and mlw_eco, release run PASS, 0 of 13 steps failed
     - +11.0 (TX)
     - 0
     - +23.2 SS, +7.5 FF
     - none
     - 0
     - 50,134
     - `release 1.1 <release_1_1.rst>`_
   * - Release 2.0 flow with spares, release 1.1 RTL (no new gate)
     - 9446db0
     - GDS, sign-off power only (130.06 mW)
     - not read
     - not read
     - not read
     - none reported
     - 0 (router)
     - 50,522
     - `power recovery <power_recovery.rst>`_
   * - Release 2.0, 159 gates, chains by place
     - 478e3a9
     - GDS, sign-off FAIL (rtl: unread memories; record: no row), 111.27 mW
     - +10.9 (TX)
     - 0
     - +8.3 FF
     - none reported
     - 0 (router)
     - 5,267 hold buffers
     - `power recovery <power_recovery.rst>`_
   * - Release 2.0, chains by gate, packed arrays
     - 2f60d84
     - GDS, sign-off FAIL (design: checker bound into the bench; record), 111.05 mW; own targets FAIL (a sink at 279.7 ps)
     - +14.5 (TX)
     - 0
     - +8.5 FF
     - none reported
     - 0 (router)
     - 51,631
     - `power recovery <power_recovery.rst>`_
   * - Release 2.0, sink ECO on the routed layout
     - 7cc135b
     - GDS, SIGNOFF PASS for mlw_v2 (figures recorded), 111.05 mW
     - +14.5 (TX)
     - 0
     - +26.8 SS, +8.5 FF
     - none reported
     - 0 (router)
     - 51,631
     - `power recovery <power_recovery.rst>`_
   * - Release 2.0, clean checkout, releases 1.0, 1.1 and 2.0
     - a7b64d2
     - GDS of all three, SIGNOFF PASS for mlw, mlw_eco and mlw_v2, release run PASS, 0 of 23 steps failed
     - +14.5 (TX)
     - 0
     - +26.8 SS, +8.5 FF
     - none reported
     - 0 (router)
     - 51,631
     - `release 2.0 <release_2_0.rst>`_
   * - Bench, mutants and wrong copies of the redesigned RETAIN_PEAK (release 2.1)
     - fce8f99, patched copy
     - RTL, bench, unit bench, sign-off function checks (PASS)
     - -
     - -
     - -
     - -
     - -
     - -
     - `RETAIN_PEAK bench <retain_peak_bench.rst>`_
   * - Release 2.1 ECO, first plan (live count, read at the decode)
     - fd526a2
     - ECO stage on release 2.0's final database, not signed off
     - -422.0 (peak compare)
     - -
     - +8.9 FF
     - none reported
     - 0 (router)
     - 51,631, none changed
     - `RETAIN_PEAK ECO <retain_peak_eco.rst>`_
   * - Release 2.1 ECO, count copy, read after the decode, router free
     - c18f53e
     - ECO stage; frozen check: 6 cells added, 341 nets routed again
     - -1.8 (LINK_STATUS bit 18)
     - -
     - +8.9 FF
     - none reported
     - 0 (router)
     - 51,631, none changed
     - `RETAIN_PEAK ECO <retain_peak_eco.rst>`_
   * - Release 2.1 ECO, taps by slack, held wiring, no TIEHI
     - 774ac01
     - ECO stage and a sign-off run: electrical FAIL (read marker slew 429 ps), equiv 3 registers, 111.06 mW
     - +14.5 (TX); +5.7 at LINK_STATUS bit 22 by the ECO stage's timing
     - 0
     - +8.5 FF
     - none reported
     - 0 (router)
     - 51,631, none changed, 138 nets
     - `RETAIN_PEAK ECO <retain_peak_eco.rst>`_
   * - Release 2.1 ECO, buffered far nets, bit 6 branch held short
     - 2ef4cb5
     - ECO stage, quick sign-off of frozen, electrical (PASS) and equiv (open)
     - +14.6 (TX), +33.6 through the taps
     - 0
     - +9.0 FF
     - none reported
     - 0 (router)
     - 51,631, none changed, 144 nets
     - `RETAIN_PEAK ECO <retain_peak_eco.rst>`_
   * - Release 2.1, clean checkout, releases 1.0, 1.1, 2.0 and 2.1
     - 97dbe63
     - GDS of all four; SIGNOFF PASS for mlw, mlw_eco and mlw_v2; mlw_v21 SIGNOFF OPEN after recording (equiv open), v21-equiv no answer; 2 of 32 steps failed
     - +14.5 (TX)
     - 0
     - +26.8 SS, +8.5 FF
     - none reported
     - 0 (router)
     - 51,631, none changed, 144 nets
     - `release 2.1 <release_2_1.rst>`_
   * - Release 2.1 signed off, clean checkout, releases 1.0, 1.1, 2.0 and 2.1
     - a76adfe
     - GDS of all four; SIGNOFF PASS for mlw, mlw_eco, mlw_v2 and mlw_v21; v21-equiv proved in two steps; 0 of 32 steps failed; release run SIGNOFF PASS
     - +14.5 (TX)
     - 0
     - +26.8 SS, +8.5 FF
     - none reported
     - 0 (router)
     - 51,631, none changed, 144 nets
     - `release 2.1 <release_2_1.rst>`_
   * - Trial of the 1.2 GHz grade, release 2.1's RTL at 0.833 ns with release 2.0's flow
     - 7d9c774
     - GDS; sign-off slack, clocks, electrical, sdc and frozen PASS; own targets fail the clock-path slew (63.9 ps)
     - +16.9 (TX), +24.0 internal; -66.6 after the tree before repair
     - 0
     - +26.7 SS, +9.1 FF
     - none reported
     - 0 (router)
     - 51,895 with 504 spares
     - `trial at 0.833 ns <v3_trial.rst>`_
   * - Release 3.0, first build, working build folder
     - a07123d
     - GDS; mlw_v3 29 checks PASS, record failed (no row yet), then recorded; every own check PASS
     - +8.9 (TX), +18.5 internal
     - 0
     - +18.2 SS, +8.9 FF
     - none reported
     - 0 (router)
     - 50,831 with 504 spares
     - `release 3.0 <release_3_0.rst>`_
   * - Release 3.0, clean checkout, releases 1.0 to 3.0
     - 722ae23
     - GDS of all five, every DEF equal to an earlier build; SIGNOFF PASS for mlw, mlw_eco, mlw_v2 and mlw_v21; mlw_v3 29 checks PASS, record failed on one unrecorded figure; gated share and power classes failed on a Makefile fault; 3 of 46 steps failed; after 2cd4273 both steps and the mlw_v3 release run on the same build passed, mlw_v3 release run SIGNOFF PASS
     - +8.9 (TX), +18.5 internal
     - 0
     - +18.2 SS, +8.9 FF
     - none reported
     - 0 (router)
     - 50,831 with 504 spares
     - `release 3.0 <release_3_0.rst>`_
   * - Release 3.0 signed off, clean checkout, releases 1.0 to 3.0
     - 8a1b3c3
     - GDS of all five, every DEF equal to the run of 722ae23; SIGNOFF PASS for mlw, mlw_eco, mlw_v2, mlw_v21 and mlw_v3; 0 of 46 steps failed in 165 min
     - +8.9 (TX), +18.5 internal
     - 0
     - +18.2 SS, +8.9 FF
     - none reported
     - 0 (router)
     - 50,831 with 504 spares
     - `release 3.0 <release_3_0.rst>`_
   * - Release 4.0 trial, floorplan and placement in its own outline
     - be93343
     - placement, ideal clocks, before repair
     - -12.5 internal (TX -49.3 before the tree)
     - -52.3 (TX -4,932)
     - not timed
     - 0 (global route of the placement)
     - not routed
     - 51,386 with 504 spares
     - `release 4.0 trial <v4_trial.rst>`_
   * - Release 4.0 first full pass, sign-off run and record
     - a03fcf1 (layout), b1e1a47 (record)
     - sign-off, every check but record; record written; own targets: 2 open
     - +5.3 (TX late +7.1)
     - 0
     - +23.4 SS, +6.7 FF
     - 0 (router)
     - 0 (sign-off DRC)
     - 55,249 with 504 spares
     - `release 4.0 first pass <release_4_0_first_pass.rst>`_
   * - Release 4.0 first pass in a clean make signoff of all releases
     - be5afa5
     - GDS of releases 1.0 to 4.0, every sign-off and own step
     - +5.3 (TX late +7.1)
     - 0
     - +23.4 SS, +6.7 FF
     - 0 (router)
     - 0 (sign-off DRC)
     - 55,249 with 504 spares
     - `release 4.0 first pass <release_4_0_first_pass.rst>`_
   * - Release 4.0 closure, intermediate layouts (trunk on global routes, ECO on the sign-off extractor)
     - 4bda96a to 6c340f9, working build
     - sign-off runs c1 (PASS) and c2 (PASS, port buffers moved in placement, reverted)
     - +9.8 (c1), +7.2 (c2)
     - 0
     - +9.5 FF (c1), +8.9 FF (c2)
     - 0 (router)
     - 0 (sign-off DRC)
     - 55,131 (c1), 55,356 (c2), with 504 spares
     - `release 4.0 <release_4_0.rst>`_
   * - Release 4.0, recording run of the figure checks
     - f4a1915, working build
     - figures of runs/signoff.csv
     - +7.8 (TX late, lane 1)
     - 0
     - +25.3 SS, +9.5 FF
     - 0 (router)
     - not run
     - 55,131 with 504 spares
     - `release 4.0 <release_4_0.rst>`_
   * - Release 4.0 in a clean make signoff of all releases, and its release run
     - f4a1915
     - GDS of releases 1.0 to 4.0, every sign-off and own step; release run of mlw_v4
     - +7.8 (TX late, lane 1)
     - 0
     - +25.3 SS, +9.5 FF
     - 0 (router)
     - 0 (sign-off DRC)
     - 55,131 with 504 spares
     - `release 4.0 <release_4_0.rst>`_
   * - make signoff of releases 1.0 to 4.0 on the release 4.0 sources
     - eac0737, working build from empty
     - GDS of releases 1.0 to 4.0 with the ECO layouts of 1.1 and 2.1, every sign-off and own step (0 of 59 failed)
     - +7.8 (release 4.0, TX late, lane 1)
     - 0
     - +25.3 SS, +9.5 FF (release 4.0)
     - 0 (router)
     - 0 (sign-off DRC)
     - 55,131 with 504 spares (release 4.0)
     - `release 4.1 <release_4_1.rst>`_
   * - Release 4.1 first and second layouts, and the trial with clock trunks on M6 and M7
     - 40b9f82 and be9baa5; the trial uncommitted; builds of their own
     - sign-off --only slack,clocks,electrical and the own target check
     - +4.1 (first), +9.0 (second), +11.1 (trial, flow extraction)
     - 0
     - +8.1 FF (first), +8.6 FF (second)
     - 0 (router)
     - not run
     - not read
     - `release 4.1 <release_4_1.rst>`_
   * - Release 4.1 steps of make signoff, with --record, and its release run
     - b630c01, working build
     - GDS of release 4.1, sign-off of mlw_v41 and its own steps; release run of mlw_v41
     - +8.4 (TX late, lane 1)
     - 0
     - +23.2 SS, +8.35 FF
     - 0 (router)
     - 0 (sign-off DRC)
     - 54,488 with 504 spares
     - `release 4.1 <release_4_1.rst>`_
   * - make signoff of releases 1.0 to 4.1, the ECO layouts of 1.1 and 2.1 among them
     - 504db26, clean clone, build folder empty at the start (layouts built at fb0bc6e)
     - GDS of releases 1.0 to 4.1, every sign-off and own step (0 of 74 failed, 4 h 24 min)
     - +8.4 (release 4.1, TX late, lane 1)
     - 0
     - +23.2 SS, +8.35 FF (release 4.1)
     - not read
     - 0 (router and sign-off DRC, release 4.1)
     - 54,488 with 504 spares (release 4.1)
     - `release 4.1 <release_4_1.rst>`_
