=============================
Sign-off of the frozen design
=============================

The frozen RTL (commit 7f0edf9, 9 queues) was rebuilt from synthesis with the
reworked power grid and the retuned TX lanes (flow at commit 5c320cb, outline
frozen at 1fb3f6a with an identical placed DEF), and ``make signoff`` ran the
whole sign-off with ``--record`` (out folder ``build/signoff/mlw``, about 14
minutes) and then the own checks. Cells: 42,357 at synthesis, 46,617 placed,
48,940 after the tree, 49,868 final (518 tree buffers, 2,713 hold buffers).

Excerpt of the sign-off report::

    PASS  structure    7 of 7 items passed
    PASS  crossings    12 of 12 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       28 of 28 items passed
    OPEN  sdc          20 of 23 items passed
            fail input_delay/func: rx0_data[0] ... no [[timing.port]] gives input_ns
            fail output_delay/func: tx0_data[0] ... no [[timing.port]] gives output_ns
            fail unmatched: [[timing.port]] rx?_* matches no port
    SIGNOFF OPEN mlw (not signed off): 27 passed; open: sdc

Main figures: setup slack +9.6 ps (SS, on ``tx2_data[22]``), +14.9 ps (TT),
+17.7 ps (FF), register-to-register +50.8 ps at SS; hold slack +21.8, +11.4
and +6.9 ps; shift setup +4.06 ns; power 129.7 mW, 101.4 mW of it in the
macros (an estimate: typical-only SRAM views); static drop 2.16% (VSS,
15.1 mV) and 2.08% (VDD); 0 router and 0 judged DRC markers; utilization
54.4% after the tree and repair.

Own checks after that run::

    PASS reset_x rtl
    PASS reset_x build/mlw/final/mlw.v
    PASS scan_chains: 3200 bits checked
    core_clk_insertion_min.ss.func          284.9  at least 280 ps        PASS
    core_clk_insertion_max.ss.func          333.2  at most 350 ps         PASS
    core_clk_skew.ss.func                    48.2  at most 80 ps          PASS
    tx_fclk_insertion_max.ss.func           345.9  at most 350 ps         PASS
    tx_fclk_lane_skew.ss.func                 3.1  at most 100 ps         PASS
    rx_fclk0_spread.ss.func                   2.1  at most 25 ps          PASS
    clock_slew.ss.func                      106.9  at most 60 ps          FAIL

The clock-slew failure is at the TX lane roots: each lane's branch taps a
level-2 ``core_clk`` net through a long wire from the east edge, and that
load also slows the tree buffers below it (96 ps at
``clkbuf_3_4__f_core_clk/A``). The registers' own clock pins stay at 29 ps,
which is what the sign-off command's clock check reads. A stronger tap buffer
beside the tree driver made it worse (299 ps estimated) and the tree repair
inserted nothing; tapping each lane from a leaf net near the east edge, or a
repeater on the branch, is the next try. The item stands in
``signoff/pending``.
