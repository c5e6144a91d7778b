=============================
Early sign-off of the constraints
=============================

The first early run (constraints and taps on the placed DEF, ideal clocks)
failed in three checks:

::

    FAIL  constrained  input_delay/func: 16 inputs have no set_input_delay: scan_in[0] ...
    FAIL  exceptions   2 of 16 exceptions match no path in any mode: set_false_path at mlw_func.sdc:107, :109
    FAIL  sdc          unmatched: [[timing.port]] rx?_* matches no port

The scan ports had false paths and no delays in the functional mode. Case
analysis on ``scan_en`` already removes every ``scan_in`` path there, and
``scan_out`` had no output delay, so both false paths matched nothing. The
scan ports now carry the shift budget (5 ns against their chain's clock) in
both modes and no exception.

The specification's lane windows are named ``tx?_*`` and ``rx?_*`` in the
limits, and the sign-off command reads only ``*`` as a wildcard, so they bind
no port. Restating them by lane with ``against = "pin"`` is refused as moving
a locked budget. The SDC keeps the windows as specified, the items stand in
``signoff/pending``, and ``checks/targets.tcl`` measures the windows per lane.

After the change ``constrained`` and ``exceptions`` passed; ``sdc`` fails only
on the lane items listed as pending.

Later, the first full timing run showed that with a 5 ns budget the scan
ports' paths are timed in the functional mode against the 0.941 ns clock
(``scan_in[11]`` to an SI pin, -4.27 ns). Those paths never carry data
outside shift, so the functional SDC now cuts their setup with a written
reason and keeps their hold checks; the early run still passes.
