=============================
First placement at 14 queues
=============================

The first complete RTL was synthesized with ``NUM_QUEUES`` = 14 and taken
through floorplan, scan swap, global placement, chain stitching and legal
placement. Synthesis gave 46,303 cells, 11,268 of them flops and 16 clock
gates; placement gave 50,301 standard cells with 5.6% SLVT. An earlier
snapshot at 8 queues gave 41,593 cells at synthesis and 45,301 placed, so each
queue costs about 900 placed cells.

With about 500 tree buffers and 2,000 to 4,000 hold buffers still to come, the
placed count was estimated at 54,000 for 14 queues, 48,900 for 8, 49,800 for 9
and 50,700 for 10. ``NUM_QUEUES`` was set to 9, the nearest to the planned
50,000, and frozen.

Timing with ideal clocks at SS::

    clock              WNS          TNS  failing
    core_clk          50.4          0.0        0
    tx_fclk0         -47.4      -1505.0       41
    tx_fclk1         -53.0      -1546.0       41
    tx_fclk2         -46.7      -1601.0       41
    tx_fclk3         -46.4      -1665.0       41

Every failing path is a TX pin-window path. The launch path is a QN-only scan
flop, an inverter and the port buffer, 79 to 85 ps against the plan's 72 ps.
With ideal clocks the launch flops and the forwarded clock have the same
arrival, so the window can only close once the clock tree places the launch
flops early and the forwarded clocks late. The worst internal paths by unit
were the ingress CRC (+50 ps), the framer's header fetch (+63 ps), the packer
(+70 ps) and the commit tracker (+70 ps).

The floorplan check passed on the placed design, and failed with 12
violations on a database altered on purpose (a rotated retain bank, cells in a
keep-out, a pin on the wrong edge, a broken chain and unscanned flops). It also
found two synchronizer flops in the RX crossing FIFOs that the scan swap had
missed, which the flow then took in.
