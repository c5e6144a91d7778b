=======================================
Trial of the 1.2 GHz grade at 0.833 ns
=======================================

Release 2.1's patched RTL was synthesized, placed, given its clock trees,
routed and finished by release 2.0's flow and settings, with the grade's
functional constraints (0.833 ns on ``core_clk`` and both ``rx_fclk``, the
write-cache budgets scaled with the period, the 221 ps RX eye), in
``build/mlw_v3_trial`` from commit 7d9c774 (``make v3-trial`` and the later
stages with the same variables). The sign-off command then judged the
finished layout with ``--only slack,clocks,electrical,sdc,frozen``, and the
own target check ran on it with the grade's constraints and 70 ps skew bar.

Synthesis and placement
=======================

Synthesis at 0.833 ns gave 44,226 cells, 5.5% of them SLVT, against 43,459
and 2.7% for release 2.0's synthesis at 0.941 ns. The placed design is timed
with ideal clocks and placement wires before any timing repair, so these
figures show the logic depth of each unit at the new period:

.. list-table:: Worst setup slack by unit after placement, SS, ideal clocks (ps)
   :header-rows: 1
   :widths: 16 14 14 56

   * - Unit
     - Trial, 0.833 ns
     - Release 2.0, 0.941 ns
     - Worst path of the trial
   * - ``u_ingress``
     - -0.5
     - +22.8
     - CRC32C state bit to the partial sum (XOR tree over 128 data and 32 state bits)
   * - ``u_commit``
     - +1.5
     - -97.9
     - committed sequence compare and update
   * - ``u_packer``
     - +4.6
     - +5.6
     - fill offset to the pack bank write enables
   * - ``u_framer``
     - +4.6
     - +41.5
     - ring size to the partner line address
   * - ``u_queue_table``
     - +11.5
     - +83.5
     - close scanner stage to the close queue register
   * - ``u_regs``
     - +33.6
     - -95.2
     - retain tail to the register core's read data
   * - TX ports
     - -42.4
     - -43.3
     - launch flop to ``tx3_data``; the window needs the tree's gap between
       launch and forwarded clock, which ideal clocks do not have

Release 2.0's synthesis at 0.941 ns left two units about 96 ps short at this
stage and closed them in repair. At 0.833 ns the synthesis spends its effort
where the period asks, and every internal unit lies within 5 ps of the
period. The worst paths of release 1.0's sign-off, 41 to 70 ps of slack by
unit at 0.941 ns, were what repair had left, not the logic's limit.

Clock tree and repair
=====================

After the trees were built and before repair, the worst setup slack was
-66.6 ps on 144 endpoints, led by the ingress FIFO's write data from the
CRC32C sum, the packer's batch sequence and the TX ports. Repair closed them
with sizing and threshold swaps alone: 1,912 cells up, 1,267 down, 2,711 to
another Vt, 369 buffers, and 1,961 hold buffers, to +12.8 ps.

.. list-table:: Worst setup slack of the trial by stage, SS (ps)
   :header-rows: 1
   :widths: 40 15 45

   * - Stage
     - WNS
     - Worst endpoint
   * - Tree built, before repair
     - -66.6
     - ingress FIFO bank 0 write data
   * - Tree, after repair (placement wires)
     - +12.6
     - ingress FIFO bank 0 write data
   * - Routed (global route wires)
     - +9.0
     - framer batch count
   * - Finished (flow's extraction)
     - +13.5
     - commit candidate tag
   * - Sign-off, SS
     - +16.9 (internal +24.0)
     - ``tx3_data[23]``; internal, CRC32C state to partial sum

Routing left no DRC violation and no antenna violation. The trial has 51,895
cells with the 504 spares, 5.4% of them SLVT, at 53.0% utilization.

Sign-off and targets
====================

The sign-off command passed slack (42 items), clocks (28), electrical (13),
sdc (23) and frozen (4) on the trial, with setup at +16.9 ps at SS, +20.4 at TT
and +22.2 at FF, and hold at +26.7, +15.5 and +9.1 ps. The own target check
passed everything but the clock-path slew:

.. list-table:: Clock targets of the trial at SS (ps)
   :header-rows: 1
   :widths: 50 20 30

   * - Target
     - Trial
     - Limit
   * - Earliest ``core_clk`` sink
     - 281.2
     - at least 280
   * - Latest ``core_clk`` sink, latest ``tx_fclk`` pin
     - 327.8, 345.3
     - at most 350
   * - ``core_clk`` skew
     - 46.6
     - at most 70
   * - Clock-path slew
     - 63.9 at ``clkbuf_4_4__f_core_clk/A``
     - at most 60
   * - TX window, late and early margin
     - 16.9 to 18.3, 36.2 to 37.9
     - at least 0
   * - RX setup and hold margin
     - 167.7 to 170.9, 181.9 to 185.0
     - at least 0

The slew comes from the same structure as release 2.0's 57.8 ps at
``tx_lane0_feed0/A``. The tree net ``clknet_3_3_0_core_clk``, driven from
(125, 180) um, feeds four level-4 buffers and the first feed cells of lanes 0
to 2 at x = 151 um between y = 153 and 229 um, and the long wire to the east
edge slows every load on it. The earliest sinks are the TX launch flops, which
the tree aims at 283 ps and routing brings to 281 to 282 ps.

Conclusion
==========

The grade does not need a pipeline stage. Synthesis at the new period and
repair with sizing and Vt close every internal path with 24 ps to spare at
sign-off and a Vt mix far under the limit. What the trial misses is in the
clock structure: the shared tree net of the TX lane branches, and sinks and
forwarded clocks aimed 1 to 3 ps inside the insertion limits. Release 3.0
gives each lane branch a repeater at its tap and aims the launch flops at
288 ps and the forwarded clocks at 343 ps.
