=================================
Release 4.0, the first full pass
=================================

``make v4`` built release 4.0 from its frozen RTL (the patches of commit
447dff5) to GDS at commit a03fcf1, with release 3.0's clock aims, lane
structure, spares and repair, in the outline that the floorplan computed:
170.424 by 272.700 um. Commit b1e1a47 froze that outline in release 4.0's
settings, and a build with the frozen figures gave the same floorplan,
placement and tree DEFs byte for byte. Every stage took under four minutes
on 8 threads. The picture (``release_4_0_first_pass.png``, drawn by
``flow/picture.tcl`` in ``make v4``) shows the ten banks in two rows of five
with banks 8 and 9 at the east ends, the pack and ingress banks west of the
array and the flush and descriptor banks in the south-east.

Flow
====

.. list-table:: Worst setup slack by unit at SS (ps)
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - Unit
     - Placed, ideal clocks
     - After the tree
     - Final, flow extraction
     - Worst path at the final stage
   * - Ports (TX windows)
     - -49.3
     - +7.0
     - +7.5
     - ``launch_data_n[32]`` of lane 1 to ``tx1_data[32]``
   * - ``u_ingress``
     - -12.5
     - +16.7
     - +5.7
     - ``wc_app_desc[8]`` to ``wc_app_ready``
   * - ``u_commit``
     - -11.8
     - +14.0
     - +53.7
     - ``committed_seq`` to ``priority_valid``
   * - ``u_framer``
     - -8.9
     - +26.1
     - +80.6
     - ``retain_tail`` to a retain bank gate's enable
   * - ``u_packer``
     - +19.1
     - +42.5
     - +79.8
     - register write data to ``next_line_seq``

Routing ended with 0 violations and 0 antenna violations. The forwarded
clocks came out later on the routed wires than the tree had estimated: the
routed-layout ECO found them at 345.7 to 349.9 ps against the 341.5 to
343.8 ps of the tree, and lanes 1 to 3 already had the fastest delay cell,
so only lane 0 reached its aim of 344.5 ps:

.. code-block:: text

   lane 0: tx_lane0_delay0 BUFx3_ASAP7_75t_L -> BUFx12f_ASAP7_75t_L, tx_fclk 345.7 -> 344.0 ps (target 344.5)
   lane 1: tx_lane1_delay0 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_L, tx_fclk 349.9 -> 349.9 ps (target 344.5)
   lane 2: tx_lane2_delay0 BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_L, tx_fclk 348.4 -> 348.4 ps (target 344.5)
   lane 3: tx_lane3_delay0 BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_L, tx_fclk 347.8 -> 347.8 ps (target 344.5)

Sign-off
========

``signoff run signoff/mlw_v4.toml`` on the layout (``build/signoff/mlw_v4``,
28 minutes on 8 jobs) passed 29 checks and failed ``record``, because
``runs/signoff.csv`` had no row for ``mlw_v4``:

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 196 s
   PASS  slack        42 of 42 items passed, 271 s
   PASS  bench        18 of 18 items passed, 780 s
   PASS  power        6 of 6 items passed, 1154 s
   PASS  ir           2 of 2 items passed, 1589 s
   PASS  mutants      2 of 2 items passed, 1687 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mlw_v4: run once with --record, and commit it
   SIGNOFF FAIL mlw_v4 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

A run with ``--record --only
bench,size,placement,routing,power,slack,constrained,exceptions`` at commit
b1e1a47 on the same layout (``build/signoff/mlw_v4_record``, 12 minutes)
wrote release 4.0's 21 figures into ``runs/signoff.csv``:

.. code-block:: text

   PASS  power        6 of 6 items passed, 666 s
   PASS  constrained  19 of 19 items passed, 743 s
   PASS  exceptions   3 of 3 items passed, 743 s
   SIGNOFF PARTIAL mlw_v4 (not signed off): 8 passed; not applicable: record; not run: lock, design, ...

With that row every check of the sign-off command passed on this layout,
but the command was not run again in full on it.

.. list-table:: Figures of the sign-off run
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 4.0, first pass
     - Release 3.0, released
   * - Setup at SS, worst
     - +5.3 ps (``wc_app_desc[8]`` to ``wc_app_ready``)
     - +8.9 ps (TX, lane 1)
   * - TX late margin at SS (output setup)
     - +7.1 ps (lane 1)
     - +8.9 ps (lane 1)
   * - Hold, SS and FF
     - +23.4 ps, +6.7 ps (``scan_in[15]`` to a lane's link synchronizer)
     - +18.2 ps, +8.9 ps
   * - Power at TT on the workload
     - 138.51 mW (limit 143.3)
     - 124.77 mW
   * - Static IR drop
     - 2.49% VSS at an ingress FIFO bank, 1.55% VDD
     - 2.33% VSS, 1.85% VDD
   * - Throughput at the workload's round trip
     - 127.01 and 85.33 at 2281 cycles
     - 122.72 and 83.11 at 2019 cycles
   * - Commit latency
     - 8.9 core cycles
     - 8.49 core cycles
   * - Cells (sign-off count), placed standard cells, wire
     - 46,471, 55,249, 575.6 mm
     - 43,399, 50,831, 490.0 mm
   * - Coverage, lines and branches
     - 99.6%, 97.7%
     - 99.6%, 97.6%
   * - Sign-off mutants (all, control)
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20

The sign-off mutation check left one mutant standing in its twelve runs:
the tag entry's write condition inside a pair's clock gate held at 1, which
writes both entries of the pair. Applied by hand to a copy of the RTL, it
fails ``make v4-tests`` (``ring_full``, ``retrain_full``, ``reset_full`` and
``sweep_wrap`` for the variant on both entries, ``ring_full`` alone for the
variant on the odd entry, which only overwrites a line retained 159 places
back). Those runs are not among the twelve that the sign-off command reads.

Clean run, commit be5afa5
=========================

``make signoff`` from a clean checkout of commit be5afa5, with an empty
build folder, rebuilt releases 1.0 to 4.0 to GDS and ran its 59 steps in 180
minutes, with CI running beside it for its first 16 minutes. Every final DEF equals
the working build's, so release 4.0's layout is this first pass's, built
from the frozen outline. The sign-off command passed at all six levels, and
one own step failed, release 4.0's target check on the open forwarded-clock
insertion:

.. code-block:: text

   SIGNOFF PASS mlw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlw_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mlw_v2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mlw_v21: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mlw_v3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS mlw_v4: 30 passed; not applicable: antenna, rebuilt, levels, faults
   tx_fclk_insertion_max.ss.func           352.7  at most 350 ps         FAIL
   make signoff: 1 of 59 steps failed

Own checks
==========

Every own check of ``make signoff`` for release 4.0 ran on this layout with
the sign-off run's parasitics. All passed but the target check:

.. code-block:: text

   PASS env RTL_DIR=build/mlw_v4/src/rtl checks/reset_x.sh rtl
   PASS checks/reset_x.sh build/mlw_v4/final/mlw.v
   PASS scan_chains: 3200 bits checked
   PASS make --no-print-directory v4-equiv EQUIV_NETLIST=build/mlw_v4/final/mlw.v EQUIV_NEEDS=build/mlw_v4/final/mlw.odb
   PASS tests/cases/release4_equiv_hresp_inverted.sed caught: a difference was proved
   PASS floorplan check: build/mlw_v4/place/mlw.odb
   release 4.0: core_clk flops: 10809, behind a gate: 7015 (64.9%), free: 3794 clock gates: 194, clocking 25 macros PASS
   gate_enables.ss: 194 gates, worst setup slack 165.1 ps PASS
   gate_enables.ff: 194 gates, worst hold slack 58.0 ps PASS
   PASS make --no-print-directory v4-tests
   PASS make --no-print-directory v4-order
   tx_fclk_insertion_max.ss.func           352.7  at most 350 ps         FAIL
   clock_slew.ss.func                       58.3  at most 60 ps          PASS

.. list-table:: Targets that the sign-off command does not measure, at SS
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - First pass
     - Aim or limit
   * - Utilization in the final layout, SLVT share
     - 52.3%, 7.5%
     - 51 to 53%, at most 35%
   * - ``core_clk`` insertion, skew
     - 293.1 to 333.3 ps, 40.2 ps
     - 285 to 345 ps, 70 ps
   * - ``tx_fclk`` insertion, lane-to-lane skew
     - 346.5 to 352.7 ps, 6.2 ps
     - 285 to 345 ps (limit 350), 100 ps
   * - Clock-path slew
     - 58.3 ps at ``clkbuf_2_2__f_core_clk/A``
     - 55 ps (limit 60)
   * - TX window, late and early
     - 7.1 to 9.3 ps, 46.7 to 48.1 ps
     - at least 0
   * - RX margins, setup and hold
     - at least 170.9 ps, at least 186.0 ps
     - at least 0

Next work
=========

Both misses are in ``signoff/pending``.

The forwarded clocks land at 346.5 to 352.7 ps. The lanes' launch flops and
their forwarded clocks hang on the same lane branch, and that branch arrives
about 10 ps later on the routed wires of the taller die than the tree
estimates: lane 1's launch flops stand at 320.2 ps late-derated in the
sign-off path, against 307.6 ps in release 3.0, for the same tree aims, and
its lane root at 285.2 ps against 267.7 ps. The forwarded clock's own cells
after the root (leaf buffer, delay cell, inverter and port buffer) take about
what they took in release 3.0. The ECO cannot take the difference back once
the delay cell is the fastest. The late margin holds (7.1 ps), since launch
and forwarded clock move together.

One experiment, outside the committed settings, lowered the launch aim alone:
release 4.0's settings with ``tx_launch_target`` at 279.0 ps rather than
287.0 and ``eco_tx_fclk_target`` at 341.5 rather than 344.5, in a build
folder of its own. The tree placed the launch flops at 279 to 283 ps and the
forwarded clocks at 337.3 to 341.3 ps, but on the routed wires the ECO found
the forwarded clocks at 346.3 to 349.7 ps again and could bring only lane 3
down to 341.1:

.. code-block:: text

   lane 0: tx_lane0_delay0 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_L, tx_fclk 348.2 -> 348.2 ps (target 341.5)
   lane 1: tx_lane1_delay0 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_L, tx_fclk 349.7 -> 349.7 ps (target 341.5)
   lane 2: tx_lane2_delay0 BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_L, tx_fclk 347.3 -> 347.3 ps (target 341.5)
   lane 3: tx_lane3_delay0 BUFx10_ASAP7_75t_L -> BUFx6f_ASAP7_75t_L, tx_fclk 346.3 -> 341.1 ps (target 341.5)

The lower aim gave the lanes longer branches (two repeaters on lanes 0, 1
and 3), whose routed delay grew by as much as the aim fell, so the error lies
in the estimate of the long lane branches to the east edge, not in the aim.
The next work is to make the routed branch match the estimate (a layer and
rule for the lane branch nets that the router keeps, or the tree's wire
model set from the routed layers) and then to set the aim; the experiment's
sign-off run was not made.

The clock-path slew of 58.3 ps is on the input of the level-2 buffer in the
north row's east pair channel, about 55 um from its level-1 driver in the band
between the rows; the flow's own extraction reads 54.3 ps there, so its
estimate runs about 4 ps low on this net. The fix is a repeater on that
trunk net or a stronger level-1 driver, in the tree step of release 4.0.

Neither change touches the RTL or the outline.
