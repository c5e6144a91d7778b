=======================================
Clock trees rebuilt for clock-path slew
=======================================

The frozen design's own targets check failed on clock slew, 106.9 ps at SS at
``tx_lane1_root/A`` against 60 ps. Reading every clock net of the frozen
layout with the sign-off SPEF showed two causes. Lane 1's branch tapped
``clknet_2_1_0_core_clk`` about 91 um from its driver, so the tree net carried
a long unbuffered stub (106.9 ps at its far end). Apart from that stub, the
upper ``core_clk`` nets, with 100 to 180 um of wire to 3 to 14 loads, read 52
to 61 ps: ``clknet_0_core_clk`` 61.2 and ``clknet_3_5__f_core_clk`` 60.6 were
over the limit too. The tree builder sizes every level for the leaves' aim,
and stepping a driver of these nets up to BUFx16f or BUFx24 took 11 to 21 ps
off its net's slowest load in an estimate.

The same check without a SPEF read 275.8 ps, because it took the platform's
clock wire values (51 ohm/um), while the layout tool prices clock trunks by
the layers they will be routed on. The flow's own estimate of the frozen
layout read 108.9 ps at the same pin, 2.0 ps above extraction.

Changes (commits 4fadb88, 1ac5a7e and cfbed1c):

- The flow's estimates load the sign-off extraction rules.
- After the tree is built, each tree driver is stepped up, from the root down,
  until its net's slowest load is within 45 ps at SS. Three drivers changed.
- Each TX lane's branch is built before the root padding, repeated with a
  BUFx12f every 80 um at most and the first repeater beside the tap's driver
  (segment length derived in the plan's section Clocks and modes). Lane 0 got
  three repeaters from ``clknet_0_core_clk``. Lanes 1 to 3 tap
  ``clknet_3_3_0_core_clk`` within one segment and need none.
- ``set_max_transition -clock_path 60`` in both SDC files, and every stage
  prints its worst clock-tree slew.

The design was rebuilt from synthesis and ``make signoff`` ran on commit
a6c238e: SIGNOFF PASS, 29 checks passed, and all five own steps passed. The
stage reports read the worst clock-tree slew as 48.0 ps after the tree
(estimate), 48.2 ps after global route and 47.4 ps extracted by the flow. On
that layout, every one of 509 clock nets' slowest-load slew estimated at
placement lies within -5.3 to +2.9 ps of its extracted figure (mean -0.1 ps).

.. list-table:: Own targets and sign-off figures at SS unless named
   :header-rows: 1

   * - Figure (limit)
     - Frozen layout
     - Rebuilt (a6c238e)
   * - clock slew, SS / TT / FF (at most 60 ps)
     - 106.9 / 92.4 / 86.7
     - 48.4 / 40.6 / 39.9
   * - core_clk insertion (280 to 350 ps)
     - 284.9 to 333.2
     - 281.3 to 322.0
   * - core_clk skew (at most 80 ps)
     - 48.2
     - 40.7
   * - tx_fclk insertion (280 to 350 ps)
     - 342.9 to 345.9
     - 338.7 to 344.9
   * - tx_fclk lane-to-lane skew (at most 100 ps)
     - 3.1
     - 6.2
   * - TX late margin, worst lane, SS / FF
     - 9.6 / 17.7
     - 8.7 / 17.1
   * - TX early margin, worst lane, SS / FF
     - 42.3 / 46.1
     - 41.6 / 45.4
   * - setup slack, SS / TT / FF (ps)
     - +9.6 / +14.9 / +17.7
     - +8.7 / +14.1 / +17.1
   * - hold slack, SS / TT / FF (ps)
     - +21.8 / +11.4 / +6.9
     - +26.0 / +13.9 / +7.4
   * - placed cells; tree cells; hold buffers
     - 49,868; 518; 2,713
     - 49,628; 489; 2,372

The worst TX late margin fell by 0.9 ps. It is ``tx1_data[24]``, 3.2 ps below
the next bit of its lane, and the forwarded clocks of lanes 1 to 3 came out
1.3 ps earlier than their tuned estimates while lane 0's came out 4.0 ps
later (sign-off SPEF, mean of early and late arrival). Neither
the placement nor the global-route estimate predicts these per-lane moves
(within 3 to 4 ps either way), so only a retune of each lane's delay cell on
extracted parasitics, as a scripted step on the routed database, would
recover them. That step was not made. Two trials that moved the target of
every lane's forwarded clock later (limit 345 ps with a 62 ps gap, and
343.5 ps with 60.5 ps) were checked in scratch builds with the flow's
extraction only and were not kept: the first left 2.4 ps to the 350 ps limit
and the second raised lane 1 by only 0.5 ps.
