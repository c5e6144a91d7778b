=========================
Lane budgets made binding
=========================

The revised limits name each lane's budget on its own (``tx0_*`` to
``tx3_*`` output, ``rx0_*`` and ``rx1_*`` input, against the pins, functional
mode), where the earlier ``tx?_*`` and ``rx?_*`` entries bound no port. The
limits were taken in unchanged, and the project's own ``die_area_um2`` goal
was removed, since the limits carry it now (commit 1b55eca).

The timing group of the sign-off command (corners, parasitics, slack, clocks,
electrical, constraint, constrained and exception checks) then ran on the
frozen layout at every corner and in both modes, with its own out folder::

    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  sdc          23 of 26 items passed
            fail pending/input_delay/func: nothing fails under the pending row mlw:sdc:input_delay/func: remove the row
            fail pending/output_delay/func: nothing fails under the pending row mlw:sdc:output_delay/func: remove the row
            fail pending/unmatched: nothing fails under the pending row mlw:sdc:unmatched: remove the row
    FAIL  exceptions   2 of 3 items passed

Every lane's budget binds and is met, so the three pending rows and their
``early/`` copies were removed. The exception check's failure named comment
lines that had moved: the clock-path slew limit was added to both SDC files
while the run was going, and the check read the edited files against line
numbers recorded before. The next whole run, on unchanged files, passed it
(``runs/clock_tree_rebuild.rst``).
