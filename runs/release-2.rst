=========
release-2
=========

A ``make route`` from a fresh clone of commit 1efd573 into an empty build folder, started as the clean run of the first release, reached the end of detailed routing and was stopped there while the ECO stage was replaced (runs eco-2 and eco-3). The same clone was then brought to commit 3c58507 and ``make signoff`` run in the same build folder. The stage inputs up to detailed routing (scripts, netlist, kit files, constraints and thread counts) have the same content at both commits, so the content stamps kept those databases, and the ECO, finish, sign-off and the own checks ran at 3c58507. ``signoff run`` gave ``SIGNOFF PASS``. The run is therefore not one clean run at a single commit: its databases up to detailed routing were made at 1efd573.

What it showed
==============

Every stage repeated run route-3. The synthesized netlist is byte for byte route-3's, placement, clock tree and global route give route-3's figures, and the routed databases written out as DEF are identical. The detailed router went through the same violation counts as route-3's (28,573, 8,945, 7,599, 876, 276, 171, 118, 106, 100, 43, 22, 9, 1, 1 and 0).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Time
   * - Kit and synthesis
     - netlist identical to route-3's
     - 2 min
   * - Floorplan, grid, scan and placement (4 threads)
     - 46,275 cells, +30.76 ps
     - 23 min
   * - Clock tree (8 threads)
     - 618 hold buffers, -158.89 ps before repair
     - 7 min
   * - Global route (8 threads)
     - +0.14 ps, hold +10.71 ps
     - 8 min
   * - Detailed route (12 threads)
     - 0 violations, 22.0 GB peak
     - 3 h 17 min, beside eco-2 and place-5 on the same machine (route-3 alone took 2 h 48 min)

Continued at 3c58507: ECO, finish and sign-off
===============================================

The ECO (``flow/scripts/eco.tcl``, ``build/pnr/5_3_eco.log``) took 8 min 10 s at 12 threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Round 1, routed block on its extraction
     - setup -33.29 ps at SS, hold +7.87 ps at FF, 1 pin over the slew limit
   * - Round 1, swaps to SLVT twins (``eco_swap.tcl``)
     - 65, 8 and 23 cells: setup -16.00, -2.79, +0.21 ps; hold +7.87 ps
   * - Round 1, slew split at 2% of the limit
     - 2 loads of ``_01540_`` behind ``eco_slew_1`` at (80.3, 97.2) um; 1 new cell, 24 fill cells replaced, 2 nets rerouted
   * - Round 1, route attempt 1 (49,072 nets held)
     - 0 violations
   * - Round 2, routed block on its new extraction
     - setup +0.18 ps, hold +7.89 ps, no pin over the slew or capacitance limit: accepted
   * - Finish
     - 110,778 instances (29,607 decaps, 27,886 fillers, 4,908 taps), 12,558 um2, GDS streamed
   * - ``signoff run signoff/bac.toml --record``
     - ``SIGNOFF PASS bac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, 15 min 30 s at 8 threads

Sign-off figures (``build/signoff/bac/report.json``, recorded in ``runs/signoff.csv``):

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
     - 0 pins over in every mode and corner; worst slew 312.7 ps at SS (limit 320 ps), on ``u_eport.u_entry.u_shared.g_checked.x_fit_by_use[1]``'s scan input
   * - Routing, DRC, LVS
     - 0 router violations, 0 opens and 0 shorts of 49,135 signal nets; DRC deck of 258 rules clean; LVS 7 of 7
   * - Power and static drop
     - 140.8 mW on the workload at TT (125.6 mW in the macros, an estimate); VDD 0.974% (6.82 mV), VSS 0.995% (6.96 mV), limit 2.5%
   * - Clock
     - latency 303.5 ps, skew 48.8 ps, port skew 25.5 ps, clock slew 27.8 ps
   * - Cells and area
     - 43,806 synthesized cells, 48,359 placed cells, 7,358.3 um2 of cells, die 119.340 x 179.010 um (21,363 um2)

The own checks that ``make signoff`` runs after sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``tests/check_floorplan.tcl``
     - passed: outline 3:2, 52.00% starting utilisation, 18 macros in their columns, 724 signal pins on their edges, nine chains (eight of 702 or 703 flops on ``clk``, one of 110 on ``hclk``)
   * - ``tests/xcheck.sh``
     - passed: 1,237 ``clk`` and 581 ``hclk`` cycles without an unknown control output
   * - ``tests/scan_shift.sh`` on ``6_final.odb``
     - passed: 9 chains, 803 bits shifted through each
   * - ``tests/check_slvt.tcl``
     - passed: 929 of 48,359 cells (1.92%) are SLVT, limit 25%
   * - ``tests/check_correlation.tcl``
     - failed on one item: M4 capacitance 10.7% below extraction (limit 10%); every other layer within 8.1%, global route +0.1 ps against sign-off +0.9 ps (0.7 ps apart, limit 25 ps)

``make signoff`` therefore ended with an error, from the correlation check alone.

Checks on bad inputs
====================

``make check-negative`` on this run's databases, views and sign-off reports (17 min 5 s at two threads) ended with ``NEGATIVE FAIL: 1 of 17 cases did not fail as planted``. Sixteen cases failed with the line that names their fault. The case that lowers sign-off's setup slack 30 ps below global route was rejected, but the check also printed the M4 capacitance miss of the good run, which that fault does not explain, so the case counts as an error. The same case passed on route-2, which had no M4 miss.

Not done
========

One ``make signoff`` from an empty build folder at one commit, 3c58507 or later, was not run: it takes about four hours here, most of it in detailed routing. The hand-off views were built from this run's final database afterwards (``make handoff``).
