===========================
First mutation and coverage
===========================

The sign-off command's coverage and mutation checks ran on the first passing
bench (twelve runs). Coverage was 99.8% of lines and 99.5% of branches; the
uncovered points are one register decode arm (``rtl/mlw_regs_core.sv`` lines
150 and 151) and the ``scan_mode`` arm of the reset synchronizer.

Mutants: 27 of 30 caught over all modules and 18 of 20 in control logic, both
above their bars. The survivors were:

- an RX crossing FIFO storage bit of epoch bit 5 stuck at 0, because no run
  reached 32 retrains or sent a stale epoch differing in that bit;
- the pending-record sweep skipping queue 7, and queue 4's record taking a
  wrong position, because no replay sweep had to commit those queues;
- a bit of the entry queue's committed sequence forced in the later-of
  comparison, which only delays a commit, while the bench checked only that
  commits come eventually;
- the second slot's batch end in the packer stuck, because no batch-end
  append had its second header beat cross a line boundary.

Each needs a better test, not a design change. The bench gains stale
epochs in every bit, a replay sweep over all queues, a check that every batch
end commits within the specification's latency after the completion of its
own flush, and headers that straddle byte 256.

Second draw
-----------

With those tests the five survivors are caught when their mutants are
applied again, each by at least one run, and the check drew 30 of 30 caught
over all modules and 18 of 20 in control logic. The two survivors of that
draw, ``rtl/mlw_queue_table.sv`` lines 77 and 91, both hold ``config_load``
at 1, so the register that takes the descriptor bank's read data reloads it
every cycle. The check's own proof cuts the SRAM out and cannot decide
them. Both are proved equivalent at the block's ports in *Equivalence of the
queue-table survivors*, and the check still counts them as survivors, which
the bars allow.
