=========
release-7
=========

One ``make signoff`` at 8 threads from a fresh clone of commit 2a8d8b4 into an empty build folder, started at 03:37 UTC on 2026-12-27. Commit 2a8d8b4 has release-6's RTL, constraints and flow; it changes the bench alone (the ``registers`` run reads back every port limit, run record bench-2). The run was made to judge that bench on the final netlist and to run the fault check in a full sign-off; release 1.1 is not cut from it.

Result
======

``signoff run signoff/bac.toml --record`` gave ``SIGNOFF PASS bac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``. As on release-6, one own check of ``make signoff`` failed, ``tests/check_correlation.tcl`` on the global-route WNS against the sign-off WNS (``FAIL global-route setup slack is +26.1 ps from sign-off, limit 25 ps``), so ``make signoff`` ended with exit 2 at 06:15 UTC, 2 h 38 min after it began. Every other own check passed: floorplan, four-state simulation, reset window, register read-back (394 registers), pool use, scan shift on the final database (9 chains) and the SLVT share (304 of 48,006 cells, 0.63%). The pre-route RC part of the correlation check passed on every layer of M2 to M7.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Database written (UTC)
   * - Kit and synthesis
     - sign-off's ``synth_cells`` 43,525, as in release-6's row; the netlist is byte for byte the one of the bench-2 gate-level runs
     - \-
   * - Floorplan, grid, scan and placement (4 threads)
     - die 119.232 x 178.848 um
     - 03:47
   * - Clock tree (8 threads)
     - \-
     - 03:50
   * - Global route (8 threads)
     - +12.01 ps hold in func, 20 hold buffers
     - 03:53
   * - Detailed route (12 threads)
     - 26,612, 6,992, 6,268, 684, 254, 136, 134, 83, 13, 5, 4, 4 and 0 violations, release-6's counts
     - 05:46
   * - Extraction and ECO (12 threads)
     - round 1 read -13.01 ps setup and +6.06 ps hold; 17 cells to SLVT; two slew splits; 4 nets rerouted; accepted at +21.92 ps and +6.06 ps, release-6's path
     - 05:50
   * - Finish and GDS
     - final database and GDS
     - 05:53

Sign-off's figures, written by ``--record``, equal release-6's row of ``runs/signoff.csv`` in every field, so the clone's copy of that file was left unchanged: setup slack +21.924 ps at SS and hold slack +6.058 ps at FF, die 21,324 um2, cells 7,319.2 um2, power 140.75 mW. The layout picture reduced from ``6_final.png`` as for release-6 (``convert -resize 400x -colors 64``) differs from ``release-6.png`` in no pixel (``compare -metric AE`` gives 0), so the README keeps that picture.

Function checks in this run
===========================

- gatesim: 24 of 24 items, each of the 12 bench runs passing on the synthesized and on the final netlist, from three random starts and from all ones.
- faults: 1 of 1, ``pool_use_borrow`` (``tests/pool_use.sh`` exited with 1 and printed the ingress use of pool 1 as 0 after the release). Release-6 had no planted fault, so this is the first full sign-off that runs the check.
- mutants: 27 of 30 over all modules and 20 of 20 in control logic, survivors 3, 7 and 22, as in run bench-2.

Not run
=======

``make handoff``, ``make check-views`` and ``make check-negative`` were not run on this build; the views and their checks are release-6's. The global-route WNS bound stays open as row ``correlation_wns`` of ``signoff/pending``, with release-6's figures.
