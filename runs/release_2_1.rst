===========
Release 2.1
===========

Signed-off run, commit a76adfe
==============================

Release 2.1 is signed off on the layout built from a clean checkout of commit
a76adfe, whose build folder was empty at the start. Against the first run
below, the patched RTL states the values that release 2.0's layout reads past
the end of the sequence arrays, ``make v21-equiv`` proves the layout in two
steps, and the release 2.1 bench holds a fabric reset after one clearing
write (``runs/retain_peak_eco.rst``, section Equivalence;
``runs/retain_peak_bench.rst``). ``make signoff`` rebuilt the four releases
and ran every step in 113 minutes::

    SIGNOFF PASS mlw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlw_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mlw_v2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  equiv        6 of 6 items passed, 160 s
    PASS  frozen       6 of 6 items passed, 191 s
    PASS  mutants      2 of 2 items passed, 776 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mlw_v21: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS reset_x build/mlw_v21/final/mlw.v
    PASS env ECO_REGISTERS=17 checks/scan_chains.sh build/mlw_v21/final/mlw.v build/mlw/checks/v21_scan
    PASS make --no-print-directory v21-equiv
    PASS make --no-print-directory v21-unit
    PASS make --no-print-directory formal-peak
    PASS make --no-print-directory v21-lockstep
    release 2.1: core_clk flops: 10019, behind a gate: 6275 (62.6%), free: 3744 clock gates: 175, clocking 23 macros
    make signoff: 0 of 32 steps failed

Both proofs of ``make v21-equiv`` passed, each with its certificate checked.
The goals of ``mlw_v21``: cells added, removed, resized and moved 0 (at most
0), nets routed again 144 (at most 155), power 111.05 mW (at most 117). The
mutation draw caught 30 of 30 and 20 of 20. The record check found every
figure within 2% of ``runs/signoff.csv``; the synthesized cell count is
43,745 against 43,483 recorded, since the patched RTL now defines the reads
past the end. The rebuilt final DEFs of releases 2.0 and 2.1 equal those of
the working build byte for byte, so release 2.1's layout, and every layout
figure, is that of the first run below. The lockstep runs excused 268
transfers to 0x024 and found no output difference.

The release run, ``signoff run signoff/mlw_v21.toml --release``, with its own
out folder on the same build::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    SIGNOFF PASS mlw_v21: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report gives ``"release": true`` and the verdict PASS; it took 16
minutes.

``.ci/run`` from a clean clone of commit f157f06 (commit a76adfe with two
record documents) with an empty ``HOME`` gave ``12 passed, 0 failed`` in
15.7 minutes, while ``make signoff`` ran beside it on the same machine.

The hand-off views were not built again: release 2.1's layout is unchanged
since the first run, whose views and checks follow.

First run, commit 97dbe63
=========================

Release 2.1 is the layout of commit 97dbe63, built from a clean checkout
whose build folder was empty at the start. ``make signoff`` rebuilt release
1.0 from synthesis to GDS, the ECO of release 1.1 on it, release 2.0 from the
patched copy's synthesis to its GDS and release 2.1 by the metal-only ECO on
release 2.0's final database, ran the sign-off command on the four
configurations and the own checks on the four layouts, in 111 minutes::

    SIGNOFF PASS mlw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlw_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mlw_v2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    OPEN  equiv        5 of 6 items passed
            fail registers: 3 of 10497 registers' next states differ from the synthesised netlist:
            u_regs.u_core.response_data[1], u_regs.u_core.response_data[2], u_regs.u_core.response_data[3]
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for mlw_v21: run once with --record, and commit it
    SIGNOFF FAIL mlw_v21 (not signed off): 28 passed; failed: record; open: equiv; not applicable: antenna, rebuilt, levels, faults
    PASS env ECO_REGISTERS=17 checks/scan_chains.sh build/mlw_v21/final/mlw.v build/mlw/checks/v21_scan
    FAIL make --no-print-directory v21-equiv
    PASS make --no-print-directory v21-unit
    PASS make --no-print-directory formal-peak
    PASS make --no-print-directory v21-lockstep
    release 2.1: core_clk flops: 10019, behind a gate: 6275 (62.6%), free: 3744 clock gates: 175, clocking 23 macros
    make signoff: 2 of 32 steps failed

The first 23 steps are those of release 2.0 and passed as in its record. The
rebuilt final DEFs of releases 2.0 and 2.1 equal those of the working build
byte for byte. Of release 2.1's nine steps, two failed: its sign-off run
(``record`` had no row yet, ``equiv`` is open and listed in
``signoff/pending``), and the equivalence tool's proof, which ended without
an answer, finding no relation between the registers of the two designs
(``runs/retain_peak_eco.rst``, section Equivalence).

Its mutation check passed with one survivor of the draw, the fabric ready
synchronizer's output stuck at 1, which is release 2.0's logic and not the
ECO's. The lockstep runs excused 268 transfers to 0x024 in all and found no
output difference.

The recording run, ``signoff run signoff/mlw_v21.toml --record``, then ran on
the same build with its own out folder and wrote ``runs/signoff.csv``'s rows
for ``mlw_v21``. The release run, ``signoff run signoff/mlw_v21.toml
--release``, followed on the same build. Under the release bars nothing
may stay open, so the open ``equiv`` check fails it, and every other check
passes, ``record`` among them against the rows just written::

    PASS  record       22 of 22 items passed
    SIGNOFF FAIL mlw_v21 (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

Its report gives ``"release": true`` and the verdict FAIL.

On the same build ``make handoff handoff-check lanes handoff-tests`` gave
the views of release 2.1, now the default: the abstract against the layout
with 0 differences, 2,152 functional and 2,216 shift slacks of the views
within 3 ps of flat timing, every lane within its window at SS and FF, and
the five altered inputs caught. Against release 2.0's abstract (``make
RELEASE=2.0`` of the same build), all 570 pins, the supply pins ``VDD`` and
``VSS``, the size and the obstructions on M1, M8 and M9 are the same; the
obstructions on M2 to M7 follow the rerouted nets.

``.ci/run`` from a clean clone of commit 97dbe63 with an empty ``HOME`` gave
``12 passed, 0 failed`` in 1,250 s, while ``make signoff`` ran beside it on
the same machine. From a clean clone of commit 015c415, on an otherwise idle
machine, it gave ``12 passed, 0 failed`` in 862 s, of which release 2.1's
function checks took 212 s and its unit bench, proof and lockstep 156 s.

Commits after 97dbe63 change documents, ``runs/signoff.csv`` and a guard in
the Makefile against two recipes for release 2.1's final files in the make
that synthesizes its patched copy; none touches the RTL, the flow or the
constraints.
