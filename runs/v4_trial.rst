=========================================
Release 4.0 trial floorplan and placement
=========================================

Release 4.0's RTL of commit be93343 (the ring patches of bffb83d and the
packer head patch of 447dff5) was synthesized, floorplanned and placed by
``make v4-synth v4-floorplan v4-place v4-check`` at 0.833 ns with the
grade's functional constraints. Placement uses scan flops, the 194 clock
gates (one on each of the ten retain banks), the spare clusters, 5% OCV and
28 ps of setup uncertainty, with ideal clocks and before any timing repair.

Outline and arrangement
=======================

With ``die_size`` empty the floorplan sizes the die from the scan-inserted
cells and the macros:

.. code-block:: text

   floorplan: die 170.424 x 272.700 um, core 45522.1 um2, cells 7677.2 um2, macros 15948.3 um2, utilization 51.9%

The die is 46,474.6 um\ :sup:`2` and 1.600:1 tall. The ten retain banks
stand in two rows of five, south row banks 0, 2, 1, 3, 8 and north row banks
4, 6, 5, 7, 9 from west to east. The pairs are release 3.0's, and banks 8 and
9 stand back to back with banks 3 and 7, their pins facing east.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (um)
     - Release 3.0
     - Release 4.0
   * - Array, x
     - 33.696 to 123.856
     - 33.696 to 143.728
   * - Array, y
     - 41.040 to 217.920
     - 54.000 to 230.880
   * - Pair channels, gaps, band between the rows
     - 10.064, 3.152, 8.880
     - the same
   * - West of the array (core edge to bank 0)
     - 32.6
     - 32.6
   * - East of the array (bank 3 or 8 to the core edge)
     - 32.5
     - 25.6
   * - South and north of the array in the core
     - 40.0, 33.2
     - 52.9, 40.7

The floorplan check passed on the placed design, and failed on release
3.0's placement against settings altered on purpose (banks 0 and 2 swapped
with bank 7 turned, ten banks expected, an 11 um channel expected).

Synthesis and placement
=======================

Synthesis gave 46,558 cells, 11,247 of them registers (release 3.0: 43,479
and 10,473). Placement gave 51,386 standard cells with the 504 spares and
without the taps, 3.9% of them SLVT, at a placed utilization of 52.9%.

.. list-table:: Worst setup slack by unit after placement, SS, ideal clocks (ps)
   :header-rows: 1
   :widths: 16 12 12 60

   * - Unit
     - Release 4.0
     - Release 3.0
     - Worst path of release 4.0
   * - ``u_ingress``
     - -12.5
     - -3.7
     - CRC32C state bit to the partial sum (``u_crc.state[0]`` to ``u_crc.partial[28]``)
   * - ``u_commit``
     - -11.8
     - +8.8
     - committed sequence compare and update (``committed_seq[226]`` to ``committed_seq[242]``)
   * - ``u_framer``
     - -8.9
     - -4.3
     - line sequence to the partner line address (``header_seq[14]`` to ``partner_address[31]``)
   * - ``u_queue_table``
     - +12.3
     - -10.9
     - close scanner stage to the close queue register
   * - ``u_packer``
     - +19.1
     - -49.6
     - fill offset to the pack bank write enables (``align_offset[1]`` to ``pack_wen[0]``)
   * - ``u_regs``
     - +33.2
     - -16.6
     - queue number to the register core's read data
   * - TX ports
     - -49.3 to -32.8
     - -48.1 to -41.9
     - launch flop to ``tx0_data[4]``; the window needs the tree's gap between
       launch and forwarded clock, which ideal clocks do not have

Nine internal endpoints fail, by 52.3 ps in all, and the worst internal path
is 1.5% of the period, so the trial lies inside the aim of 5% (42 ps). The
packer's line batch sequence, release 3.0's worst at -49.6 ps, passes
through the registered head slot and is no longer the packer's worst path.
Timed again on the placed database, the retain read into the gearbox has
over 100 ps to spare from every bank (the least from bank 8), and the drain
writes into the banks over 40 ps (the least into bank 9).

A global route of the placed database on M2 to M7 left no overflow on any
layer:

.. list-table:: Routing demand after placement, before the tree (% of capacity)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Layout
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Release 3.0
     - 22.2
     - 26.3
     - 9.5
     - 11.0
     - 6.4
     - 3.6
   * - Release 4.0
     - 21.2
     - 25.2
     - 9.4
     - 12.2
     - 9.4
     - 3.6

The wire length grew from 581 to 673 mm. M5 and M6 carry the drain and read
buses that cross the array to banks 8 and 9. Cell density in the east strip
is 32 to 36% against release 3.0's 34 to 40%, because the tag array of 160
entries settled in the north-east, most of it above the array.

RTL changes, before and after
=============================

Two changes of release 4.0's RTL were made for timing before the trial, and
the trial kept them; no RTL change followed it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Change
     - Before
     - After
   * - Packer head slot registered (``v4/packer_head.patch``)
     - -49.6 ps, release 3.0's placed worst path (line batch sequence through
       two chained 16-way selects)
     - +19.1 ps, the packer's worst placed path in the trial, on another
       path; the head slot to the line registers had +118 ps in synthesis's
       estimate
   * - Drain room formed as the ring not being full (``v4/framer_ring.patch``)
     - -2.3 ps in synthesis's estimate with the modulo-320 distance, from
       the drain position to the packer's pop
     - +40 ps in the same estimate; not among the framer's worst placed
       paths

Not run
=======

The trial stops at placement. The clock trees, repair, routing and the
sign-off command were not run on it.
