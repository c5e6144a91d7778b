========================================
RETAIN_PEAK by a metal-only ECO (2.1)
========================================

Release 2.1 adds RETAIN_PEAK to release 2.0 from its spare cells, on release
2.0's final database, with every cell, filler and place kept (specification,
section Spare cell ECO of release 2.1). The stage is ``make v21-eco``:
``flow/spare_eco.py`` finds every input that the plan
(``eco/retain_peak_spares.py``) takes from release 2.0 by its function of
named registers and ports, gives the candidate nets' setup slack in release
2.0 (``flow/net_slack.tcl``) and picks the nearest net with 150 ps or more,
then ``flow/eco_spares.tcl`` cuts the spares' tie inputs and wires them,
holds every other net as fixed wiring of its own shapes while the touched
nets are routed, and ``flow/splice_nets.py`` takes only the touched nets'
new wires into the layout. ``flow/eco_spares_finish.tcl`` times the result
on extracted wires and fails on any pin over its slew limit.

Plan and use
------------

The first plan made the function of 81 spare cells in 8 clusters, with the
compare on the live count and the peak read in the decode cycle. The layout
of commit 97dbe63 uses 100 cells in 12 clusters, with 17 of the 48 spare
flops and no TIEHI:

.. list-table:: Spare cells, first plan and as built
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cell
     - First plan
     - As built
     - Left
   * - ``DFFHQNx1``
     - 8
     - 17
     - 31 of 48
   * - ``INVx2``
     - 10
     - 24
     - 48 of 72
   * - ``BUFx4``
     - 3
     - 8
     - 40 of 48
   * - ``NAND2x1``, ``NOR2x1``
     - 12, 12
     - 12, 12
     - 36, 36 of 48
   * - ``AOI21x1``, ``OAI21x1``
     - 12, 6
     - 13, 4
     - 35, 44 of 48
   * - ``AOI22x1``, ``AO22x1``
     - 8, 4
     - 8, 2
     - 40 of 48, 22 of 24
   * - ``TIEHIx1``
     - 6
     - 0
     - 24 of 24

The nine extra flops are the copy of the count and the read marker, the
extra inverters and buffers drive the far nets, and the TIEHI cells went
because an unconnected tie cell of release 2.0 reads as an added cell once it
is wired.

What failed on the way
----------------------

Each row is one run of the stage, judged by its own timing on extracted
wires (the SS corner for setup) and, where named, by a sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result and cause
   * - First plan
     - -422 ps at the first peak flop. The count is the output of a ripple of
       ``FAx1`` cells that ends 290 ps before the edge, and count bit 6's sum
       output, loaded with 16 fF of new wire, took 388 ps with 559 ps of
       slew. The read OR at ``response_data[7]``'s data input gave -54 ps.
   * - Count copy register
     - The compare met with 150 to 190 ps. The read ORs on the data inputs
       still gave -98 ps: the decode cycle's read path had 106 ps in
       release 2.0, and the detour to a spare cluster costs more.
   * - Read in the cycle after the decode
     - The read paths met. The tap on count bit 2, 26 um from its inverter,
       took ``response_data[18]`` (LINK_STATUS) from 116.4 to -1.8 ps, and
       the decode taps on ``access_register[3]``'s flop output cost about
       60 ps on every read bit.
   * - Sign-off frozen check of that layout
     - ``cells_added`` 6 (the wired TIEHI cells) and ``nets_rerouted`` 341, of
       which 201 were neighbours that the router moved to make way, against
       goals of 0 and 155.
   * - Taps by slack, no TIEHI, held wiring
     - 0 cells added, removed, resized or moved and 138 nets routed again.
       The worst touched path, count bit 6 into LINK_STATUS, had 5.7 ps. The
       sign-off run then failed its electrical check: the read marker's flop
       drove eight ORs over 145 um with 429 ps of slew.
   * - Buffers on the far nets
     - The marker's buffer left the enable (377 ps) and the copies of count
       bits 4 and 5 (329 ps) over the limit, and the new routing took count
       bit 6's path to -19 ps.
   * - Inverters out of the copy cluster, bit 6's branch held to M2 to M4
       and 18 um
     - No slew over the limit, 33.6 ps on count bit 6's path, worst setup
       14.6 ps (TX port) and worst hold 9.0 ps at FF, as in release 2.0;
       144 nets routed again.

Equivalence
-----------

The sign-off ``rtl`` check proves every one of the 10,497 registers of the
layout against the patched RTL. The sign-off ``equiv`` check, against the
patched RTL synthesized as release 2.0 was, first found ``response_data``
bits 1 to 3 different. A simulation of both netlists' next states over 16,384
patterns put every difference where the register core reads past the end of
its nine-entry NEXT_SEQ, NEXT_LINE_SEQ and COMMITTED_SEQ arrays
(``access_queue`` 9 to 15 with register 10, 11 or 12), which the RTL leaves
undefined and no access reaches, since the fabric half sends a queue number
under 9 with those registers. The layout keeps release 2.0's values there.
Resyntheses with release 2.0's operator choices, with three seeds, without
the rewrites that are hardest to prove and with the undefined values fixed
to 0 gave the same three registers, or 31 with the values fixed.

The equivalence tool (``make v21-equiv`` as it then stood: the layout
against the patched RTL in one proof) ended without an answer in every
setup that finished: with release 2.0's and with release 2.1's synthesis
stages as hints (no relation between the registers found), with the resets
named and the spare flops renamed after the registers they hold (its 1,500 s
budget used up), and register by register against the synthesized netlist,
which showed differences in unreachable states.

The cure was to state, in the patched RTL, the values that release 2.0's
layout reads past the end. A simulation of release 2.0's layout netlist,
with the register core in its decode state and each of registers 10 to 12
with each queue 9 to 15, matched each of the 32 next-state bits of
``response_data`` to the registers of the three arrays: bit 0 is entry 8's
bit 0, and every higher bit is entry 8's bit ORed with entry (queue - 8)'s,
in all 21 cases. The patch reads the arrays through a function that returns
that past the end, and ten mutants cover its lines (four survive, each
equivalent, since no access reaches those queues). On the working build,
with the layout unchanged:

* ``signoff run signoff/mlw_v21.toml --only equiv,rtl``: both pass, the
  pending row removed.
* ``make v21-equiv``, now two proofs: the patched RTL against its synthesis
  with that synthesis's stages, proved in about 30 s, and that
  netlist against the layout's, from the core and fabric resets with the
  17 spare flops named after their registers
  (``eco/retain_peak_registers.txt``), proved in about 45 s;
  57 s for both on 6 threads. Each layout power-up, once reset, thus acts as
  one of the synthesized netlist, and each of that as one of the RTL.
* ``make v21-equiv-refute``: the layout netlist with the data inputs of
  peak bit 0's next-value gate swapped ended without an answer after the
  tool's 935 s search, which counts as caught; no proof passed it.

A one-step proof of the layout against the patched RTL, with the
resynthesis's stages as hints, the resets named and the flops renamed, was
also run after the fix on 6 threads: it ended without an answer
when its search used up 1,584 s of a 2,400 s budget, with no relation found
between the registers. The tool named a setting that lets registers without
a reset take any value after it, which would prove less; it was not tried.
The two-step proof stands instead.

Sign-off
--------

``make signoff`` from a clean checkout of commit 97dbe63 built the same
release 2.1 DEF as the working build, byte for byte, and ran ``signoff run
signoff/mlw_v21.toml`` on it (``runs/release_2_1.rst``). The frozen check
against release 2.0's final DEF::

    PASS  frozen       6 of 6 items passed
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 144

with ``ports``, ``pins``, ``pin_order``, ``outline``, ``base_layers`` and
``clock_tree`` kept, and the goals of 0 cells and at most 155 nets met.

.. list-table:: Targets, release 2.0 and release 2.1 from the same clean run
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Power at TT on the workload
     - 111.05 mW
     - 111.05 mW
   * - Setup at SS (TX port), TT, FF
     - +14.5, +18.3, +20.4 ps
     - +14.5, +18.3, +20.4 ps
   * - Hold at SS, FF
     - +26.8, +8.5 ps
     - +26.8, +8.5 ps
   * - ``core_clk`` insertion at SS, earliest sink to latest ``tx_fclk`` pin
     - 282.2 to 346.5 ps
     - 282.2 to 346.5 ps
   * - ``core_clk`` skew at SS
     - 49.7 ps
     - 49.7 ps
   * - Clock-path slew at SS, TT, FF
     - 57.8, 45.9, 40.6 ps
     - 57.7, 45.8, 40.5 ps
   * - ``tx_fclk`` lane-to-lane skew at SS
     - 0.8 ps
     - 0.9 ps
   * - TX window at SS, late and early margin
     - 14.5 to 16.5, 38.4 to 42.2 ps
     - the same
   * - RX setup and hold margin at SS
     - 193.8 to 222.4 ps
     - the same
   * - Static IR drop, worst rail
     - 2.02%
     - 2.02%
   * - Utilization, SLVT share, placed cells
     - 52.7%, 5.9%, 51,631
     - the same
   * - Gated share of ``core_clk`` flops
     - 62.6% (6,275 of 10,019)
     - the same

The sign-off run of ``mlw_v21`` in that run passed every check but ``equiv``,
open as above, and ``record``, which had no row for the new configuration
until the recording run that followed. After the past-the-end values were
stated in the RTL, ``make signoff`` from a clean checkout of commit a76adfe
built the same DEF again and gave SIGNOFF PASS for ``mlw_v21`` with 30
checks passed, ``equiv`` and ``record`` among them, and the same figures
(``runs/release_2_1.rst``).
