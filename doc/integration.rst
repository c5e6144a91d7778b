============================
Mamore-MLW integration notes
============================

The block ``mlw`` is one hard macro of 157.464 by 252.180 um in ASAP7, placed
once on the chip with its east edge against the link PHY. The write cache
connects on the west edge, the AHB-Lite fabric on the north edge and scan and
the core reset on the south edge. Inside its outline the block routes signals
on M2 to M7 and its power grid on M1, M2 and M5 to M9, with the supply pins on
M9. Its ports and registers are specified in the
*Mamore-MLW ports and registers*, and its function, budgets and floorplan in
the *Mamore-MLW specification*.

Figures below come from the layout of release 1.1, unless section Release
2.0 lists them as moved, the ECO's layout that
``make signoff`` built from a clean checkout of commit ed5ec96 on top of
release 1.0 (``runs/release_1_1.rst``). In the flow of release 1.0 an ECO
step retunes each TX lane's forwarded clock on the extracted routed layout,
and the ECO of release 1.1 leaves those lanes as they are. Each figure names
the run or report that made it:

* the sign-off run, the run of ``signoff/mlw_eco.toml`` in that
  ``make signoff``,
* the own check, ``checks/targets.tcl`` on the same layout with the sign-off
  run's SS, TT and FF parasitics and the scan shift simulation
  ``checks/scan_chains.sh`` on its netlist, which the same ``make signoff``
  ran after the sign-off command,
* the clock report, ``make eco-clocks`` on the same layout with the flow's own
  extraction,
* the lane table, ``make lanes`` from the sign-off run's SS and FF
  parasitics (section Lane timing),
* the view comparison, ``make handoff-check`` on the hand-off views of the
  same layout (section Views).

Another rebuild of the clock trees, or a change to the lane delays, will
change every clock and lane figure.

Release 4.1
===========

Release 4.1 is release 4.0 with the ports and registers mended for resets
and the idle close (*Mamore-MLW design review*, R74 to R77). It is a new
layout in release 4.0's outline, with release 4.0's ports, pins, pin order,
supply pins and feed points, and the chip takes its GDS and hand-off views in
place of release 4.0's. The sign-off configuration is ``signoff/mlw_v41.toml``,
whose ``[frozen]`` table holds the ports, pins, pin order and outline of
release 4.0's final layout.

Function, clocks, port budgets, constraints and register map are release
4.0's, and so are the chip-level constraints. The chip sees a difference
only at the resets (section Resets, and *Mamore-MLW ports and registers*,
section Resets at the ports):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 4.0
     - Release 4.1
   * - ``wc_app_ready`` and ``ahb_hreadyout``
     - flop outputs, low from the first edge after the reset pin falls
     - a ready flop ANDed with the domain's synchronized reset, low from the
       second edge after the reset pin falls
   * - Core addresses during core reset
     - ERROR at once
     - ERROR from the second ``fabric_clk`` edge after ``core_rst_n`` falls
   * - Registered outputs in core reset
     - reset at the first ``core_clk`` edge after the pin falls
     - reset at the third ``core_clk`` edge after the pin falls
   * - Core and fabric domain resets while the clock is stopped
     - asserted at once
     - asserted once the domain's clock runs
   * - Power at TT on the bench workload, limit
     - 138.72 mW, 143.3 mW
     - 139.10 mW, 143.3 mW

``make handoff RELEASE=4.1`` writes the views in ``build/mlw_v41/handoff``,
and ``make handoff-previous RELEASE=4.1`` checks that the abstract's outline,
pins and supply pins equal release 4.0's. On the views of commit b630c01's
layout, ``make handoff-check RELEASE=4.1`` found every port's slack within
0.74 ps of flat timing at SS and FF in both modes, and ``make lanes
RELEASE=4.1`` wrote the lane table with no miss.

Release 4.0
===========

Release 4.0 is the derivative of release 3.0 for chips of the 1.2 GHz grade
whose link partner has a flush round trip of 1.9 us (2281 core cycles). It
holds 160 retained lines in ten ``fakeram_256x128`` banks, 20 macros in all,
in an outline of its own (*Mamore-MLW specification*, section 160-line
retain buffer). The chip takes its GDS and its hand-off views in place of
release 3.0's. Every mask changes, and so does the block's place in the chip
floorplan, since the hard macro is larger. The sign-off configuration is
``signoff/mlw_v4.toml``.

Function, clocks, port budgets, constraints and register map are release
3.0's. The block is timed at 0.833 ns on ``core_clk``, ``tx_fclk`` and
``rx_fclk`` and at 2.5 ns on ``fabric_clk``, with the budgets of the 1.2 GHz
grade in section Release 3.0, and the chip-level constraints are the files
of release 3.0 (``mlw_chip_v3_func.sdc``, with ``mlw_chip_shift.sdc`` for
shift). The resets and the scan scheme of 16 chains in their clock domains
are unchanged, and so are the relations that the views leave out (section
Views).

What the chip changes for release 4.0:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 3.0
     - Release 4.0
   * - Outline
     - 157.464 by 252.180 um (39,709.3 um\ :sup:`2`)
     - 170.424 by 272.700 um (46,474.6 um\ :sup:`2`, 1.600:1 tall), core
       inset by 1.08 um
   * - Ports, edges and pin order
     - release 2.1's
     - release 3.0's, on the same edges in the same order
   * - Pin coordinates
     - release 2.1's
     - spread over the taller edges (next table)
   * - Supply pins
     - 29 M9 straps per rail, y 1.071 to 251.109 (VDD) or 251.630 um (VSS)
     - 31 M9 straps per rail, y 1.071 to 271.629 um on both rails
   * - Feed points of the static drop analysis
     - section Power
     - 24 VDD and 18 VSS points (table below)
   * - Retained lines, LINK_STATUS bits 23:16 and RETAIN_PEAK bits 7:0
     - 0 to 128
     - 0 to 160
   * - Flush round trip for which the throughput goals hold
     - 1.68 us (2019 core cycles)
     - 1.9 us (2281 core cycles)
   * - Power at TT on the bench workload, limit
     - 124.77 mW, 132.0 mW
     - 138.72 mW, 143.3 mW

Outline and pins
----------------

The die keeps its origin at the south west corner and the core is inset by
1.08 um on every side. The outline was frozen at release 4.0's RTL freeze.
The 568 signal pins keep release 3.0's names, directions, layers and shapes
(M4 on the west and east edges, M5 on the north and south edges) and their
order along each edge, so the chip's routes to the write cache, the fabric and
the PHY keep their order and only their end points move. ``make handoff-previous RELEASE=4.0``
checks the abstract against release 3.0's for these, and the sign-off
configuration checks the ports and pin order of the final layout against
release 3.0's final layout (``[frozen]`` in ``signoff/mlw_v4.toml``).
Positions are pin centres from the final layout.

.. list-table:: Pins by edge, release 4.0
   :header-rows: 1
   :widths: 9 7 10 9 65

   * - Edge
     - Layer
     - Pins (in, out)
     - Pitch (um)
     - Order and position
   * - West
     - M4
     - 232 (194, 38)
     - 0.624
     - ``core_clk`` at y 136.332. ``wc_app_data[0]`` to ``wc_app_data[127]``
       upwards from y 137.580 to 216.828. ``wc_app_valid``,
       ``wc_app_ready``, ``wc_app_desc[63:0]``, ``wc_commit_valid``,
       ``wc_commit_queue[3:0]`` and ``wc_commit_seq[31:0]`` downwards from
       y 135.084 to 71.436.
   * - North
     - M5
     - 88 (54, 34)
     - 0.864
     - ``fabric_clk`` at x 85.212. ``fabric_rst_n`` and the AHB inputs
       westwards from x 83.484 to 38.556, ``ahb_hreadyout``, ``ahb_hresp``
       and ``ahb_hrdata[31:0]`` eastwards from x 86.940 to 115.452.
   * - East
     - M4
     - 213 (45, 168)
     - 0.960
     - the link lanes in the PHY's lane order from 4 um below the north edge,
       y 268.716 to 49.644 (next table)
   * - South
     - M5
     - 35 (19, 16)
     - 4.608 to 4.656
     - ``core_rst_n`` at x 6.300, ``scan_mode`` at 10.956, ``scan_en`` at
       15.612, then ``scan_in[n]`` beside ``scan_out[n]`` for each chain, up
       to x 164.124

The east pins keep the order of section East edge, TX0 to TX3, RX0, RX1 and
then ``phy_link_up``, each lane contiguous with its forwarded clock in the
middle of the group, at a pitch of 0.96 um with about 2.6 um added between
lanes.

.. list-table:: East pins of release 4.0, north to south
   :header-rows: 1
   :widths: 16 10 40 34

   * - Group
     - Pins
     - y (um)
     - Clock pin y (um)
   * - TX0
     - 42
     - 268.716 to 229.356
     - 249.516
   * - TX1
     - 42
     - 225.804 to 186.444
     - 206.604
   * - TX2
     - 42
     - 182.892 to 143.532
     - 163.692
   * - TX3
     - 42
     - 139.980 to 100.620
     - 120.780
   * - RX0
     - 22
     - 97.068 to 76.908
     - 87.468
   * - RX1
     - 22
     - 73.356 to 53.196
     - 63.756
   * - Link status
     - 1
     - 49.644
     -

The scan chains keep their clocks and their pin order on the south edge.
Their lengths follow the new layout: 827 or 828 flops in each of chains 0 to
12, 80 in chain 13 and 199 in each of chains 14 and 15, 11,235 in all (own
check).

Power and feed points
---------------------

The supply pins are the block's vertical M9 straps, 1.6 um wide at 5.4 um per
net and 2.7 um from the other net's straps, as in release 3.0, over the wider
outline: VDD at x 5.130 to 167.130 um and VSS at x 2.430 to 164.430 um. The
static drop analysis of the sign-off run feeds each rail at points where one
of its own M9 straps crosses one of its own M8 straps, about 50 um apart,
which stand in for the chip's bumps. They are set in ``signoff/mlw_v4.toml``
as ``make v4-power-sources`` prints them for the outline, and the power view
holds every point to a supply pin of its own rail in the abstract.

.. list-table:: Feed points of release 4.0, on M9 (um)
   :header-rows: 1
   :widths: 14 43 43

   * - Rail
     - x
     - y
   * - VDD (24)
     - 10.530, 59.130, 107.730, 161.730
     - 10.530, 59.130, 113.130, 161.730, 210.330, 258.930
   * - VSS (18)
     - 34.830, 83.430, 137.430
     - 13.230, 61.830, 110.430, 159.030, 213.030, 261.630

The block draws 138.72 mW at TT on the bench workload,
116.3 mW of it in the macros, which is about
198 mA at 0.7 V (sign-off run). The limit of
3% per rail (21 mV at 0.7 V) is shared between the levels, so the chip's grid
from its bumps down to these points must stay within what the block leaves.

.. list-table:: Static IR drop of release 4.0 from the feed points, sign-off run
   :header-rows: 1
   :widths: 12 16 18 24 30

   * - Rail
     - Drop
     - Share of the 3%
     - Left for the chip
     - Worst point (x, y in um)
   * - VDD
     - 11.0 mV, 1.57%
     - 52%
     - 1.43%, 10.0 mV
     - ``rebuffer3737``, 32.3, 106.1
   * - VSS
     - 17.4 mV, 2.49%
     - 83%
     - 0.51%, 3.6 mV
     - ingress FIFO bank 0, 10.2, 152.2

As in the earlier releases these figures are estimates, because the macro
power rests on the platform's typical-only views and the sign-off settings
(5.65 mW for each ``fakeram_256x128`` and 2.26 mW for each other macro).

Retain capacity and registers
-----------------------------

The ten banks hold 160 lines of 256 bytes, and the retained count in
LINK_STATUS bits 23:16 (0x014) and the peak in RETAIN_PEAK bits 7:0 (0x024)
read 0 to 160. Both fields keep their 8 bits and their places, and no field
reports the size of the ring, so software that treats 128 as a full ring
must use 160 for release 4.0 (*Mamore-MLW ports and registers*, section
Registers).

The 160 lines cover the partner's round trip of 2281 core cycles. The bench
workload, with its flush round trip set to 2281 cycles, gives 127.01 payload
bits a cycle for 4 KiB appends and 85.33 for 64-byte appends (sign-off run),
against the goals of 120 and 76. The specification bounds the goal of 120 for
4 KiB appends at about 2475 cycles (2.06 us) with 4 KiB batches and 2590
cycles (2.16 us) with 16 KiB batches, where the retain buffer becomes the
limit again (*Mamore-MLW specification*, section Retain bound at 160 lines).
The post-reset guard keeps its 4096 core cycles (3.41 us), which is 1.8 such
round trips, so a completion of a flush sent just before a core reset still
arrives inside the guard and is dropped.

Timing figures
--------------

.. list-table:: Figures of release 4.0 (sign-off run and own check)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 3.0
     - Release 4.0
   * - ``core_clk`` insertion at SS, earliest sink to latest ``tx_fclk`` pin
     - 286.9 to 344.4 ps
     - 286.0 to 343.9 ps
   * - ``core_clk`` skew at SS
     - 30.9 ps
     - 44.1 ps
   * - Clock-path slew at SS, worst pin
     - 54.2 ps
     - 50.8 ps
   * - Setup slack at SS (TX port), hold slack at FF
     - +8.9, +8.9 ps
     - +7.8, +9.5 ps
   * - TX window at SS, late and early margin
     - 8.9 to 10.7, 44.6 to 46.0 ps
     - 7.8 to 12.7, 42.7 to 47.4 ps
   * - RX setup and hold margin at SS
     - 164.8 to 189.1 ps
     - 167.4 to 191.6 ps

The per-lane table at SS and FF is ``mlw_lanes.rst`` among the views, and
the west and north port budgets count from the mean arrival in the arrival
file of each corner, as before.

Views of release 4.0
--------------------

``make handoff RELEASE=4.0`` writes release 4.0's views into
``build/mlw_v4/handoff`` from the final layout in ``build/mlw_v4/final`` and
the extraction of the sign-off run of ``signoff/mlw_v4.toml``, and checks the
abstract against the final DEF and GDS. ``make handoff`` alone still builds
release 3.0's. Because a layout can be rebuilt after its sign-off run, every
view that reads the extraction first checks that the final DEF is the one
that the run extracted, by the sum that the run records, and the target
fails otherwise.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - View
     - File
     - Made from
   * - GDS, netlist
     - ``mlw.gds``, ``mlw.v``, ``mlw_pg.v``
     - the final layout, as for release 3.0
   * - LEF
     - ``mlw.lef``
     - an abstract of the final layout with the new outline, the pins of the
       table above and VDD and VSS on M9
   * - Liberty, mean arrival
     - ``mlw_func_SS.lib`` to ``mlw_shift_FF.lib``, with
       ``mlw_<mode>_<corner>_arrival.tcl``
     - a timing model for each mode and corner from that corner's sign-off
       SPEF
   * - SPEF
     - ``mlw_SS.spef``, ``mlw_TT.spef``, ``mlw_FF.spef``
     - the sign-off run's extraction
   * - SDC
     - ``mlw_v3_func.sdc``, ``mlw_shift.sdc``, ``mlw_chip_v3_func.sdc``,
       ``mlw_chip_shift.sdc``
     - the constraints of the grade, and the chip constraints of release 3.0
   * - Lane table
     - ``mlw_lanes.rst``
     - TX window and RX margins of each lane at SS and FF, from the
       extracted final layout
   * - Power
     - ``mlw_power.rst``, ``mlw_power.csv``
     - the supply pins of the abstract, the feed points of the sign-off
       configuration and the static drop of the sign-off run, with what is
       left of the limit for the chip

The checks take the same release: ``make handoff-check RELEASE=4.0`` times
the Liberty views in a small top against flat timing of the routed block
(largest difference 0.8 ps, on the setup of ``ahb_hrdata[*]`` in the functional mode at SS),
``make lanes RELEASE=4.0`` writes the lane table again, ``make
handoff-previous RELEASE=4.0`` compares the abstract with release 3.0's
(which ``make handoff`` of release 3.0 writes), and ``make handoff-tests
RELEASE=4.0`` runs the altered inputs that the checks must catch: the
abstracts of ``tests/cases/handoff_lef_*.sed``, the wrong corner, the lane
that misses its window, the abstracts of ``tests/cases/handoff_order_*.sed``
and ``handoff_previous_direction.sed`` against release 3.0's pins, the feed
points of ``tests/cases/handoff_power_*.sed`` and the rebuilt layout of
``tests/cases/handoff_extraction_moved_cell.sed``.

Release 3.0
===========

Release 3.0 is the block for the chip's 1.2 GHz grade. It has release 2.1's
function, RETAIN_PEAK included, on a new layout from its own synthesis at
0.833 ns (*Mamore-MLW specification*, section 1.2 GHz speed grade). The
chip of that grade takes its GDS and its hand-off views (``make handoff``, now
of release 3.0 by default) in place of release 2.1's, and every mask
changes. The chip of the 1.0625 GHz grade keeps release 2.1.

Nothing changes at the chip's floorplan. The ports, the pin shapes and their
order and the outline are release 2.1's, which the sign-off configuration
checks against release 2.1's final layout (``[frozen]`` in
``signoff/mlw_v3.toml``), and ``make handoff-previous`` finds the abstract's
outline, signal pins and supply pins equal to release 2.1's. Only the
obstructions on M2 to M7 follow the new routing.

What the chip changes for the grade:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 2.1
     - Release 3.0
   * - ``core_clk`` and each ``rx_fclk`` period
     - 0.941 ns
     - 0.833 ns; ``fabric_clk`` and scan shift unchanged
   * - Write cache input and output delay, from the mean clock arrival
     - 423 ps, 376 ps
     - 374 ps, 333 ps
   * - RX data valid at the pins
     - 250 ps either side of the ``rx_fclk`` rising edge
     - 221 ps either side
   * - ``core_clk`` skew budget of the block
     - 80 ps
     - 70 ps
   * - Power at TT on the bench workload (sign-off run)
     - 111.05 mW
     - 124.77 mW, against the grade's 132.0 mW
   * - Macro power for IR analysis
     - 5 mW per ``fakeram_256x128``, 2 mW others
     - 5.65 mW, 2.26 mW
   * - Static drop from the feed points (sign-off run)
     - 2.02% worst rail
     - 1.85% on VDD, 2.33% on VSS
   * - Flush round trip for which the throughput goals hold
     - 1.9 us (2019 core cycles)
     - 1.68 us (the same 2019 cycles)

Every latency at the ports is the same number of cycles as in release 2.1,
so each is about 11% shorter in time. The bench's commit latency is 8.49
core cycles in the sign-off run, against the specification's 10 plus one
``rx_fclk`` cycle. A partner whose flush round trip reaches the 1.9 us of the
1.0625 GHz grade gets 109.30 payload bits a cycle for 4 KiB appends and 73.90
for 64-byte appends (``make v3-round-trip``), under the goals of 120 and 76,
since the retain buffer's 128 lines are the limit. A read of RETAIN_PEAK
returns the register in the cycle in which the core performs it, so its
value can leave out the count of one more cycle than in release 2.1
(*Mamore-MLW ports and registers*, section Registers). The pins cannot tell
the two apart.

Every flop is on a scan chain but the 48 spare flops, so RETAIN_PEAK is
loaded and observed by scan, unlike in release 2.1. The 504 spare cells of
release 2.0 are placed again, in 24 clusters over the new layout.

.. list-table:: Figures of release 3.0 (sign-off run and own check)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 2.1
     - Release 3.0
   * - ``core_clk`` insertion at SS, earliest sink to latest ``tx_fclk`` pin
     - 282.2 to 346.5 ps
     - 286.9 to 344.4 ps
   * - ``core_clk`` skew at SS
     - 49.7 ps
     - 30.9 ps
   * - Clock-path slew at SS, worst pin
     - 57.7 ps
     - 54.2 ps
   * - Setup slack at SS (TX port), hold slack at FF
     - +14.5, +8.5 ps
     - +8.9, +8.9 ps
   * - TX window at SS, late and early margin
     - 14.5 to 16.5, 38.4 to 42.2 ps
     - 8.9 to 10.7, 44.6 to 46.0 ps
   * - RX setup and hold margin at SS
     - 193.8 to 222.4 ps
     - 164.8 to 189.1 ps

The hand-off views of release 3.0 are timed at 0.833 ns with the grade's
constraints (``mlw_v3_func.sdc``), and the chip-level constraints that the
view check uses are ``mlw_chip_v3_func.sdc``. The lane table of section Lane
timing is release 2.1's; release 3.0's is ``make lanes``, whose figures are
those above.

Release 2.1
===========

Release 2.1 adds one core register, RETAIN_PEAK at 0x024, which holds the
largest retained line count since the last write to it or the last core
reset (*Mamore-MLW ports and registers*, section Registers). Until release
2.0 the address answers ERROR, and from release 2.1 it answers OKAY.
Everything else is release 2.0's function: a lockstep bench compares every
output of both releases after every clock edge under every run of the
release 2.1 bench, with only the AHB response of transfers to 0x024 excused
(``make v21-lockstep``).

The change is made in metal alone on release 2.0's layout, from its spare
cells (*Mamore-MLW specification*, section Spare cell ECO of release 2.1).
Every cell, filler and place of release 2.0 is kept, which the release 2.1
sign-off configuration checks against release 2.0's final layout
(``[frozen]`` with ``base_layers`` and ``clock_tree`` in
``signoff/mlw_v21.toml``): no cell is added, removed, resized or moved, and
144 nets are routed again. The chip can therefore take release 2.1 on the
metal masks only, and the base-layer masks of release 2.0 stand.

Nothing changes at the pins. The ports, pin shapes and order, outline and
supply pins of the abstract equal release 2.0's, and so does the power grid.
The rerouted nets use M2 to M7, so those masks, and the via masks between
them, change; M1, M8 and M9 and the vias V7 and V8 do not. The abstract's
obstructions on M2 to M7 follow the new routing.

The 17 registers of the change (the copy of the retained count, the peak and
the read marker) are spare flops of release 2.0, which are plain flops with
neither scan nor reset. They are outside the scan chains, so the chains
shift and capture as in release 2.0, and RETAIN_PEAK is neither loaded nor
observed by scan; its reset comes through the logic from the synchronous
core reset. The spares left for a later change are these:

.. list-table:: Spare cells left after release 2.1
   :header-rows: 1
   :widths: 40 15 45

   * - Cell
     - Left
     - Clusters with none left
   * - ``INVx2``
     - 48 of 72
     - 13, 14, 15, 19
   * - ``BUFx4``
     - 40 of 48
     - 14, 18
   * - ``NAND2x1``
     - 36 of 48
     - 13, 15, 16, 18, 19, 20
   * - ``NOR2x1``
     - 36 of 48
     - 13, 16, 18, 19, 20
   * - ``AOI21x1``
     - 35 of 48
     - 14, 20, 21, 22
   * - ``OAI21x1``
     - 44 of 48
     - none
   * - ``AOI22x1``
     - 40 of 48
     - 15, 16, 18, 19
   * - ``OAI22x1``
     - 24 of 24
     - none
   * - ``AO22x1``
     - 22 of 24
     - 18, 19
   * - ``DFFHQNx1``
     - 31 of 48
     - 10, 11, 13, 14, 15, 16, 18, 19
   * - ``TIEHIx1``
     - 24 of 24
     - none

The figures of release 2.0 below hold for release 2.1: in the clean
sign-off run of both (``runs/release_2_1.rst``) power, setup and hold, clock
insertion and skew, the TX windows and the RX margins are the same, the
clock-path slew at SS reads 57.7 ps against 57.8 ps, and the ``tx_fclk``
lane-to-lane skew 0.9 ps against 0.8 ps. The hand-off views of release 2.1
(``make handoff RELEASE=2.1``) replace release 2.0's.

Release 2.0
===========

Release 2.0 has the function of release 1.1 and draws less power. It adds
159 clock gates to the 16 of releases 1.0 and 1.1, on the register arrays
and small SRAMs that are written far less often than once a cycle
(*Mamore-MLW specification*, section Clock gating), and 504 spare cells for
later changes in metal alone (section Spare cells). It is a new layout, so
every base layer differs from release 1.1, and the chip takes its GDS and
its hand-off views (``make handoff RELEASE=2.0``) in place
of those of release 1.1.

Nothing changes at the chip's floorplan. The ports, the pin shapes and their
order and the outline are those of release 1.0, which the release 2.0
sign-off configuration checks against the released layout (``[frozen]`` in
``signoff/mlw_v2.toml``). The abstract's pins, outline, supply pins and its
obstructions on M8 and M9 equal release 1.0's, and only its obstructions on
M2 to M7, which follow the block's own routing, differ. The supply pins and
the power grid are unchanged.

Every output has the value of release 1.1 in every cycle. A lockstep bench
compares every output bit of both releases after every clock edge under every
run of the release 1.1 bench (``make v2-lockstep``). The registers and their
reset values are those of release 1.1.

The gates are transparent in shift, since their test enable is ``scan_en``,
so the chains shift as before. In capture a gated flop captures only when its
functional enable is true, which the test patterns must set up. The flops of
each gate follow each other in their chain, so the chains differ from release
1.1 in order and length. The 48 spare flops are on ``core_clk`` and on no
chain.

.. list-table:: Figures that moved from release 1.1 to 2.0 (sign-off run and own check)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - Release 2.0
   * - Power at TT on the bench workload
     - 130.0 mW
     - 111.05 mW
   * - Clock gates, ``core_clk`` flops behind a gate
     - 16, none
     - 175, 6,275 of 10,019
   * - Placed standard cells (spares, hold buffers)
     - 50,134 (0, 2,407)
     - 51,631 (504, 2,549)
   * - ``core_clk`` insertion at SS, earliest sink to latest ``tx_fclk`` pin
     - 281.7 to 347.7 ps
     - 282.2 to 346.5 ps
   * - ``core_clk`` skew at SS
     - 40.3 ps
     - 49.7 ps
   * - Clock-path slew at SS, worst pin
     - 48.9 ps
     - 57.8 ps, at ``tx_lane0_feed0/A``
   * - Setup slack at SS (TX port), hold slack at FF
     - +11.0, +7.5 ps
     - +14.5, +8.5 ps
   * - TX window at SS, late and early margin
     - 11.0 to 17.6, 38.6 to 41.1 ps
     - 14.5 to 16.5, 38.4 to 42.2 ps
   * - RX setup and hold margin at SS
     - 197.0 to 214.7 ps
     - 193.8 to 222.4 ps
   * - Recovery slack of ``core_rst_n`` at SS
     - 544 ps
     - 606 ps
   * - ``core_clk`` scan chains 0 to 12
     - 764 flops each, 798 in chain 8, 765 in chain 12
     - 766 or 767 flops each

The other figures of this document are those of release 1.1 unless they name
another release.

Release 1.1
===========

Release 1.1 adds one core register, DROP_COUNT at 0x020, which counts the
completions that the commit tracker drops (*Mamore-MLW ports and registers*,
section Registers). In release 1.0 the address answers ERROR. Nothing else
changes for the chip. The ports, the pin shapes and their order, the outline,
the placement of every released cell and the clock tree are those of release
1.0, which the ECO's sign-off configuration checks against the released
layout (``[frozen]`` in ``signoff/mlw_eco.toml``). The 34 new flops hang on
``core_clk`` leaves and sit in scan chain 8, which grows from 764 to 798
flops.

The layout of release 1.1 is an ECO on the released database (``make
eco-function``). It copies the cones of the registers that the change touches
from the synthesized patched RTL, removes 598 released gates that no longer
drive anything and adds 1,104 cells, 200 of them by repair of the new paths
(``runs/eco_function.rst``). The chip takes the hand-off views of release 1.1
(``make handoff``), which replace those of release 1.0 (``make handoff
RELEASE=1.0``). The figures in this document are those of release 1.1 unless
they name release 1.0, and the table below lists the figures that moved.

.. list-table:: Figures that moved from release 1.0 to 1.1 (sign-off run and own check)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0
     - Release 1.1
   * - ``core_clk`` insertion at SS, earliest sink to latest ``tx_fclk`` pin
     - 280.9 to 346.8 ps
     - 281.7 to 347.7 ps
   * - ``core_clk`` registers
     - 9,937
     - 9,971
   * - Hold slack at SS, at FF
     - +26.0, +7.4 ps
     - +23.2, +7.5 ps
   * - Recovery slack of ``core_rst_n`` at SS
     - 551 ps
     - 544 ps
   * - Power at TT on the bench workload
     - 129.9 mW
     - 130.0 mW
   * - Flops in scan chain 8
     - 764
     - 798
   * - Placed standard cells
     - 49,628
     - 50,134

Setup slack (+11.0 ps at SS, on ``tx1_data[24]``), the lane table, the pins,
the outline and the supply pins are the same in both releases.

Outline and pins
================

The die is 157.464 by 252.180 um (1.601:1 tall) with its origin at the south
west corner, and the core is inset by 1.08 um on every side. The outline was
frozen at RTL freeze. The 568 signal pins lie on the die edge, on M4 on the
west and east edges (0.084 by 0.024 um) and on M5 on the north and south
edges (0.024 by 0.084 um). Positions are pin centres, read from the DEF of
the final layout, where ``flow/pins.tcl`` placed them.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 9 7 10 9 65

   * - Edge
     - Layer
     - Pins (in, out)
     - Pitch (um)
     - Order and position
   * - West
     - M4
     - 232 (194, 38)
     - 0.576
     - ``core_clk`` at y 126.108. ``wc_app_data[0]`` to ``wc_app_data[127]``
       upwards from y 127.260 to 200.412. ``wc_app_valid``,
       ``wc_app_ready``, ``wc_app_desc[63:0]``, ``wc_commit_valid``,
       ``wc_commit_queue[3:0]`` and ``wc_commit_seq[31:0]`` downwards from
       y 124.956 to 66.204.
   * - North
     - M5
     - 88 (54, 34)
     - 0.864
     - ``fabric_clk`` at x 78.732. ``fabric_rst_n``, ``ahb_hsel``,
       ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]`` and ``ahb_hready`` westwards
       from x 77.004 to 32.076. ``ahb_hreadyout``, ``ahb_hresp`` and
       ``ahb_hrdata[31:0]`` eastwards from x 80.460 to 108.972.
   * - East
     - M4
     - 213 (45, 168)
     - 0.864
     - the link lanes in the PHY's lane order, y 248.172 to 49.452 (next
       table)
   * - South
     - M5
     - 35 (19, 16)
     - 4.272
     - ``core_rst_n`` at x 6.156, ``scan_mode`` at 10.428, ``scan_en`` at
       14.700, then ``scan_in[n]`` beside ``scan_out[n]`` for each chain, up
       to x 151.308 (section Scan)

East edge
---------

The east pins follow the PHY's lane order from north to south: TX0, TX1,
TX2, TX3, RX0, RX1 and then ``phy_link_up``. Each lane's pins are
contiguous, with its forwarded clock in the middle of the group, and 2.592 um
are added between lanes. Within a lane the pins run north to south in the
order given.

.. list-table:: East pins, north to south
   :header-rows: 1
   :widths: 12 8 46 18 16

   * - Group
     - Pins
     - Order
     - y (um)
     - Clock pin y (um)
   * - TX0
     - 42
     - ``tx0_data[0]`` to ``tx0_data[19]``, ``tx_fclk[0]``, ``tx0_data[20]``
       to ``tx0_data[39]``, ``tx0_valid``
     - 248.172 to 212.748
     - 230.892
   * - TX1
     - 42
     - as TX0, lane 1
     - 209.292 to 173.868
     - 192.012
   * - TX2
     - 42
     - as TX0, lane 2
     - 170.412 to 134.988
     - 153.132
   * - TX3
     - 42
     - as TX0, lane 3
     - 131.532 to 96.108
     - 114.252
   * - RX0
     - 22
     - ``rx0_data[0]`` to ``rx0_data[9]``, ``rx_fclk[0]``, ``rx0_data[10]``
       to ``rx0_data[19]``, ``rx0_valid``
     - 92.652 to 74.508
     - 84.012
   * - RX1
     - 22
     - as RX0, lane 1
     - 71.052 to 52.908
     - 62.412
   * - Link status
     - 1
     - ``phy_link_up``
     - 49.452
     -

``phy_link_up`` is an asynchronous level, synchronized in ``core_clk`` and in
each ``rx_fclk``. Each level of ``phy_link_up`` lasts at least eight cycles of
``core_clk`` and of each running ``rx_fclk``.

Every input is timed with the driving cell ``BUFx4_ASAP7_75t_L`` and every
output with a load of 4 fF, and every switching port is buffered inside the
block.

Clocks
======

The block has four clock pins. ``core_clk`` runs the datapath and the TX
launch, ``fabric_clk`` the AHB slave and its register bank, and each
``rx_fclk[n]`` the capture of its RX lane. The four are mutually
asynchronous. In the shift mode every clock pin runs at 10 ns.

The insertion delay is from the clock pin to the clock pins of the sinks,
midway between early and late arrival. For ``core_clk`` it includes the
``tx_fclk`` pins, and the specification requires 280 to 350 ps at SS to every
sink so that the chip's trees to the write cache and the PHY can be matched
to it.

.. list-table:: Clock pins and insertion delay inside the block (ps)
   :header-rows: 1
   :widths: 13 15 11 27 11 11 12

   * - Pin
     - Position
     - Period
     - SS
     - TT mean
     - FF mean
     - Sinks
   * - ``core_clk``
     - west, y 126.108
     - 0.941 ns
     - 281.7 to 347.7 (own check), mean 309.8 (sign-off run)
     - 230.3
     - 184.6
     - 9,971 registers, 18 macros, 4 ``tx_fclk`` pins
   * - ``fabric_clk``
     - north, x 78.732
     - 2.5 ns
     - mean 80.4 (sign-off run), 79.5 to 82.4 (clock report)
     - 59.1
     - 46.6
     - 84 registers
   * - ``rx_fclk[0]``
     - east, y 84.012
     - 0.941 ns nominal
     - at most 76.8 with 2.4 spread (own check), mean 75.3 (sign-off run)
     - 55.4
     - 43.9
     - 201 registers
   * - ``rx_fclk[1]``
     - east, y 62.412
     - 0.941 ns nominal
     - at most 71.9 with 1.5 spread (own check), mean 71.0 (sign-off run)
     - 52.3
     - 41.5
     - 201 registers

The TT and FF means are from the sign-off run, and the sink counts from the
clock report. The skew over the ``core_clk`` registers and macros is 40.3 ps
at SS (own check). The west and north port budgets count from the mean
arrival at the block's registers, so the chip adds the mean insertion above
to the clock edge at the pin when it times the write cache and the fabric.
The registers on port paths lie within 28.1 ps of that mean at SS (sign-off
run).

Forwarded TX clocks
-------------------

``tx_fclk[n]`` is ``core_clk`` inverted, through ``mlw_clk_fwd`` and a port
buffer in lane n's own subtree, and runs whenever ``core_clk`` runs, in reset
too. Data and valid of a lane leave launch flops on the ``core_clk`` rising
edge and change at the pins within 60 ps either side of the falling edge of
that lane's ``tx_fclk``. The PHY samples them at the next rising edge of
``tx_fclk``, half a period later. The SDC states this as an output delay of
-60 ps (max) and 60 ps (min) against that falling edge, checked on the edge
that the same ``core_clk`` edge makes (multicycle 0 for setup and -1 for
hold).

At SS the forwarded clocks fall at their pins 343.4 to 347.7 ps after the
``core_clk`` rising edge at its pin, with 4.3 ps between lanes (own check),
and the launch flops see 282.2 to 289.1 ps (clock report). At FF the
forwarded clocks fall 205.3 to 208.2 ps after it (clock report). The margin
of each lane against its window is in section Lane timing.

RX local trees
--------------

Each ``rx_fclk[n]`` pin lies in the middle of its lane's pins and drives a
small tree of its own, which clocks the lane's capture flops, its reset and
link-status synchronizers and the write side of its crossing FIFO (201
registers). The 21 capture flops take the pins with no logic in front of
them. For the PHY only the window at the pins counts, where data and valid
must be stable from 250 ps before to 250 ps after the ``rx_fclk`` rising
edge. The specification allows up to 150 ps of insertion and 25 ps of spread
within a lane, and both trees are well inside that (table above).

``rx_fclk`` may stop. Its lane's write side then stays in reset from a core
reset until the clock runs again and two of its edges have passed, and the
read side stays empty until that release has come back into ``core_clk``.

Resets
======

Both resets are active low and are asserted asynchronously at the pins. Each
reaches the logic it clears through a two-stage reset synchronizer in that
logic's clock. The synchronizers of the two domains and the core reset's copy
in ``fabric_clk`` take both edges through their two flops, so their output
falls at the second rising edge of their clock after the pin falls and rises
at the second after it rises. The fabric reset's copy in ``core_clk`` and the
synchronizers of the RX lanes clear their output as soon as the pin falls and
release it at the second rising edge. Each domain is therefore reset at the
third rising edge of its clock after its reset input falls, and leaves reset
at the third after it rises, or the fourth if the pin changes inside the first
flop's setup or recovery window. A domain's registers and outputs take their
reset values only while its clock runs, which the minimum low times below
count in cycles of each clock. With ``scan_mode`` at 1 every synchronizer is
bypassed.

.. list-table:: Reset pins
   :header-rows: 1
   :widths: 14 14 30 24 18

   * - Pin
     - Position
     - Synchronizers (clock)
     - Minimum low time
     - With every clock running
   * - ``core_rst_n``
     - south, x 6.156
     - ``u_core_reset_sync`` (``core_clk``), ``u_regs.u_core_ready_sync``
       (``fabric_clk``), ``u_rx_lane0.u_lane_reset_sync`` (``rx_fclk[0]``),
       ``u_rx_lane1.u_lane_reset_sync`` (``rx_fclk[1]``)
     - 64 ``core_clk`` cycles, 16 ``fabric_clk`` cycles and 16 cycles of
       each running ``rx_fclk``
     - 60.2 ns
   * - ``fabric_rst_n``
     - north, x 77.004
     - ``u_regs.u_fabric_reset_sync`` (``fabric_clk``),
       ``u_regs.u_fabric_ready_sync`` (``core_clk``)
     - 16 ``fabric_clk`` cycles and 16 ``core_clk`` cycles
     - 40 ns

The specification sets no order between the two resets. Either can be
asserted alone, and both can be asserted together. What each reset alone
clears, and the outcome at each port in the first cycles after it, are given
in the specification, section Resets, and in the *Mamore-MLW ports and
registers*, section Resets at the ports. After
``core_rst_n`` is released the block drops every completion and sends no
flush until 4096 ``core_clk`` cycles have passed with the link up, and
software restores each queue's sequences only after that.

The reset pins and ``phy_link_up`` have no port budget. They are bounded
inside the block by a maximum delay of 800 ps to their synchronizers, and
the recovery slack of ``core_rst_n`` is 544 ps at SS (sign-off run).

Power
=====

VDD and VSS each have 29 supply pins, the block's vertical M9 straps, 1.6 um
wide at 5.4 um per net and 2.7 um from the other net's straps. They run from
y 1.071 um to 251.109 um (VDD) or 251.630 um (VSS). The VDD straps lie at
x 5.130 + 5.4 k um and the VSS straps at x 2.430 + 5.4 k um, for k = 0 to 28.
Below them the M8 straps run east to west, 1.6 um wide at 5.4 um per net, 46
of VDD (y 5.130 to 248.130) and 47 of VSS (y 2.430 to 250.830). The chip
connects to the block's supply through the M9 straps.

The static IR analysis of the sign-off run feeds each rail with ideal
supplies at points where one of its own M9 straps crosses one of its own M8
straps, standing in for the chip's bumps. For each rail they are about 50 um
apart in both directions, each at the strap crossing nearest its grid point,
with the VDD and VSS columns about 25 um apart. ``flow/power_sources.tcl``
(``make power-sources``) prints them for the sign-off configuration.

.. list-table:: Feed points of the IR analysis, on M9 (um)
   :header-rows: 1
   :widths: 14 43 43

   * - Rail
     - x
     - y
   * - VDD (20)
     - 5.130, 53.730, 102.330, 156.330
     - 26.730, 75.330, 123.930, 177.930, 226.530
   * - VSS (15)
     - 29.430, 78.030, 126.630
     - 24.030, 78.030, 126.630, 175.230, 223.830

The block draws 130.0 mW at TT on the bench's workload, 101.3 mW of it in the
macros, which is about 186 mA at 0.7 V (sign-off run). The specification
limits the static drop to 3% per rail (21 mV at 0.7 V), and the block's own
share of it is the drop from these feed points. Because the drops of the
levels add, the chip's grid from its bumps down to the same points must
stay within the rest.

.. list-table:: Static IR drop from the feed points, sign-off run
   :header-rows: 1
   :widths: 12 16 18 24 30

   * - Rail
     - Drop
     - Share of the 3%
     - Left for the chip
     - Worst point (x, y in um)
   * - VDD
     - 14.5 mV, 2.08%
     - 69%
     - 0.92%, 6.5 mV
     - flush bank 0, 119.2, 9.6
   * - VSS
     - 14.8 mV, 2.12%
     - 71%
     - 0.88%, 6.2 mV
     - ingress FIFO bank 0, 10.2, 141.4

These figures are estimates, because the macro power is only what the
platform's typical-only views and the sign-off settings (5 mW for each
``fakeram_256x128``, 2 mW for each other macro) give, and the switching
activity comes from a simulation without cell delays.

Scan
====

The block is fully scanned with mux-D flops in 16 chains, each inside one
clock domain. Only the flops of the reset synchronizers are left out. In a
shift every clock pin runs at 10 ns and ``scan_en`` and ``scan_mode`` are held
at 1, while ``core_rst_n`` and ``fabric_rst_n`` are held high. ``scan_in[n]``
and ``scan_out[n]`` are timed at 5 ns in and out against the mean arrival of
the chain's clock, in both modes. Capture is not timed.

Each flop passes its inverted output to the next, so a chain of odd length
inverts. The chains were stitched by location after the first placement
(``flow/scan_stitch.tcl``), up the west half of each slab and down the east
half, so that both ends lie at the south edge.

.. list-table:: Scan chains (own check)
   :header-rows: 1
   :widths: 9 18 17 17 13 26

   * - Chain
     - Clock
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
     - Flops
     - From input to output
   * - 0 to 11
     - ``core_clk``
     - 18.924 + 8.544 n
     - 23.196 + 8.544 n
     - 764 each, 798 in chain 8
     - upright
   * - 12
     - ``core_clk``
     - 121.452
     - 125.724
     - 765
     - inverted
   * - 13
     - ``fabric_clk``
     - 129.996
     - 134.268
     - 80
     - upright
   * - 14
     - ``rx_fclk[0]``
     - 138.540
     - 142.812
     - 199
     - inverted
   * - 15
     - ``rx_fclk[1]``
     - 147.036
     - 151.308
     - 199
     - inverted

The 16 chains hold 10,445 flops. The ECO of release 1.1 threaded its 34
new flops into chain 8, between ``u_framer.header_seq[7]`` and
``u_packer.line_queue[1]``. The scan shift simulation
(``checks/scan_chains.sh``) on the final netlist passed through every chain.

Outside test the chip must hold ``scan_en`` and ``scan_mode`` at 0, and must
not sample ``scan_out``, which then carries the last flop's functional value.
The functional SDC assumes both, and cuts the setup checks of the scan ports.

Views
=====

``make handoff`` writes the hand-off views into ``build/mlw/handoff`` from the
final database and the sign-off run's extraction, and checks the LEF against
the layout. ``make handoff-check`` times the Liberty views in a small top
against flat timing of the routed block, and ``make lanes`` writes the lane
table of section Lane timing.

.. list-table::
   :header-rows: 1
   :widths: 14 24 30 32

   * - View
     - File
     - Made from
     - Leaves out
   * - GDS
     - ``mlw.gds``
     - the final DEF, with the platform's cell layouts
     - the SRAM macros, which have no layout in the platform and stay empty
   * - LEF
     - ``mlw.lef``
     - an abstract of the final layout, with VDD and VSS on M9
     - antenna data. Its outline and every pin shape and layer are compared
       with the final DEF and GDS, and the comparison fails on any difference;
       obstructions are not compared.
   * - Liberty
     - ``mlw_func_SS.lib`` to ``mlw_func_FF.lib``, ``mlw_shift_SS.lib`` to
       ``mlw_shift_FF.lib``
     - a timing model of the final layout for each mode and corner, each in a
       session with one corner loaded, from that corner's sign-off SPEF and
       the mode's SDC without its driving cells
     - the relations listed below, which the chip constrains itself
   * - Mean arrival
     - ``mlw_<mode>_<corner>_arrival.tcl``
     - the block's mean clock arrival at its registers, per clock
     - nothing. The port budgets count from it.
   * - Netlist
     - ``mlw.v``, ``mlw_pg.v``
     - the final netlist
     - supply connections in ``mlw.v``. ``mlw_pg.v`` has VDD and VSS as ports
       and connects them at every instance, macros, fill and taps included.
   * - SPEF
     - ``mlw_SS.spef``, ``mlw_TT.spef``, ``mlw_FF.spef``
     - the sign-off run's extraction at each corner
     - nothing
   * - SDC
     - ``mlw_func.sdc``, ``mlw_shift.sdc``, ``mlw_chip_func.sdc``,
       ``mlw_chip_shift.sdc``
     - the block's constraints, and the same budgets restated for a top that
       holds the Liberty view
     - the helper that the block's SDCs source for budgets against the mean
       clock arrival, which belongs to the sign-off command. A top sources the
       arrival file of its corner before the chip SDC.

The Liberty delay arcs are nominal, so the chip applies its own OCV derates
to the instance. The setup and hold checks already carry the block's own
derates. ``core_clk``, ``fabric_clk`` and ``rx_fclk[1:0]`` are clock pins.
``tx_fclk[3:0]`` are clock outputs with negative-unate arcs from ``core_clk``,
and the chip creates one generated clock on each, with source ``core_clk``,
divided by 1 and inverted. Port budgets count from the block's mean clock
arrival at its registers, measured from an ideal edge at the block's pin, and
the chip adds its own latency up to the pin.

Timed in a top with the chip SDC, every port's setup and hold slack on the
views agrees with flat timing within the tolerance of 3 ps at SS and FF in
both modes. The largest difference found is 0.9 ps, on the setup of
``scan_out[13]`` in shift at SS (view comparison). For the TX lanes this
holds once the reconvergence credit described below is taken out of the flat
slack. A view of the wrong corner fails the comparison. TT views are written
but not compared.

The views leave out four relations, which the chip constrains as follows:

- TX window. The chip sets output delays on ``txN_data`` and ``txN_valid``
  against the falling edge of ``tx_fclkN``, -60 ps max and 60 ps min at the
  pins, with multicycle 0 for setup and -1 for hold. On the view, data and
  forwarded clock share a clock branch inside the block that gets no
  reconvergence credit, which costs 31 to 37 ps at SS and 18 to 22 ps at FF,
  so the lanes read 14 to 20 ps short at SS. The window is signed off on the
  flat block (section Lane timing). The chip either times the lanes from
  ``mlw.v`` with the corner's SPEF, or takes the lane table and times only
  from the block's pins to the abutting PHY.
- ``scan_out`` in functional mode. The chip adds ``set_false_path -setup``
  through the instance's ``scan_out`` pins, since the view keeps their late
  arcs. The ``scan_in`` setup cut is already in the functional view.
- ``core_rst_n``, ``fabric_rst_n`` and ``phy_link_up``. The views have no
  check on them. The block bounds its own part from the pin to the first
  synchronizer stage at 800 ps in functional mode and 5 ns in shift, with
  clock latency ignored. The chip bounds its path to the pins with
  ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``.
- Mode. ``scan_en`` and ``scan_mode`` are 0 in functional mode and 1 in shift,
  and the view of the matching mode is used.

With the TX multicycle paths, the ``scan_out`` cut and the clock crossing
exceptions removed from the view's SDC, the functional SS view came out the
same byte for byte, so these relations are not lost by the views but belong
to the chip's constraints.

Lane timing
===========

The hand-off table gives, for each lane at SS and FF from extracted timing,
the TX window margins and the RX setup and hold margins. It is made again
whenever the clock trees or the lane delays change. The figures below are the
lane table that ``make lanes`` wrote from the parasitics of the sign-off run
of release 1.1. They equal those of release 1.0. The late margin is the setup slack and the early margin
the hold slack of the lane's ports, both against the 60 ps window with the
uncertainty and OCV of the constraints.

.. list-table:: TX lanes, lane table (ps)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Lane
     - Late margin, SS
     - Early margin, SS
     - Late margin, FF
     - Early margin, FF
   * - 0
     - 13.7
     - 41.1
     - 20.2
     - 45.7
   * - 1
     - 11.0
     - 38.9
     - 18.1
     - 44.2
   * - 2
     - 17.6
     - 38.6
     - 22.3
     - 44.0
   * - 3
     - 16.7
     - 40.1
     - 22.0
     - 44.6

.. list-table:: RX lanes, lane table (ps)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Lane
     - Setup margin, SS
     - Hold margin, SS
     - Setup margin, FF
     - Hold margin, FF
   * - 0
     - 199.6
     - 211.6
     - 213.4
     - 220.2
   * - 1
     - 197.0
     - 214.6
     - 211.6
     - 221.9

Lane 1 has the least late margin at both corners, and its ``tx1_data[24]``
is also the worst setup path of the sign-off run (11.0 ps at SS). Lane 2 has
the least early margin at both corners. No lane path passes an SRAM, so
these figures do not rest on the typical-only SRAM views.
