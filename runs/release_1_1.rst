===========
Release 1.1
===========

Release 1.1 is the ECO's layout of commit ed5ec96, built from a clean checkout
whose build folder was empty at the start. ``make signoff`` rebuilt release
1.0 from synthesis to GDS, then the ECO from the patched copy's synthesis to
its GDS, ran the sign-off command on both configurations and the own checks
on both layouts::

    PASS  record       22 of 22 items passed
    SIGNOFF PASS mlw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS checks/reset_x.sh rtl
    PASS checks/reset_x.sh build/mlw/final/mlw.v
    PASS checks/scan_chains.sh build/mlw/final/mlw.v build/mlw/checks/scan
    PASS env TARGETS_WORK=build/mlw/checks/targets checks/targets.sh build/mlw/final/mlw.def ...
    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  goals        9 of 9 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS mlw_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS env RTL_DIR=build/mlw/eco_src/rtl checks/reset_x.sh rtl
    PASS checks/reset_x.sh build/mlw/eco_function/mlw.v
    PASS checks/scan_chains.sh build/mlw/eco_function/mlw.v build/mlw/checks/eco_scan
    PASS env TARGETS_WORK=build/mlw/checks/eco_targets checks/targets.sh build/mlw/eco_function/mlw.def ...
    PASS make --no-print-directory eco-equiv
    PASS make --no-print-directory eco-unit
    PASS make --no-print-directory formal-drop
    make signoff: 0 of 13 steps failed

The ECO configuration's figures had been recorded in ``runs/signoff.csv`` from
an earlier whole run of the same layout (commit ed5ec96), so ``record`` was
judged in this run for both configurations. Its first whole run had failed
``parasitics`` on the names of the new flops (``runs/eco_function.rst``).

The release run, ``signoff run signoff/mlw_eco.toml --release``, then ran
once on the same build with its own out folder. Its report gives
``"release": true`` and nothing left unrun::

    PASS  lock         1 of 1 items passed
    PASS  frozen       7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       22 of 22 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF PASS mlw_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0 on the same build reproduced the figures of ``runs/release_1_0.rst``
exactly (setup +11.0 ps, hold +7.4 ps at FF, ``core_clk`` insertion 280.9 to
346.8 ps), and its final DEF is byte for byte the one that the ECO started
from in the working tree.

Hand-off of release 1.1, on a build of the same layout in the working tree
(the stages are byte for byte the same): ``make handoff handoff-check lanes
handoff-tests`` wrote the views and passed. The LEF matched the DEF and GDS
with 570 pins and 626 shapes and no difference, every port's slack on the
Liberty views lay within 0.9 ps of flat timing at SS and FF in both modes
(``scan_out[13]`` setup in shift at SS), every lane met its window with the
same margins as release 1.0, and each of the five altered inputs was caught.
``make handoff handoff-check lanes RELEASE=1.0``, with the parasitics of this
build's release 1.0 sign-off run, passed as well: the views of release 1.0
stay buildable.

.. list-table:: Release 1.0 against 1.1, sign-off runs and own checks of this build
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack SS, TT, FF (ps)
     - +11.0, +15.6, +18.1
     - +11.0, +15.6, +18.1
   * - Hold slack SS, TT, FF (ps)
     - +26.0, -, +7.4
     - +23.2, +13.8, +7.5
   * - ``core_clk`` insertion at SS, earliest sink to latest ``tx_fclk`` pin (ps)
     - 280.9 to 346.8
     - 281.7 to 347.7
   * - ``core_clk`` skew at SS (ps)
     - 41.1
     - 40.3
   * - ``tx_fclk`` lane-to-lane skew at SS (ps)
     - 4.2
     - 4.3
   * - Clock-path slew SS, TT, FF (ps)
     - 48.4, 40.6, 39.9
     - 48.9, 40.7, 40.0
   * - TX late margin at SS, lanes 0 to 3 (ps)
     - 13.7, 11.0, 17.6, 16.7
     - 13.7, 11.0, 17.6, 16.7
   * - Static IR drop VDD, VSS
     - 2.08%, 2.11%
     - 2.08%, 2.12%
   * - Power at TT (mW)
     - 129.9
     - 130.0
   * - Placed standard cells, registers
     - 49,628, 10,423
     - 50,134, 10,457
   * - Utilization (own check), SLVT share
     - 52.0%, 7.2%
     - 52.1%, 7.5%
   * - ECO size: cells added, removed, resized, nets rerouted
     - -
     - 1,104, 598, 0, 3,847

Not run at this release: the protocol models (``make model``), which the
change does not touch, and the sign-off mutation draw's proofs of the release
1.0 survivors (``make formal``), whose RTL did not change.
