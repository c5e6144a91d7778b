======================================
RETAIN_PEAK bench after the redesign
======================================

The redesigned RETAIN_PEAK copies the retained count into a register a cycle
late, clears to 0 on a write, and puts bits 7:0 into a read's response in the
cycle after the decode. At the register core's port a read performed in cycle
r still returns the largest count of cycles w to r - 1, so the values that the
first bench expected stay right. Its unit bench, though, took the response at
the edge that toggles the acknowledge, before bits 7:0 join it. On the
redesigned patch ``make v21-unit`` failed::

    ERROR 1372.6 ns: RETAIN_PEAK read 0 in cycle 1372, expected 16 (counts 16 16 16 up to this cycle)
    UNIT FAIL (237 errors)

The twelve bench runs passed unchanged, because the fabric half takes the
response at least two ``fabric_clk`` edges after the acknowledge.

Fix
---

The unit bench (commit 2b8498d) now compares every read's response in the
cycle after the read and requires it to hold until the next access. It holds
the register to the table of the clearing write in every cycle, which is the
only way to see the 0 of cycle w + 1, since no read can return it. It sweeps a
change of the count across the read's cycle as it already did across the
write's, and it takes the count of the last cycle of a core reset, as section
Registers of the interface states. The twelve runs gain CONFIG reads on either
side of a RETAIN_PEAK read and RETAIN_PEAK reads cut by a fabric reset. The
mutant list was rewritten for the lines of the redesigned patch (commit
5038362), and ``make v21-bench-refute`` runs ten wrong copies of the register
core (commit fce8f99).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - First bench on the redesigned patch
     - Commit fce8f99
   * - ``make v21-unit`` (plain and ``+saturate``)
     - FAIL, 237 errors
     - PASS, 292 RETAIN_PEAK reads and every cycle checked, 2 min 14 s
   * - ``signoff run ... --only lock,design,bench,coverage,mutants``
     - design and bench PASS (the rest not run)
     - PASS (lock N/A from a worktree), lines 99.6%, branches 97.9%,
       mutants 29 of 30 and 20 of 20, 5 min 32 s with ``-j 4``
   * - ``make v21-mutants`` (``ECO_MUTANT_JOBS=2``)
     - not run, the list named lines of the first form
     - 82 of 84 caught, 2 equivalent survivors, 2 min 5 s
   * - ``make v21-bench-refute``
     - not present
     - 10 of 10 wrong copies caught, 32 s

Of the 82 mutants caught, the workload run caught 64, the fabric reset run 7,
the core reset run 3 and the register run 1. The unit bench alone caught 7:
the read flag's decode term stuck at 1 or inverted and its state constant
changed (the low bits go on joining while the response is held), the clear
loading the copied or the live count, and the compare or load taking the live
count. The survivors are equivalent. One is ``>`` taken as ``>=``, which loads
a value equal to the register. The other is the OR into bits 7:0 taken as an
XOR, since the decode of register 5 has loaded those bits with 0. The mutant
whose clear loads the copied count was first caught by an unknown value in the
first reset cycle, because the copy has no reset. The unit bench without its
per-cycle comparison also catches it by a read (90 returned where 20 was due).

.. list-table:: Wrong copies of the register core
   :header-rows: 1

   * - Copy (``tests/cases/peak_bench_*.sed``)
     - Caught by
   * - ``clear_loads_copy``, the clear loads the copied count
     - unit bench
   * - ``clear_loads_live``, the clear loads the live count
     - unit bench, by the per-cycle comparison only
   * - ``no_lag``, compare and load take the live count
     - unit bench
   * - ``read_in_decode``, the decode reads the register and the OR is gone
     - unit bench, by the read sweep
   * - ``read_flag_lost``, bits 7:0 never join
     - unit bench and all twelve runs
   * - ``read_any_register``, the flag set for every register
     - unit bench and all twelve runs (CONFIG reads 0x2d, not 0x09)
   * - ``read_not_held``, the OR goes on after the read
     - unit bench, by the hold of the response
   * - ``read_bit0_lost``, bit 0 left out of the OR
     - unit bench, ``fabric_reset``, ``idle``
   * - ``reset_cycle_lost``, the copy cleared in reset
     - unit bench
   * - ``fabric_clears``, a fabric reset clears the register
     - unit bench, ``fabric_reset``

With the random phase of the unit bench turned off, the directed sweeps alone
still reach every case bin and catch all ten copies. With both sweeps and the
random phase turned off, the bench fails on 20 empty bins, which shows that
check failing.

Past-the-end reads and the fabric ready survivor
------------------------------------------------

The patch now states the values that release 2.0's layout reads past the end
of the nine-entry sequence arrays (``runs/retain_peak_eco.rst``, section
Equivalence). Ten mutants cover the new function and its three calls
(commit fb94647). ``make v21-mutants`` with ``ECO_MUTANT_JOBS=6`` on the
working build then caught 88 of 94 in 56 s; the six survivors carry their
reasons: the two above, and four of the past-the-end value (the condition
stuck at 1, ``<`` taken as ``<=``, entry queue - 8 dropped, its OR taken as an
AND), which no access can reach, since the fabric half sends registers 8 to 12
only with queues 0 to 8. Of the six caught, the condition stuck at 0, the
bound one lower (queue 8 reads entry 8 ORed with entry 0), the index stuck at
0 and each pair of swapped arrays failed the workload run.

The sign-off mutation draw of ``mlw_v21`` in the clean run of commit 97dbe63
left one survivor: ``u_regs.u_fabric_ready_sync.rst_n_out`` stuck at 1, so
that the register core never sees the fabric half in reset. The fabric reset
run checked only writes cut by a fabric reset, where the register may read
either value. Held at 1, the core's acknowledge toggle is not returned to 0 by
a fabric reset while the fabric half's request toggle is, so after an odd
number of requests the core takes the held request word once more. The
``fabric_reset`` run now follows a fabric reset with exactly one request, a
clearing write of DROP_COUNT, sends two drops, resets the fabric half again
and expects DROP_COUNT to read 2 (commit a76adfe). On the working build, with
the simulator in four states: the patched copy passes that run (``BENCH
PASS``), and a copy with the synchronizer's output tied to 1 fails it::

    ERROR 11379.513 ns: first read after a fabric reset that follows one clearing write: DROP_COUNT reads 0, the model expects 2
    BENCH FAIL (3 errors)

``make v21-bench-refute`` on the new bench patch still catches the ten wrong
copies on 13 runs each; ``make v21-unit`` and ``v21-lockstep`` passed on the
RTL patch of commit fb94647, which the bench patch does not touch.

What stays unchecked
--------------------

The twelve runs see single cycles only as bounds from the pins, so seven of
the ten copies fail the unit bench alone. A response that goes on taking
larger counts after the read is legal at the pins, where it looks like a read
performed later. The 0 of cycle w + 1 is seen only through the register's own
name in the unit bench. Mutants and wrong copies run on the simulator in four
states, while sign-off runs the bench in Verilator. The ``+saturate`` unit run
is left out of the mutant runs.

The workload run shows the retain buffer full at a 1.9 us round trip
(``largest LINK_STATUS count 128``, RETAIN_PEAK 128 at the end of the 4 KiB
phase). The interface text on RETAIN_PEAK reads as if appends stall only with
a longer round trip, which the specification's Throughput section does not
support at 1.9 us.
