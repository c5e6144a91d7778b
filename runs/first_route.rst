=======================================
First routed layout and whole sign-off
=======================================

The first pass through clock tree, routing, fill and GDS was built from the
14-queue netlist of the first placement (the RTL's default had meanwhile
become 9 queues, which the rtl check then caught). Stage times on 8 threads:
tree 1 minute, routing 35 s, finish 18 s, GDS 12 s; the whole sign-off run
took 15 minutes.

Detailed routing first ended with 1,349 violations, 1,300 of them on M4 and
V5 at the pack banks' pin edge, whose pins sit exactly under M5 tracks at
0.144 um pitch. Blocking M5 over each macro's pin column during detailed
routing only cleared all of them.

Clock tree at SS (own report, ``flow/clock_report.tcl``):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Insertion (ps)
   * - core_clk registers
     - 280 to 327, mean 313, skew 46
   * - SRAM clock pins
     - 289 to 311
   * - tx_fclk pins
     - 343 to 361, lane-to-lane 18
   * - rx_fclk0, rx_fclk1
     - 68 and 69, spread 1.4 and 1.6
   * - fabric_clk
     - 176 to 178

TX window slack per lane at SS was +10.2, +7.3, +5.5 and +10.9 ps late and
+42 to +44 ps early. The window needed a launch-to-forwarded-clock gap of
about 62 ps, because the inverting scan flop fed the port buffer through an
inverter; three ``tx_fclk`` pins came 3 to 11 ps over the 350 ps limit. The
launch registers now hold the complement of the data, which removes that
inverter.

Sign-off verdict (run ``build/backend/so_full``), SIGNOFF FAIL; failed items::

    FAIL  drc    rule/M7.W.2: 45 of 'Max. horizontal width of M7 : 640nm' at (80.03, 19.98) ...
    FAIL  ir     drop/VDD: 3.8903 % (at most 3), 27.2 mV at u_commit.gen_flush[1].u_flush_bank.u_macro
                 drop/VSS: 8.3474 % (at most 3), 58.4 mV at u_commit.gen_flush[0].u_flush_bank.u_macro
    FAIL  rtl    347 of 10431 registers' next states differ from the RTL
    FAIL  structure    unread_input: ahb_htrans[0]
    FAIL  crossings    unlisted/func: 447 crossings with no [[crossing]] entry
    FAIL  record       runs/signoff.csv has no row for mlw

Setup and hold passed in both modes at SS, TT and FF (functional setup WNS
+5.5 ps at SS on a TX port, core_clk +38 ps; hold WNS +24.4, +15.6 and +9.0
ps), as did clocks, electrical, routing, placement, grid, LVS, parasitics,
macros, power, equivalence, the bench, gate-level simulation, coverage and
mutants.

Causes and fixes: the M7 markers are the power grid's M6-to-M8 via stacks,
which leave a horizontal bar on M7 where M6 and M8 straps run parallel; the
drop sits at the south-east flush banks, reached by few M5 straps, with the
block fed over all of its M9 pins instead of at the specification's points
50 um apart. Both go to the grid. The rtl failure is the 14-queue netlist
against the 9-queue RTL, which a rebuild from synthesis removes. HTRANS[0]
is listed as an unread input with its reason, and every crossing is listed
in the configuration. The first timing-only run had also failed on the scan
ports' setup in the functional mode and on RX hold in shift mode (-10 ps);
both were fixed before this run.
