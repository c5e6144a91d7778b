=========================================
Release 4.1, mends at ports and registers
=========================================

Release 4.1 is release 4.0 with four faults at the ports and registers
mended in the RTL (*Mamore-MLW design review*, R74 to R77), laid out again by
release 4.0's flow in release 4.0's outline, with its ports, pins and pin
order. Its layout is built by ``make v41`` from commit b630c01.

.. image:: release_4_1.png
   :width: 300
   :alt: final layout of mlw release 4.1

The faults and their mends
==========================

Releases 1.0 to 4.0 carry all four causes: the same lines stand in each
release's patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause and mend
     - Test, on release 4.0 and on 4.1
   * - Idle close on a stale count
     - The packer's write notice is registered, so the queue table compared
       the old count of a queue written in the cycle before. The compare is
       now skipped for the queue whose notice the table takes in that cycle.
     - ``idle_touch``: 4.0 sends a line of fill 32 28 cycles after its last
       beat (timeout 40); 4.1 passes, the scan meeting the first write after
       an idle spell 4 times with no line open and 8 times with one open.
   * - Transfers taken as a reset is asserted
     - ``wc_app_ready`` and ``ahb_hreadyout`` fell at the first edge after the
       synchronizer's asynchronous fall. The domain synchronizers now take
       both edges through their flops, and each port's ready is ANDed with
       the domain's synchronized reset.
     - ``reset_ports`` with the port probe: 4.0 takes an AHB address phase at
       127.800 ns while the slave is in reset; 4.1 passes.
   * - Fabric reset's fall as an enable of core registers
     - ``perform`` was qualified by the fabric reset's asynchronous copy. It
       now comes from the handshake state alone.
     - ``fabric_reset_write`` with the crossing probe: on 4.0 ``perform``
       changes 0.8 ns after a ``core_clk`` edge; 4.1 passes, 8 writes whole.
   * - Core reset's fall steering the AHB slave
     - ``core_ready`` fell asynchronously into the slave's state, ready and
       response. It is now taken through ``fabric_clk`` on both edges.
     - ``core_reset_access`` with the crossing probe: on 4.0 ``core_ready``
       changes 2.5 ns after a ``fabric_clk`` edge; 4.1 passes, 10 ERROR and 4
       OKAY endings.

Release 3.0's transfer-order comparison and release 4.0's added runs were
not changed. On release 4.1's RTL the twelve sign-off runs give release
4.0's figures (127.01 and 85.33 payload bits per cycle, commit latency 8.9
cycles) and release 4.0's seven added runs pass (``make v41-v4-tests``).

What the tests do not show: zero-delay simulation cannot split a
multi-bit load, so the crossing probes show faults 3 and 4 by the time at
which an enable or ``core_ready`` changes, not by a wrong register value, and
no gate-level run with the layout's delays was made. Seen at the pins only,
releases 4.0 and 4.1 both lose a beat taken just before the logic behind the
port is reset, since the bench cannot tell a beat taken in reset from one
taken before it; the port probe reads the ingress's synchronized reset. The
idle close is judged from port times to the TX header (about 28 cycles of
TX latency), with timeout 40 on queue 1 and 9 queues only.

Mutants
=======

``make v41-mutants`` draws 56 mutants on the lines of the three mends and
runs each on the twelve sign-off runs, release 4.0's seven added runs and
release 4.1's four. The first draw left 16 standing; ``v41/bench_mutants.patch``
added a ready check to the port probe (each port's ready changes only at a
rising edge of its clock, is low while its synchronized reset is low and in
the first cycle after the release), idle-port cases to ``reset_ports`` and an
RX release case, which caught 11 of them:

.. code-block:: text

   40 caught, 16 survived, 0 not run, of 56 mutants on 23 bench runs     (first draw)
   51 caught, 5 survived, 0 not run, of 56 mutants on 23 bench runs; 5 of the survivors carry a reason

The five standing mutants gate a port with the reset after the scan bypass
instead of the synchronizer's last flop. The two copies are equal while
``scan_mode`` is 0; the reason rests on reading the RTL, not on a proof.
Gating ``ahb_hreadyout`` with that copy gave a path from ``fabric_rst_n`` to
the port that missed its budget by 554.8 ps at the tree step of the first
layout, which is why the flop's own copy is used.

Layout
======

Release 4.1 runs release 4.0's flow on its own synthesis, in release 4.0's
outline, with ``flow/config_v41.tcl`` on top of release 4.0's settings. The
flow is quick (about five minutes from synthesis to GDS), so each layout below
is a whole run, judged with ``signoff --only slack,clocks,electrical`` on its
own folder and the own target check on that run's extraction.

The first layout left the flops of the three synchronizers that lost their
asynchronous clear out of the scan chains, as release 4.0's settings exclude
every reset synchronizer by name; the scan check failed with 6 flops outside
the chains. Release 4.1's settings scan them like every other plain flop.

The second layout passed the sign-off run's clock checks, which read the
clock pins of the sinks, but the own target check read 62.9 ps of clock-path
slew at SS on the input of ``fabric_clk``'s level-2 buffer. The level-1 net
runs 89 um from y 178 to the AHB slave's branch at y 90, and the router took
59 um of it on M5, where release 4.0's same net is on M7; even the trunk
sizing's largest driver could not hold the far end. Two fixes were tried,
each on a build of its own:

* Clock nets that reach no register's clock pin on M6 and M7 only. The
  fabric slew fell to 50.4 ps (flow extraction), but the TX lane branches,
  which are such nets too, ran faster than the tree's estimate: lane 3's
  launch flops landed at 281.2 to 282.5 ps with the ECO's slowest root cell,
  under the 286 ps floor, and ``core_clk``'s earliest sink at 282.9 ps, under
  the aim of 285 ps.
* A repeater at the middle of every ``fabric_clk`` trunk net longer than the
  80 um segment of the lane branches (``trunk_repeat_clocks`` in the tree
  step, empty for earlier releases). This gives two repeaters, on the 103 um
  and 89 um nets, and is release 4.1's layout.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - At SS unless named, sign-off extraction
     - Release 4.0
     - First layout
     - Second layout
     - Trunks on M6, M7 (flow extraction)
     - Release 4.1
   * - Flops outside the scan chains
     - 0
     - 6
     - 0
     - 0
     - 0
   * - Setup (worst, TX late margin)
     - +7.8 (lane 1)
     - +4.1 (lane 0)
     - +9.0
     - +11.1
     - +8.4 (lane 1)
   * - Hold at FF
     - +9.5
     - +8.1
     - +8.6
     - not run
     - +8.35
   * - Clock-path slew
     - 50.8
     - not read
     - 62.9
     - 50.4
     - 51.8
   * - ``core_clk`` insertion
     - 286.0 to 330.1
     - not read
     - 287.1 to 327.9
     - 282.9 to 324.8
     - 286.5 to 327.9
   * - ``tx_fclk`` insertion
     - 342.3 to 343.9
     - not read
     - 342.8 to 344.0
     - 342.7 to 345.6
     - 342.0 to 344.2
   * - TX late margin, lanes 0 to 3
     - 7.8 to 12.8
     - not read
     - 9.0 to 12.1
     - 11.1 to 16.8
     - 8.4 to 12.3

The earlier releases' layouts do not change: with the committed tree step,
releases 1.0, 2.0, 3.0 and 4.0 were built again from the tree stage on, and
their final DEFs and GDS files equal those that ``make signoff`` at eac0737
signed off (release 4.0's DEF sha256 be1c618b9ab0, as released).

As in release 4.0, one lane ends without range after the ECO: lane 1's
launch flops sit at 288.5 to 292.7 ps with the fastest root cell, over the
291 ps window, and its delay cell is near the fastest on its net (343.7 ps,
sizes reaching 343.2 to 353.2 ps). Lane 1 has the least TX late margin,
8.4 ps (*Mamore-MLW design review*, R70).

Sign-off
========

``make signoff`` at commit eac0737 (the release 4.0 sources; every step
of releases 1.0 to 4.0, the ECO layouts of 1.1 and 2.1 among them) ran in the
working build on this machine, with the build folder empty at its start: 0 of
59 steps failed in 193 minutes, and every level gave SIGNOFF PASS. Its final
DEFs of releases 1.0 to 4.0 are the ones built again with the later tree step
(section Layout), and release 4.0's equals the released one.

Release 4.1's steps ran as ``make signoff SIGNOFF_RELEASES=4.1
SIGNOFF_ARGS=--record`` at commit b630c01, in the same build:

.. code-block:: text

   PASS  crossings    13 of 13 items passed, 276 s
   PASS  slack        42 of 42 items passed, 366 s
   PASS  mutants      2 of 2 items passed, 767 s
   PASS  power        6 of 6 items passed, 808 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mlw_v41: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   make signoff: 0 of 13 steps failed

Sign-off figures of ``mlw_v41`` in that run: setup +8.4 ps at SS (TX lane 1,
``launch_data_n[9]`` to ``tx1_data[9]``), +37.1 ps inside ``core_clk``; hold
+23.2 ps at SS and +8.35 ps at FF (a scan hop into an RX FIFO pointer
synchronizer); power 139.10 mW at TT on the workload (release 4.0: 138.72);
static drop 2.65% on VSS and 1.70% on VDD; 54,488 placed cells, 46,146 by the
sign-off count; 575,981 um of wire and 0 router violations; throughput 127.01
and 85.33 bits per cycle and commit latency 8.9 cycles, as release 4.0's.

The release run, ``signoff run signoff/mlw_v41.toml --release`` on the same
build after the run above (``build/signoff/mlw_v41_release``), passed every
check in 19 minutes, and its report says ``"release": true``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 798 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS mlw_v41: 30 passed; not applicable: antenna, rebuilt, levels, faults

The hand-off views were built by ``make handoff RELEASE=4.1`` on the same
build. ``make handoff-check RELEASE=4.1`` compared 2152 (func) and 2216
(shift) port slacks at SS and FF with flat timing, the largest difference
0.74 ps; ``handoff-previous`` found the abstract's outline, pins and supply
pins equal to release 4.0's; ``handoff-tests`` caught every altered input,
and ``lanes`` gave no miss.

CI from a clean clone of commit b630c01 with an empty ``HOME`` passed 17 of 17
steps in 18 minutes, beside release 4.1's sign-off steps.

No single ``make signoff`` of all releases ran at one commit in this release:
the steps of releases 1.0 to 4.0 ran at eac0737 and release 4.1's at
b630c01, with the rebuilt earlier layouts equal to those signed off.

The first whole run of ``mlw_v41`` failed crossings (1,882 unlisted
crossings from ``core_rst_n``, R81) and was stopped; the second was stopped
after 45 minutes in the bench compile (section Bench in sign-off).

Bench in sign-off
=================

With release 4.1's bench patches, the simulator kept the bench module out of
its root and compiled the module's 419,000-line initial coroutine with
optimization, which had not ended after 45 minutes; release 4.0's bench, in
the root, compiles that coroutine unoptimized in under two minutes. The
twelve sign-off runs are the same with either bench, since the patches only
add runs, so ``v41/design.json`` names release 4.0's bench files and the
added runs and probes run in ``make v41-tests`` and ``make v41-mutants``.
