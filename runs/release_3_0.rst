==============================
Release 3.0, the 1.2 GHz grade
==============================

Signed-off run, commit 8a1b3c3
==============================

``make signoff`` from a clean checkout of commit 8a1b3c3, with an empty build
folder, rebuilt releases 1.0 to 3.0 to GDS and gave SIGNOFF PASS for
``mlw``, ``mlw_eco``, ``mlw_v2``, ``mlw_v21`` and ``mlw_v3`` with every own
check passing: 0 of 46 steps failed, in 165 minutes. Every final DEF
equals the one of the run of 722ae23 below.

.. code-block:: text

   SIGNOFF PASS mlw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlw_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mlw_v2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mlw_v21: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mlw_v3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make signoff: 0 of 46 steps failed

Clean run, commit 722ae23
=========================

``make signoff`` from a clean checkout of commit 722ae23, with an empty build
folder, rebuilt releases 1.0, 1.1, 2.0, 2.1 and 3.0 to GDS in 157 minutes,
with CI running beside it. Every layout equals an earlier build byte for
byte: the final DEFs of releases 1.0, 1.1, 2.0 and 2.1 those of the clean
run of commit a76adfe, although the clock tree aims had moved from the tree
script into the flow settings, and release 3.0's the DEF of the first build
below. The run gave SIGNOFF PASS for ``mlw``, ``mlw_eco``, ``mlw_v2`` and
``mlw_v21``. Three of its 46 steps failed:

.. code-block:: text

   FAIL  record       20 of 21 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints
   SIGNOFF FAIL mlw_v3 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   make[1]: *** No rule to make target '/final/mlw.v', needed by 'gated-share'.  Stop.
   FAIL make --no-print-directory gated-share
   FAIL make --no-print-directory power-classes
   make signoff: 3 of 46 steps failed

The recording run of the first build had left out the ``constrained`` check,
whose figure ``timed_endpoints`` the record compares; every other figure of
``mlw_v3`` equalled its row. A ``--record --only constrained`` run wrote the
row (46,649). The gated share and power class steps named release 3.0's
build folder before the Makefile defined it, so they found no netlist;
with the folder named first (commit 2cd4273) both pass on the clean build:
release 3.0 has 175 gates and 62.5% of its ``core_clk`` flops behind them,
and its power by class is that of the first build. Every other own check of
release 3.0 passed in the clean run, as did every own check of the older
releases.

The release run, ``signoff run signoff/mlw_v3.toml --release`` on the same
clean build at commit 2cd4273 (``build/signoff/mlw_v3_release``), then
passed every check:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mlw_v3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report says ``"release": true``. It took 19 minutes. A clean
``make signoff`` in which all five levels pass in one run is still to be
made at commit 2cd4273 or later; the run of 8a1b3c3 above is that run.

On the same clean build, ``make handoff handoff-check handoff-tests lanes``
wrote release 3.0's views at 0.833 ns, found every view within 3 ps of flat
timing (2,152 slacks in ``func``, 2,216 in ``shift``), caught the nine
altered inputs (three abstracts against the layout, four against release
2.1's pins and outline, the FF view at SS and a lane log that misses), and
gave the lane table with no miss at SS and FF.

First build
===========

Release 3.0 was built by ``make v3`` in the working build folder from the
flow and RTL of commit a07123d (later commits up to this record change
checks, make targets and documents only), and judged by ``signoff run
signoff/mlw_v3.toml`` (``build/signoff/mlw_v3``), by the own checks on the
same layout with that run's parasitics, and by the hand-off views and lane
table of the same layout. The RTL is release 2.1's with the register core
patch of release 3.0 and no pipeline change (*Mamore-MLW specification*,
section 1.2 GHz speed grade).

The sign-off run passed 29 checks and failed one, ``record``, because
``runs/signoff.csv`` had no row for ``mlw_v3``; a second run with
``--record --only bench,size,placement,routing,slack,power,exceptions``
wrote them.

Clock structure
===============

Two changes to the flow's clock settings decided the grade's clock figures.
The first gave each TX lane branch a repeater at its tap, which took the
shared feed net out of the tree, with the launch flops aimed at 288 ps and the
forwarded clocks at 342 ps in the tree and 343 ps on the extracted wires.
It was tried on release 2.1's RTL in ``build/mlw_v3_clk``. Two lanes' launch
branches then landed 4 to 6 ps over their aim, and one delay cell, about
52.5 ps, put their forwarded clocks at 345.8 and 346.1 ps. The second
narrowed the launch tolerance from 8 to 4 ps and moved the aims to 287 ps
for the launch and 343.5 and 344.5 ps for the forwarded clocks.

.. list-table:: Clock figures at SS (ps)
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - Figure
     - Trial, release 2.0's settings
     - Lane repeaters, first aims
     - Release 3.0
     - Aim
   * - Clock-path slew, worst pin
     - 63.9
     - 53.8
     - 54.2
     - at most 55
   * - Earliest ``core_clk`` sink
     - 281.2
     - 287.6
     - 286.9
     - at least 285
   * - Latest ``tx_fclk`` pin
     - 345.3
     - 345.9
     - 344.4
     - at most 345
   * - ``core_clk`` skew
     - 46.6
     - 45.5
     - 30.9
     - at most 70
   * - TX late margin, worst lane
     - 16.9
     - 8.9
     - 8.9
     - at least 0
   * - TX early margin, worst lane
     - 36.2
     - 45.5
     - 44.6
     - at least 0

The trial and release 3.0 are measured with their sign-off runs'
parasitics, the middle column with the flow's own extraction. The worst
clock-path slew of release 3.0 lies on a leaf buffer's input
(``clkbuf_leaf_3__011938_/A``), no longer on the lanes' feed. The smaller gap
between launch and forwarded clock costs about 8 ps of TX late margin, which
the specification accepts for the insertion aims.

Closure by class
================

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Class
     - Before
     - After
   * - Setup, internal
     - placed, ideal clocks: -49.6 ps on 73 endpoints (packer line batch
       sequence from the closed-line head, 6.0% of the period); tree built,
       before repair: -91.2 ps on 229 endpoints
     - repair at the tree: 1,843 cells up, 1,370 down, 2,642 to another Vt,
       368 buffers, +5.5 ps; sign-off +18.5 ps at SS (``wc_app_valid`` to the
       ingress descriptor register)
   * - Setup, TX window
     - placed, ideal clocks: -48.1 ps (the window needs the tree's gap)
     - sign-off +8.9 ps at SS on ``tx1_data[8]``, late margin 8.9 to 10.7 ps
       at SS and 16.7 to 18.0 ps at FF (lane table)
   * - Hold
     - tree built: -41.5 ps on 1,128 endpoints
     - 2,066 hold buffers at the tree and 380 after global routing; sign-off
       +18.2 ps at SS, +8.9 ps at FF (framer gearbox word)
   * - Clock slew and insertion
     - the trial's 63.9 ps and 281.2 ps
     - 54.2 ps and 286.9 to 344.4 ps (above)
   * - Routing
     -
     - no DRC violation from the router or the sign-off deck, every net
       routed, LVS passed
   * - Power and drop
     -
     - 124.77 mW at TT on the workload against 132.0; static drop 1.85% on
       VDD and 2.33% on VSS (estimates)

No violation was left for an ECO on the routed database. The flow's ECO
stage ran as scripted: it retuned each lane's last delay cell toward 344.5 ps
(to 343.2 to 344.4 ps) and found no ``core_clk`` sink under its 287 ps floor.

Sign-off
========

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 164 s
   PASS  slack        42 of 42 items passed, 363 s
   PASS  rtl          6 of 6 items passed, 558 s
   PASS  clocks       28 of 28 items passed, 958 s
   PASS  bench        18 of 18 items passed, 1072 s
   PASS  drc          3 of 3 items passed, 1689 s
   PASS  mutants      2 of 2 items passed, 1770 s
   PASS  goals        6 of 6 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mlw_v3: run once with --record, and commit it
   figures: bench_payload_bits_per_cycle_4k=122.72 bench_payload_bits_per_cycle_64b=83.11
     bench_commit_latency_core_cycles=8.49 synth_cells=43461 power_mw=124.77 period_ns=0.833
     setup_slack_ns=0.008858 hold_slack_ns=0.008881
   SIGNOFF FAIL mlw_v3 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The own checks on the same layout passed: the scan shift through all 16
chains (every flop but the 48 spare flops), the four-state reset check of
the RTL and the final netlist, the targets at all corners and both modes with
the grade's 70 ps skew bar, the 175 clock gates with 62.5% of the
``core_clk`` flops behind them (worst enable setup +178.8 ps at SS, hold
+57.0 ps at FF), the placed netlist's equivalence proof and its refutation,
the transfer-order comparison with release 2.1 (13 of 13 runs), and the
hand-off views, their comparison with flat timing (no difference over 3 ps)
and the abstract's pins, outline and supply pins against release 2.1's.

Verification of the release 3.0 patches
=======================================

These runs were made on the patched copy of the working build folder at the
commits that added them (d2e8cc6, a07123d):

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Run
     - Result
   * - The bench at 0.833 ns, sign-off ``bench``
     - 12 of 12 runs pass (18 items), 122.72 and 83.11 bits a cycle
   * - ``make v3-unit``
     - UNIT PASS, plain and ``+saturate``; on release 2.1's register core the
       same bench fails with 2,328 errors, since it sees the later read
   * - ``make formal-peak-v3``, ``formal-peak-v3-refute``
     - proved (k-induction), 9 of 9 covers reached; 9 of 9 wrong copies fail
   * - ``make formal-drop-v3``, ``formal-drop-v3-refute``
     - proved; the 5 wrong copies of DROP_COUNT fail on the 3.0 core
   * - ``make v3-mutants``
     - 35 mutants of the 6 changed lines, 35 caught, none equivalent
   * - ``make v3-bench-refute``
     - 9 of 9 wrong copies caught by the unit bench; the 12 bench runs alone
       see 4 of them, and miss release 2.1's read timing, the count copy
       without reset, the copy without its lag and both past-the-end copies
   * - ``make v3-order``, ``v3-order-refute``
     - 13 of 13 runs with no difference; 7 of 7 wrong copies show a
       difference, two of which (a TX beat after the link falls, sweep
       reports lowest queue first) pass the bench alone
   * - ``make v3-equiv``, ``v3-equiv-refute``
     - the placed and the final netlist proved equal to the RTL (about 10 s
       each); the netlist with the inverted ``ahb_hresp`` buffer ends with a
       proved difference (exit status 1) in 50 s
   * - ``make v3-round-trip``
     - BENCH PASS; 109.30 and 73.90 bits a cycle, commit latency 8.00

Targets against release 2.1
===========================

Release 3.0's figures come from the sign-off run and own checks above,
release 2.1's from the clean run of commit a76adfe (``runs/release_2_1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 34 20 23 23

   * - Target (the specification's)
     - Goal, 1.2 GHz grade
     - Release 3.0
     - Release 2.1 (1.0625 GHz)
   * - Setup at SS, 5% OCV, 28 ps uncertainty, both modes
     - at least 0
     - +8.9 ps (TX port), +18.5 ps internal; +14.0 TT, +16.6 FF
     - +14.5 ps (TX port)
   * - Hold at SS and FF, 8 ps uncertainty, both modes
     - at least 0
     - +18.2 ps SS, +8.9 ps FF
     - +26.8 ps SS, +8.5 ps FF
   * - ``core_clk`` insertion to every sink and ``tx_fclk`` pin at SS
     - 280 to 350 ps (aim 285 to 345)
     - 286.9 to 344.4
     - 282.2 to 346.5
   * - ``core_clk`` skew at SS
     - at most 70 ps (80 in 2.1)
     - 30.9
     - 49.7
   * - ``tx_fclk`` lane-to-lane skew at SS
     - at most 100 ps
     - 2.4
     - 0.9
   * - ``rx_fclk`` insertion, spread within a lane at SS
     - at most 150 ps, 25 ps
     - 70.6, 67.1; 1.9, 1.2
     - 69.4, 71.1; 1.2, 1.9
   * - TX window per lane, late and early margin at SS (FF)
     - at least 0
     - late 8.9 to 10.7 (16.7 to 18.0), early 44.6 to 46.0 (48.0 to 48.6) ps
     - late 14.5 to 16.5, early 38.4 to 42.2 ps
   * - RX setup and hold margin per lane at SS (FF), eye 221 ps either side (250 in 2.1)
     - at least 0
     - 164.8 to 189.1 (180.7 to 195.8) ps
     - 193.8 to 222.4 ps
   * - Clock-path slew at every pin of every tree, SS, TT, FF, both modes
     - at most 60 ps (aim 55)
     - 54.2, 40.0, 35.9
     - 57.7, 45.8, 40.5
   * - Power at TT on the bench workload
     - at most 132.0 mW (117.0 in 2.1)
     - 124.77 mW
     - 111.05 mW
   * - Payload bits per cycle, 4 KiB and 64-byte appends (bench workload)
     - at least 120, 76
     - 122.72, 83.11
     - 122.71, 83.11
   * - The same at a 1.9 us round trip, 2281 cycles (``make v3-round-trip``)
     - no bound
     - 109.30, 73.90
     - (2019 cycles are 1.9 us)
   * - Commit latency, core cycles beyond one ``rx_fclk`` cycle (bench)
     - at most 10
     - 8.49
     - 8.00
   * - SLVT share of cells, utilization
     - at most 35%, 52%
     - 5.2%, 52.7%
     - 5.9%, 52.7%
   * - Static IR drop, worst rail (fed every 50 um on M9)
     - at most 3%
     - 2.33% (VSS), 1.85% (VDD)
     - 2.02%
   * - Signals up to M7, supply on M8 and M9
     - M7
     - no signal wire on M8 or M9
     - the same
   * - Ports, pins, pin order and outline against release 2.1
     - unchanged
     - unchanged (frozen check, and the abstract's pins and supply pins)
     - unchanged against release 2.0
   * - Scan, clock gates
     - full scan; gates of release 2.0
     - every flop but the 48 spares on a chain; 175 gates, 62.5% of ``core_clk`` flops
     - 17 ECO registers unscanned; 175 gates
