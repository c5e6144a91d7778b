======================================
TX lane retune on the extracted layout
======================================

After the clock-tree rebuild the worst TX late margin was 8.7 ps at SS
(``tx1_data[24]``), 0.9 ps below the frozen layout's. Each lane's forwarded
clock is tuned in the tree stage on placement estimates, and on the extracted
layout of commit a6c238e lanes 1 to 3 came out 1.3 ps earlier than their
estimates and lane 0 4.0 ps later. Neither the placement nor the
global-route estimate predicted these moves (both missed single lanes by 3
to 4 ps), so the tree aims 8 ps under the 350 ps limit and the lanes with
early clocks lose late margin.

Two changes followed (commits 04e6810 and bef2e07). The flow's extraction now
sets the cut resistances as the sign-off run does, which it had left out.
A new stage between route and final (``make eco``, ``flow/eco.tcl``)
extracts the routed layout, resizes each lane's last delay cell toward
346 ps on the extracted wires, legalizes the resized cells with every other
cell held, and routes their nets again::

    lane 0: tx_lane0_delay0 BUFx2_ASAP7_75t_L -> BUFx5_ASAP7_75t_L, tx_fclk 343.9 -> 345.8 ps (target 346.0)
    lane 1: tx_lane1_delay0 BUFx12_ASAP7_75t_L -> BUFx4_ASAP7_75t_L, tx_fclk 341.0 -> 343.4 ps (target 346.0)
    lane 2: tx_lane2_delay0 BUFx10_ASAP7_75t_L -> BUFx4_ASAP7_75t_L, tx_fclk 340.8 -> 345.4 ps (target 346.0)
    lane 3: tx_lane3_delay0 BUFx3_ASAP7_75t_L -> BUFx8_ASAP7_75t_L, tx_fclk 339.5 -> 345.0 ps (target 346.0)
    [INFO DRT-0199]   Number of violations = 0.

The whole sign-off then ran from a clean checkout of commit bef2e07
(``make signoff`` with ``--record``): SIGNOFF PASS, 28 checks passed, and all
five own steps passed. Figures at SS from the own check and the sign-off run:

.. list-table::
   :header-rows: 1

   * - Figure (limit)
     - a6c238e
     - bef2e07
   * - TX late margin, lanes 0 to 3
     - 11.7, 8.7, 13.5, 11.5
     - 13.7, 11.0, 17.6, 16.7
   * - TX early margin, lanes 0 to 3
     - 42.9, 41.6, 43.3, 45.7
     - 41.1, 38.9, 38.6, 40.1
   * - tx_fclk insertion (280 to 350 ps)
     - 338.7 to 344.9
     - 342.6 to 346.8
   * - core_clk insertion minimum (at least 280 ps)
     - 281.3
     - 280.9
   * - setup slack SS / TT / FF (ps)
     - +8.7 / +14.1 / +17.1
     - +11.0 / +15.6 / +18.1
   * - hold slack SS / FF (ps)
     - +26.0 / +7.4
     - +26.0 / +7.4

Only lane 1 stays short of its target, since no single cell of the tuning
set lands it nearer; a second delay cell was not tried. The earliest
``core_clk`` sink is a lane 1 launch flop, 0.9 ps above the 280 ps floor,
which the launch side's tuning on estimates leaves as it is; the ECO does not
retune the launch side.
