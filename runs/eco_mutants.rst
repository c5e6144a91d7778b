================================
Mutants of the DROP_COUNT lines
================================

``make eco-mutants`` puts 93 mutants on the lines that the DROP_COUNT patch
adds or changes (listed in ``tests/cases/drop_count_mutants.toml``) and runs
the twelve runs of the ECO bench on each, one run at a time
(``ECO_MUTANT_JOBS=1``, one simulator thread, two threads busy). A mutant is
caught by the first run that fails or hangs. From commit 66cea22 on, a mutant
of ``rtl/mlw_regs_core.sv`` that passes all twelve goes on to the register-core
unit bench, first the plain run and then the ``+saturate`` run. Every run,
unit runs included, must pass with no mutant on.

First attempt
-------------

The first run on the merged bench (commit eaa541a) judged all twelve runs
failed with no mutant on, so no mutant was run. Each run printed
``BENCH PASS``, but the simulator then printed a count of further warnings
after it. The warnings were about the bench itself, whose run summary in
``tb/mlw_tb.sv`` (line 227 of the patched copy) used ``drop_reads`` and four
other counters ahead of their declaration. The runner read its verdict from
the last line of the log, so it saw that count instead of ``BENCH PASS``.

The runner now takes the bench's verdict from the last line that starts with
``BENCH`` and fails a run that printed an ``ERROR`` line (commit 781a15a), and
the bench declares its DROP_COUNT read counts ahead of the summary that prints
them (commit 76fe546), so the warning is gone.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Caught
     - Survived
   * - ECO bench only
     - 781a15a
     - 86
     - 7
   * - Survivors again, ECO bench then unit bench (``ECO_MUTANT_ONLY``)
     - 66cea22
     - 7 of 7
     - 0
   * - Whole list, ECO bench then unit bench
     - 66cea22
     - 93
     - 0

In both complete runs every run passed with no mutant on, and every catch
was a failed check of a bench, none a time-out. The ECO bench's catches are
the same in both: ``workload`` 53, ``random,seed=1`` 21, ``registers`` 6 and
``core_reset,seed=4`` 6. The whole list took 3 min 50 s on the ECO bench
alone and 22 min 20 s with the unit runs, most of it in the seven
``+saturate`` runs (one with no mutant on, six on mutants). The last line of
the whole run::

    93 caught, 0 survived, 0 not run, of 93 mutants on 12 bench runs and 2 unit runs

The table of each run is written to ``build/mlw/eco_mutants/mutants.rst``.

Survivors of the ECO bench
--------------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Line
     - Change
     - Caught by
   * - 67
     - ``mlw_regs_core.sv:204``
     - sum bit 32 stuck at 0, so the count wraps
     - unit, ``+saturate``
   * - 70
     - ``mlw_regs_core.sv:204``
     - sum bit 31 stuck at 0
     - unit, ``+saturate``
   * - 83
     - ``mlw_regs_core.sv:210``
     - cleared value bit 0 stuck at 0
     - unit
   * - 86
     - ``mlw_regs_core.sv:211``
     - saturation condition stuck at 0, so the count wraps
     - unit, ``+saturate``
   * - 88
     - ``mlw_regs_core.sv:212``
     - saturated value 0xFFFFFFFE
     - unit, ``+saturate``
   * - 89
     - ``mlw_regs_core.sv:212``
     - saturated value 0x7FFFFFFF
     - unit, ``+saturate``
   * - 93
     - ``mlw_regs_core.sv:214``
     - count bit 31 stuck at 0
     - unit, ``+saturate``

Six of them change the count only from about 2^31 drops on. The ECO bench
has no way to get there. Its watchdog ends a run after 200 us (400 us for
``workload``), which is at most about 425,000 core cycles and 850,000 drops,
while 2^31 drops need at least 2^30 core cycles. The twelve runs must also
share 40 s, and the bench must not preset the count inside the design. The
unit bench's new ``+saturate`` run drives two drops a cycle into the
register core for 2^31 cycles (about two minutes) and reads the count
exactly past bit 31, at 0xFFFFFFFE, after two more drops and after further
drops at 0xFFFFFFFF::

    067  ERROR 2147485066.6 ns: DROP_COUNT read 0, expected 4294967295
    070  ERROR 1073743237.6 ns: DROP_COUNT read 16, expected 2147483664
    088  ERROR 2147485066.6 ns: DROP_COUNT read 4294967294, expected 4294967295
    089  ERROR 2147485066.6 ns: DROP_COUNT read 2147483647, expected 4294967295

Mutant 83 loses one drop when a clearing write is performed in a cycle with
exactly one drop. Seen from the pins, the cycle in which the core domain
performs the write is not fixed (*Mamore-MLW ports and registers*, section
Registers), so the bench holds the count after a clear racing a stream of
drops within bounds. In every such case the mutant reads what the design
reads when the clear lands one cycle later. That cycle still lies inside the
AHB transfer, because the acknowledge takes more than one core cycle to
reach the fabric side, so no test at the pins that keeps to the
specification can catch it. The unit bench sees the core's acknowledge and
checks the count of that cycle exactly::

    083  ERROR 89.6 ns: DROP_COUNT read 0, expected 1

The properties of ``make formal-drop`` were also run, outside the Makefile,
on the seven mutated register cores that the runner wrote to
``build/mlw/eco_mutants``, and every proof ends FAIL. Among the failed
properties are ``count_clear`` for mutant 83, ``count_add`` for mutants 70
and 93, ``count_saturate`` for mutant 88, and ``count_example`` (0xFFFFFFFE
plus two drops) for mutants 67, 86 and 89.

No test was added to the ECO bench, since none of the seven can be caught
there within its rules. With these changes the sign-off's design and bench
groups still pass on the ECO (``signoff run signoff/mlw_eco.toml -j 3 --only
design,bench``: 14 of 14 and 18 of 18 items, twelve runs, 6.5 s of
simulation), and ``make eco-unit`` passes both runs.

Not covered
-----------

The ECO bench alone still misses the seven mutants above, and only the unit
bench and the property proof (``make formal-drop``) check the saturation and
the clearing cycle. The list holds mutants of the changed lines only, of the
kinds that the sign-off's mutation check uses. The sign-off's own draw over
the whole RTL was not run here.
