===========
Release 1.0
===========

Release 1.0 is the layout of commit bef2e07, built from a clean checkout
whose build folder was empty at the start. ``make signoff`` with ``--record`` rebuilt
every stage from synthesis to GDS, ECO included, ran the sign-off command and
then the own checks::

    PASS  sdc          23 of 23 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       28 of 28 items passed
    SIGNOFF PASS mlw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS checks/reset_x.sh rtl
    PASS checks/reset_x.sh build/mlw/final/mlw.v
    PASS checks/scan_chains.sh build/mlw/final/mlw.v
    PASS checks/targets.sh build/mlw/final/mlw.def build/signoff/mlw/parasitics/SS.spef ...
    make signoff: 0 of 5 steps failed

The record check is not applicable in a run that writes the record. The
release run, ``signoff run signoff/mlw.toml --release``, then ran once on the
same build with its own out folder. Its report gives ``"release": true`` and
nothing left unrun::

    PASS  lock         2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       22 of 22 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF PASS mlw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

No view is committed, so ``rebuilt`` has nothing to compare, and the project
lists no faults of its own beyond those that the command plants itself. On
the same build, ``make handoff handoff-check lanes handoff-tests`` wrote the
views and passed: the LEF matched the DEF and GDS with no difference, every
port's slack on the Liberty views lay within 3 ps of flat timing at SS and FF
in both modes, every lane met its window, and each of the five altered inputs
was caught.
