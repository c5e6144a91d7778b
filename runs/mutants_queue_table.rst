========================================
Equivalence of the queue-table survivors
========================================

The queue table holds each queue's descriptor in two ``fakeram_32x46``
banks. Bank 1 holds RING_CONFIG (idle timeout in bits 15:0, ring_log2 in
bits 20:16). The register ``config_data`` takes the bank's read data in the
cycle after each read of the bank, and ``config_load`` marks that cycle.
``config_data`` feeds ``desc_ring_log2`` to the framer, the RING_CONFIG read
data to the register core, and the timeout of the idle scan.

The sign-off mutation check on commit 6e44654
(``signoff run signoff/mlw.toml -j 3 --only bench,coverage,mutants``)
passes both bars and leaves the same two survivors as the first draw:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 290 s
   note: survivor 109 (control): rtl/mlw_queue_table.sv:91: u_queue_table.config_load stuck at 1 as the condition of 'config_data <= bank_rdata[1][20:0];', in the logic of u_queue_table.config_data
   note: survivor 110 (control): rtl/mlw_queue_table.sv:77: 'bank_ce[1] && !bank_we[1]' stuck at 1 in 'if (!rst_n) begin', in the logic of u_queue_table.config_load

Mutant 109 loads ``config_data`` in every cycle, and mutant 110 sets
``config_load`` in every cycle outside reset. The check's own proof cuts
the SRAM out, so in that proof the read data is free in every cycle and the
mutant can load values that the design never takes. No port or AHB register
shows a difference (below), so no test can catch them, and they are settled
by proof instead.

Proof
=====

``make formal`` builds a miter of the whole block for each survivor: the
design and a copy of it whose queue table carries the mutation, with every
input shared. ``formal/mutants.py`` writes the mutated copy from
``rtl/mlw_queue_table.sv`` (line 90 for mutant 109, where the condition
stands, and line 82 for mutant 110) and stops if the line no longer holds
the expected text. The queue table with both descriptor banks on their
behavioural model, the framer and the register core are kept. Every other
module (ingress, packer, commit tracker, RX and TX lanes, retain and pack
banks, synchronizers and the AHB side) is cut: its inputs are compared
between the copies and its outputs are a free input shared by both, which
covers whatever it really does. Every kept register runs on ``core_clk``.

Each register that both copies have is held once in the miter and loaded
with the design's next value, and the mutant's next value is asserted equal
to it in every cycle. The block's outputs and the inputs of every cut module
are asserted equal in every cycle as well. Only ``config_data`` and
``config_load`` are held apart in each copy. The start state is any state,
the same in both copies, with the core reset asserted in the first cycle.
Out-of-range reads, which Yosys leaves undefined, are zero in both copies.
The proof runs on SymbiYosys with ``smtbmc z3``, base case and k-induction
to a depth of 8.

.. code-block:: text

   survivor109 proof: PASS
   engine_0.induction: ##   0:00:05  Temporal induction successful.
   summary: successful proof by k-induction.
   survivor110 proof: PASS
   engine_0.induction: ##   0:00:08  Temporal induction successful.

Each miter holds 620 assertions (204 outputs and cut-module inputs, and 416
register names). The induction closes in step 5 of 8 for both, a window of
four cycles, and the proofs take 56 s and 97 s with two solver processes
each.

The survivors are equivalent for this reason. A read of bank 1 happens in
every cycle without a register-access grant, and grants are at least three
cycles apart, so outside reset both copies hold the data of a read two
cycles after it. The framer takes ``desc_ring_log2``
only in the fourth stage of its header fetch, two cycles after its own read,
the register core takes the read data only with ``desc_access_done``, and
the idle scan decides two cycles after its own read. During a core reset
the design keeps ``config_data`` while the mutant follows the reads that the
idle scan still makes, but the framer's fetch stages and the register
core's request are cleared by the same reset, so the first cycle after the
release reads bank 1 and no consumer looks before both copies agree.

Checks of the proof
===================

``make formal-refute`` runs the same proof on two changes that are not
equivalent and requires it to fail. It also runs each of them as a bounded
trace of 24 cycles from the all-zero start, which power-up can give, to show
that the difference can be reached, and it compares the survivors' own
registers, which must differ.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 36

   * - Run
     - Change
     - Result
     - First difference
   * - survivor109 proof
     - line 90, ``if (1'b1)``
     - PASS
     - none (k-induction)
   * - survivor110 proof
     - line 82, ``config_load <= 1'b1``
     - PASS
     - none (k-induction)
   * - load_zero proof and trace
     - line 82, ``config_load <= 1'b0``
     - FAIL, FAIL
     - trace step 6: RING_CONFIG of queue 0 is written with a timeout of 2,
       the design closes the idle line and the mutant does not
       (``close_valid``)
   * - expiry_late proof and trace
     - line 168, ``>`` for ``>=``
     - FAIL, FAIL
     - trace step 6: the design closes the idle line when its count reaches
       the timeout, and the mutant waits for a later round of the scan
       (``close_valid``)
   * - survivor109 strict
     - trace from zero, with ``config_data`` compared
     - FAIL
     - step 6: a RING_CONFIG write and then a core reset, during which the
       mutant loads the idle scan's read
   * - survivor110 strict
     - trace from zero, with ``config_load`` compared
     - FAIL
     - step 4: ``config_load`` after a RING_BASE write, which does not read
       bank 1

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - After
   * - 109, ``config_load`` stuck at 1 as the load condition
     - survivor, argued equivalent
     - proved equivalent at the block's ports
   * - 110, ``config_load`` set outside reset
     - survivor, argued equivalent
     - proved equivalent at the block's ports

The sign-off command still counts both as survivors, since it cannot take
this proof into account, and its bars allow them. The proof covers the RTL
as Yosys reads it at ``NUM_QUEUES`` = 9, and the cut modules stand as
arbitrary behaviour, so it says nothing about them. ``make formal`` is not
part of ``make ci``. Neither ``rtl/`` nor the testbench changed, so the
sign-off mutation check was not run again after the proof.
