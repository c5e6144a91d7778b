================================
Clock slew at the TX lane roots
================================

The own targets check of the frozen design fails on clock slew: 106.9 ps at
SS at ``tx_lane1_root/A`` against 60 ps. Each lane's branch taps a level-2
``core_clk`` net through a long wire from the east edge, and that load slows
the tree buffers below it too.

Three changes to the TX lane section of ``flow/cts.tcl`` were tried in a
scratch build (placed DEF identical to the frozen one), measured by
``checks/targets.tcl`` at SS with the flow's own extraction. None was kept.

.. list-table::
   :header-rows: 1

   * - Figure (limit)
     - Frozen design
     - Repeater per lane
     - and tapped driver BUFx12
     - and root driver BUFx16f
   * - clock slew (at most 60 ps)
     - 106.9
     - 74.2
     - 61.0
     - 60.5
   * - core_clk insertion min (at least 280 ps)
     - 284.9
     - 283.7
     - 284.3
     - 279.9
   * - core_clk skew (at most 80 ps)
     - 48.2
     - 40.3
     - 40.9
     - 33.6
   * - tx_fclk max (at most 350 ps)
     - 345.9
     - 345.8
     - 347.0
     - 340.6
   * - TX window late, worst lane
     - 9.6
     - 9.4
     - 9.6
     - 10.2

A repeater halfway along each lane's branch takes the long wire off the tree
nets, but ``clknet_2_1_0`` still runs about 65 um north from its driver to
the level-3 buffers. Sizing that driver up moves the worst pin one level up
the tree, and sizing the root driver as well speeds the whole tree after the
root padding has been chosen, so the earliest sink falls below 280 ps. The
next try is to keep the repeaters, resize the tapped driver before the root
padding is chosen (or give ``clknet_2_1_0`` its own repeater), and check the
result with the sign-off parasitics in both modes. The same check run with
estimated parasitics instead of extracted ones read far higher slew (193 to
199 ps) and was not compared on the frozen design; that difference is
unexplained.
