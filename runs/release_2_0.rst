===========
Release 2.0
===========

Release 2.0 is the layout of commit a7b64d2, built from a clean checkout whose
build folder was empty at the start. ``make signoff`` rebuilt release 1.0
from synthesis to GDS, the ECO of release 1.1 on it, and release 2.0 from the
patched copy's synthesis to its GDS, ran the sign-off command on the three
configurations and the own checks on the three layouts, in 91 minutes::

    SIGNOFF PASS mlw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlw_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed
    PASS  rtl          6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS mlw_v2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS checks/scan_chains.sh build/mlw_v2/final/mlw.v build/mlw/checks/v2_scan
    PASS make --no-print-directory v2-equiv EQUIV_NETLIST=build/mlw_v2/final/mlw.v ...
    PASS make --no-print-directory v2-lockstep
    PASS make --no-print-directory v2-refute
    release 2.0: core_clk flops: 10019, behind a gate: 6275 (62.6%), free: 3744 clock gates: 175, clocking 23 macros
    make signoff: 0 of 23 steps failed

The first 13 steps are those of release 1.1 and passed as in its record. The
``record`` check of ``mlw_v2`` compared against the figures written by the
run of commit 7cc135b on a trial build of the same layout, whose final DEF
equals this run's. The ``rtl`` check of release 2.0 proves every one of its
10,480 registers, with no compare point left to random cycles. Its mutation
check caught all 50 mutants of its draw and set three aside by rule.

The release run, ``signoff run signoff/mlw_v2.toml --release``, then ran on
the same build with its own out folder. Its report gives ``"release": true``
and nothing left unrun::

    SIGNOFF PASS mlw_v2: 30 passed; not applicable: antenna, rebuilt, levels, faults

On the same build ``make handoff handoff-check lanes handoff-tests`` gave the
views of release 2.0: the abstract against the layout with 0 differences,
2,152 functional and 2,216 shift slacks of the views within 3 ps of flat
timing, every lane within its window at SS and FF, and the five altered
inputs caught. The pins and outline of the abstract equal release 1.0's.
``checks/gate_enables.tcl`` from commit 35550c8 on the same layout gave a
worst enable setup slack of 208.6 ps at SS and a worst enable hold slack of
56.0 ps at FF over the 175 gates.

.. list-table:: Release 2.0 against release 1.1, sign-off run and own checks
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.1
     - Release 2.0
   * - Power at TT on the workload
     - 130.0 mW
     - 111.05 mW
   * - Setup at SS (TX port), hold at FF
     - +11.0, +7.5 ps
     - +14.5, +8.5 ps
   * - ``core_clk`` insertion and skew at SS
     - 281.7 to 347.7, 40.3 ps
     - 282.2 to 346.5, 49.7 ps
   * - Clock-path slew at SS
     - 48.9 ps
     - 57.8 ps
   * - Static IR drop, VSS and VDD
     - 2.12%, 2.08%
     - 2.02%, 1.69%
   * - Placed cells
     - 50,134
     - 51,631

CI (``make ci``) from a clean clone of commit 35550c8 with an empty HOME
passed all 10 steps in 10.6 minutes.
