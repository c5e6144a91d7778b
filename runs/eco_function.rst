=============================
Functional ECO of release 1.1
=============================

Release 1.1 adds DROP_COUNT as an ECO on the release 1.0 database
(``make eco-function``, ``flow/eco_cones.py`` and ``flow/eco_function.tcl``).
The patched RTL is synthesized as release 1.0 was, and its netlist is compared
with the netlist of the released layout. 34 registers are new
(``drop_count[31:0]`` and ``completion_drop[1:0]``) and 77 have a changed
next state. 32 of these are the read data (``response_data``) and 13 the AHB
decode, as the patch changes them. The other 32 are the CRC terms of the
ingress, whose RTL is unchanged.

Synthesis of the patched RTL is not structurally stable. Of about 23,000
register, macro and port inputs, 9,589 differ in structure from the release,
so structural hashing would have copied most of the design. Nets are matched
by function instead, with random patterns to find candidates and ABC to prove
each match. The random patterns alone missed the new address decode (0x020),
which only rare inputs reach, and the prover caught it. The first layout then
failed the sign-off equivalence check on ``response_data[21]``, because repair
has changed 85 gates of the release under their synthesis names (inverter
pairs and rebuilt cones). Matching was moved from the release's synthesis to
the layout's own netlist, after which that register proved equal.

The second equivalence run left the 32 CRC terms undecided. The released XOR
trees and those of the patched synthesis compute the same function in
different shapes, which the check cannot prove within its conflict budget. The
prover now accepts a pair only with the same budget, so those cones are copied
from the patched netlist as well, and the check passes. This accounts for
about 540 of the 904 cells from the patched netlist and most of the 598
removed cells. 30 of the 32 read data bits keep their released read mux
behind a new two-way select (AO22) of the new register, which copies about
half as many gates as their new cones would.

The first slack run gave hold +2.0 ps at FF on a new chain link
(``drop_count[5]`` to ``drop_count[7]`` SI), which the stage's own timing read
at +25 ps. The two flops hang on different leaves with no logic between them.
The stage now adds 25 ps of hold uncertainty at the new flops' clock pins
while it repairs, which put two buffers on that link::

    eco: cells added 1104 (904 from the patched netlist, 200 by repair)
    eco: cells removed 598, cells resized 0, cells moved 0, fillers taken out 3709
    eco: 34 flops threaded into chain 8 between u_framer.header_seq\[7\]$_DFFE_PP_ and u_packer.line_queue\[1\]$_DFFE_PP_
    eco: worst setup at ss 11.0 ps at tx1_data[24]
    eco: worst hold at ff 8.1 ps at u_regs.u_ahb.request_wdata[20]$_DFFE_PP_/D
    [INFO DRT-0199]   Number of violations = 0.

Each new flop takes a ``core_clk`` leaf below the usual fanout of 30, at most
two to a leaf, and moves next to that leaf's nearest pin. A flop placed by
its data alone could sit 40 um from the nearest leaf with room, and such a
wire moved the clock of every released sink on that leaf by up to 7 ps. The
stage leaves the leaf nets' wires in place, but the incremental global route
still took off the wires of 4 of them (GRT-1278) and parts of others, which
the router built again.

On the layout of commit 228cd7a, ``signoff run signoff/mlw_eco.toml`` passed
``frozen`` (7 of 7, with 598 removed cells and 34 flops excepted), ``equiv``
(6 of 6), ``slack`` (42 of 42) and ``electrical`` (13 of 13), each with
``--only`` in its own folder. The four goals on the ECO's size passed, while
the limits' other goals need the figures of a whole run. Further ``--only``
runs passed ``structure``, ``crossings``, ``placement``, ``routing``,
``clocks`` (28 of 28) and ``drc`` (on 84 of the die's 416 windows), and
``antenna`` had nothing to judge. The bench, rtl, power, IR and LVS checks
were not run on the ECO layout. The own checks
passed on the same layout with the sign-off run's extraction:
``checks/targets.sh``, ``checks/scan_chains.sh`` (chain 8 now 798 flops) and
``checks/reset_x.sh``. Two runs of the stage gave the same DEF and netlist.
No whole sign-off was run.

.. list-table::
   :header-rows: 1

   * - Figure (limit)
     - release 1.0
     - release 1.1 ECO
   * - setup slack SS / TT / FF (ps)
     - +11.0 / +15.6 / +18.1
     - +11.0 / +15.6 / +18.1
   * - hold slack SS / FF (ps)
     - +26.0 / +7.4
     - +23.7 / +7.5
   * - core_clk insertion (280 to 350 ps)
     - 280.9 to 322.0
     - 281.7 to 322.0
   * - core_clk skew (at most 80 ps)
     - 41.1
     - 40.3
   * - tx_fclk insertion (280 to 350 ps)
     - 342.6 to 346.8
     - 343.4 to 347.7
   * - TX late margin, lanes 0 to 3 (ps)
     - 13.7, 11.0, 17.6, 16.7
     - 13.7, 11.0, 17.6, 16.7
   * - clock slew SS (at most 60 ps)
     - 48.4
     - 48.9
   * - standard cells
     - 49,628
     - 50,134

The first whole run of ``signoff/mlw_eco.toml`` on that layout failed
``parasitics``: 128 of 52,092 loaded nets had no or partial parasitics at
every corner, among them ``clknet_leaf_101_core_clk``, and ``power`` found no
net of the name ``u_regs.u_core.drop_count\[22\]$_SDFF_PP0_``. The new flops
had been created with bare brackets in their names, while the released
registers carry them escaped, as the netlist reader stores them. The
extraction wrote the bare names, which the timer reads as bus bits, so every
pin of the new flops was missing from its net's parasitics. The stage now
escapes the brackets of the names that it creates (commit b436dca). The cells,
places and wires stayed the same.

The whole ``core_clk`` tree came out about 0.8 ps later, which leaves the
latest ``tx_fclk`` pin 2.3 ps under 350 ps in place of 3.2. The trunk nets keep
their wires, and their capacitance rose by 0.3 to 2 fF, most likely by
coupling to new wires beside them. The SS hold figure moved on a released
chain link whose capture leaf gained a new flop. The stage does not handle the
router's DRT-1231 stop, which did not occur here.
