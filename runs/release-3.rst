=========
release-3
=========

One ``make signoff`` from a fresh clone of commit 6f13cc0 into an empty build folder (``build`` a link to a new, empty cache folder), started at 08:32 UTC and ended at 13:04 UTC, followed by ``make handoff`` and ``make check-views`` in the same clone. No stage was kept from an earlier run. This is the run of release 1.0: the design and flow of 6f13cc0 (RTL of commit 7dfd1be) are those that release-2 signed off, and the commits between 3c58507 and 6f13cc0 change documents and records only.

What it showed
==============

The run repeats release-2, which was built from the same stage inputs in two parts at two commits, exactly. The synthesized netlist, the scan chain files, the logs of placement, clock tree and global route, the detailed router's violation counts (28,573, 8,945, 7,599, 876, 276, 171, 118, 106, 100, 43, 22, 9, 1, 1 and 0), the ECO's log and the final netlist are the same as release-2's, and sign-off's ``report.json`` differs from release-2's in run times, folder names and the GDS's hash alone (the GDS carries its date). ``runs/signoff.csv``, which ``--record`` rewrote, is unchanged. With the thread counts fixed in the makefiles, the flow gives the same block from the same committed files.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Time
   * - Kit and synthesis
     - 43,806 cells, netlist identical to release-2's
     - 2 min
   * - Floorplan, grid, scan and placement (4 threads)
     - 46,275 cells, +30.76 ps
     - 20 min
   * - Clock tree (8 threads)
     - 618 hold buffers, -158.89 ps before repair
     - 7 min
   * - Global route (8 threads)
     - +0.14 ps, hold +10.71 ps
     - 8 min
   * - Detailed route (12 threads)
     - 0 violations, 22.1 GB peak
     - 3 h 20 min (the router 3 h 15 min 50 s), for 45 minutes beside two checks of release-2's views at up to four threads
   * - Extraction and ECO (12 threads)
     - as release-2: -33.29 ps extracted; 65, 8 and 23 cells to SLVT (+0.21 ps); one slew split (``eco_slew_1``, 2 loads), 24 fill cells, 2 nets rerouted, 0 violations; round 2 +0.18 ps, hold +7.89 ps, accepted
     - 8 min
   * - Finish
     - GDS streamed
     - 4 min
   * - ``signoff run signoff/bac.toml --record`` (8 threads)
     - ``SIGNOFF PASS bac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
     - 18 min

Sign-off figures (``build/signoff/bac/report.json``, the same as release-2's):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Setup, ``func``, SS
     - +0.864 ps, ``rst_n`` to ``u_registers.eport_limits[21][5]``; TT +128.7 ps, FF +192.5 ps
   * - Setup, ``shift``, SS
     - +5,412.9 ps
   * - Hold, both modes
     - +7.89 ps at FF, +21.1 ps at SS, +14.3 ps at TT, on top of the 8 ps requirement
   * - Slew and capacitance
     - 0 pins over in every mode and corner; worst slew 312.7 ps at SS (limit 320 ps)
   * - Routing, DRC, LVS
     - 0 router violations, 0 opens and 0 shorts; DRC deck of 258 rules clean; LVS 7 of 7
   * - Power and static drop
     - 140.8 mW on the workload at TT (125.6 mW in the macros, an estimate); VDD 0.974% (6.82 mV), VSS 0.995% (6.96 mV), limit 2.5%
   * - Clock
     - latency 303.5 ps, skew 48.8 ps, port skew 25.5 ps, clock slew 27.8 ps
   * - Bench, coverage, mutants
     - 16 of 16 bench items; line coverage 99.558% (451 of 453), branch coverage 99.257% (267 of 269); 26 of 30 mutants caught (86.7%, at least 85%)
   * - Cells and area
     - 43,806 synthesized cells, 48,359 placed cells, 7,358.3 um2 of cells, die 119.340 x 179.010 um (21,363 um2)

The own checks that ``make signoff`` runs after sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``tests/check_floorplan.tcl``
     - passed
   * - ``tests/xcheck.sh``
     - passed: 1,237 ``clk`` and 581 ``hclk`` cycles without an unknown control output
   * - ``tests/scan_shift.sh`` on ``6_final.odb``
     - passed: 9 chains
   * - ``tests/check_slvt.tcl``
     - passed: 929 of 48,359 cells (1.92%) are SLVT, limit 25%
   * - ``tests/check_correlation.tcl``
     - failed on one item: M4 capacitance 10.7% below extraction (limit 10%); every other layer within 8.1%, global route +0.1 ps against sign-off +0.9 ps (0.7 ps apart, limit 25 ps). The probe of this miss is in "Correlation record: saddleback-bac", section "The M4 miss, probed".

``make signoff`` therefore ended with an error (exit 2), from the correlation check alone, 4 h 32 min after it began. The layout picture of the README, ``runs/release-3.png``, is this run's ``build/pnr/6_final.png`` from ``flow/scripts/finish.tcl``, reduced with ``convert -resize 400x -colors 64``.

Views
=====

``make handoff`` in the same clone built every view from the final database in 7 min at four threads, each corner's timing model and plain SDC in a session of its own. The views are byte for byte release-2's, apart from the date in the SPEF. ``make check-views`` then made 118 comparisons with no failure in 3 min 45 s (``check_views: 118 comparisons, 0 failures``); its log equals release-2's line for line but for the folder names. The figures are in "Integration notes: saddleback-bac", section "View comparison". ``tests/check_views.py`` of the later commit, which also writes each port's slack beside the views, was run on the same views for the generated tables of the integration notes (``make integration-tables RUN=release-3``).

Checks on bad inputs
====================

``tests/negative.sh`` of the later commit (whose baseline lists the correlation check's failures on the good inputs) on this run's databases, views and sign-off reports, in 18 min at two threads, beside ``make check-views`` and CI: ``NEGATIVE PASS: each of 17 cases failed on its planted fault``. The baseline listed the run's own M4 miss (``FAIL M4 pre-route R +0.1% and C -10.7% against extraction, limit 10%``), which no longer counts against the case that lowers sign-off's slack 30 ps below global route; on release-2 that case had been an error for this reason alone.
