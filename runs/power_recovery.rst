==============
Power recovery
==============

Release 2.0 aims at 117.0 mW or less on the sign-off workload, against 129.9
mW for release 1.0, with release 1.1's function. The goal stands in
``signoff/mlw_v2.toml`` from commit c99fc4c, ahead of the design work. Each
step below was judged by the sign-off power run of its layout (TT, the bench
workload's activity from the gate-level simulation), read by class with
``checks/power_classes.py`` from the run's instance table and the layout's
netlist. The classes leave out the specification's fixed 60 mW for the
macros, which no design change moves.

Where the power went
====================

In release 1.0 the 41.3 mW that the macros draw beyond the fixed estimate is
clock pin energy (39.0 mW) and leakage (2.3 mW). The views charge every edge
of a macro's clock whether the macro is enabled or not, so the four small
banks without a gate (flush and descriptor banks) drew 2.9 mW each while
they were enabled in 3% and 6% of the cycles, and the ingress FIFO banks 5.7
mW each. The flops drew 15.5 mW, nearly all at their clock pins, and the
``core_clk`` tree 6.3 mW. The largest groups of flops that are written far
less often than once a cycle were the tag array (2,688 flops, 3.5 mW), the
batch entries, the sideband entries, the packer's slot records and the four
per-queue sequence registers.

Steps
=====

Base layers with spares. The release 1.1 RTL went through the release 2.0
flow (``flow/config_v2.tcl``) with the 504 spare cells and no new gate, in a
build folder of its own. Power stayed at 130.06 mW, 0.06 mW of it in the
spares, which confirmed that the flow alone moves nothing.

Clock gates. The plan's first table, reviewed before the RTL was written
(*Mamore-MLW design review*, R29 to R36), gated whole arrays. The review
showed that a gate over 300 flops needs a subtree of two levels, which puts
its flops over the 350 ps limit, and that the committed-sequence enable
arrives too late. A trial on the placed base layout with 64 stand-in gates of
42 flops over the tag array then showed the tree builder sizing each gate and
balancing its leaves: gates at 266 to 272 ps, their flops at 303 to 335 ps,
against 285 to 335 ps for every sink. The RTL (``v2/clock_gating.patch``)
therefore has 159 gates of 32 to 55 flops or one macro pin each. The first
layout with them (commit 478e3a9) measured 111.27 mW and met setup and hold,
but it had 5,267 hold buffers against 2,372 in release 1.0, and the sign-off
RTL check could not read the design: three arrays written by one process per
gated clock stayed memories (``$mem_v2``).

Chains by gate, packed arrays. Most of the new hold buffers sat on scan-in
paths, where a chain hopped between flops of different gates, whose clocks
come from different leaves. With ``scan_order_by_gate`` the flops of each gate
follow each other in their chain, and hold buffers fell to 2,549. The three
arrays were declared packed, which the RTL check then read and proved
(commit 2f60d84).

.. list-table:: Power by class at TT on the workload (mW), sign-off power runs
   :header-rows: 1
   :widths: 28 12 12 12 12

   * - Class
     - Release 1.0
     - Base layers with spares
     - 159 gates, chains by place
     - Chains by gate, packed arrays
   * - Macros beyond the fixed estimate
     - 41.34
     - 41.39
     - 32.27
     - 32.26
   * - Flops on a free clock
     - 15.47
     - 15.41
     - 7.21
     - 7.27
   * - Flops behind a gate
     - 0
     - 0
     - 0.15
     - 0.16
   * - Clock gates
     - 0.02
     - 0.02
     - 0.22
     - 0.25
   * - Clock tree buffers
     - 6.32
     - 6.52
     - 4.53
     - 4.22
   * - Logic and repair buffers
     - 6.75
     - 6.66
     - 6.82
     - 6.83
   * - Spare cells
     - -
     - 0.06
     - 0.06
     - 0.06
   * - ``power_mw`` (with the fixed 60 mW)
     - 129.90
     - 130.06
     - 111.27
     - 111.05

The gates save 9.1 mW in the macros and 8.2 mW in the flops, as the plan
expected (about 17 mW), and the tree draws 2.1 mW less, since the leaf
buffers behind a gate stop with it. The 175 gates draw 0.25 mW. Descriptor
bank 1 has no gate, because the idle scanner reads it in nearly every cycle.

Gated share. ``checks/gated_share.py`` counts 6,275 of 10,019 ``core_clk``
flops behind a gate in release 2.0 (62.6%), and 23 macro clock pins, against
no flop and 16 macro pins in releases 1.0 and 1.1.

What failed on the way
======================

- The first gate table (8 tag gates of 336 flops and whole-array gates for
  the sequence registers), by review before any RTL: over the insertion limit
  and the committed-sequence enable's setup.
- The sign-off bench may not reach inside the design, so the gate checker
  (``v2/mlw_gate_check.sv``) could not join the sign-off bench. In the one run
  where it did, it caught the two enable mutants that the bench alone leaves.
  It runs under ``make v2-lockstep``, and ``make v2-refute`` shows it and the
  lockstep comparison failing three wrong copies, two of which mirror those
  mutants.
- The routed layout of commit 2f60d84 put one gated macro clock pin at 279.7
  ps, 0.3 ps under the specification's 280 ps, because routing took up to 10
  ps off the estimated arrival of the pins one buffer behind a gate. The ECO
  on the routed layout now gives the buffer of any ``core_clk`` sink under 282
  ps a weaker cell (``eco_sink_floor``).
- The routed layout puts all four TX lane branches on one tree net
  (``clknet_3_4__f_core_clk``), whose driver was sized before the branches
  were attached, and whose seven loads span 115 um. Its slowest load reads
  57.8 ps at SS, under the 60 ps limit but over release 1.1's 48.9 ps. A
  second step-up of the tapped net's driver after the branches (a trial
  layout in a folder of its own, not committed) took it to BUFx24, but the
  whole subtree then came earlier, 18 tag-array flops fell to 280.7 ps with no
  buffer of their own to slow, and the sink ECO weakened two macro clock
  buffers until their pins read 68.8 ps. The trial was dropped, and the sink
  ECO now stops short of a 45 ps slew at the sink.


Targets before and after
========================

Release 1.1 from the clean run of commit ed5ec96, release 2.0 from the clean
run of commit a7b64d2 (sign-off of ``mlw_v2`` and ``checks/targets.sh`` on
its layout with the run's parasitics).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Release 1.1
     - Release 2.0
   * - Power at TT (goal at most 117.0 mW)
     - 130.0 mW
     - 111.05 mW
   * - Setup at SS, TT, FF (TX port)
     - +11.0, +15.6, +18.1 ps
     - +14.5, +18.3, +20.4 ps
   * - Hold at SS, FF
     - +23.2, +7.5 ps
     - +26.8, +8.5 ps
   * - ``core_clk`` insertion, skew at SS
     - 281.7 to 347.7, 40.3 ps
     - 282.2 to 346.5, 49.7 ps
   * - ``tx_fclk`` lane-to-lane skew
     - 4.3 ps
     - 0.8 ps
   * - ``rx_fclk`` insertion, spread
     - 76.8, 71.9; 2.4, 1.5 ps
     - 69.4, 71.1; 1.2, 1.9 ps
   * - Clock-path slew, SS, TT, FF
     - 48.9, 40.7, 40.0 ps
     - 57.8, 45.9, 40.6 ps
   * - TX late and early margin at SS
     - 11.0 to 17.6, 38.6 to 41.1 ps
     - 14.5 to 16.5, 38.4 to 42.2 ps
   * - RX setup and hold margin at SS
     - 197.0 to 214.7 ps
     - 193.8 to 222.4 ps
   * - SLVT share, utilization
     - 7.5%, 52.1%
     - 5.9%, 52.7%
   * - Static IR drop, VSS and VDD
     - 2.12%, 2.08%
     - 2.02%, 1.69%
   * - Throughput 4 KiB and 64 B, commit latency
     - 122.71, 83.12, 8.98
     - 122.71, 83.12, 8.98
   * - Placed cells
     - 50,134
     - 51,631 (504 spares)

The clock slew, the ``core_clk`` skew, the RX setup margin and the TX early
margin are thinner than in release 1.1, for the reasons in the README. The
power goal was set in the configuration before the first gate was designed.
