=========
release-4
=========

One ``make signoff`` from a fresh clone of commit 724996c into an empty build folder, started at 17:38 UTC; ``make signoff`` ended at 21:02 UTC with exit 2. ``make handoff``, which the run script started next, was stopped, since the run did not sign off. Commit 724996c is release 1.0's design and flow (commit 6f13cc0) with two changes: ``flow/kit/kit.tcl`` gives M2 to M7 the capacitance per um that the extractor gave the signal wires of route-2 and release-3, averaged, instead of the track-use model, and ``tests/check_correlation.tcl`` measures each layer's capacitance by its share of the extraction instead of a least-squares fit ("Correlation record: saddleback-bac", sections "Capacitance per layer without a fit" and "Estimate from the measurement"). The run was meant to be release 1.1 if it signed off and every own check passed without giving away setup or hold margin against release-3. It did not sign off, so it is recorded and not released, and commit 9916c8e put the generator back to release 1.0's.

What it showed
==============

The measured estimate lowered M4's capacitance by 9.2% and M7's by 8.0%, and the placement estimate by 2.2%. Placement and global route came out close to release-3 (global route +2.27 ps against +0.14 ps, no overflow). Detailed routing converged in 7 iterations against release-3's 15. The routed block before the ECO read -22.48 ps of setup and 6.68 ps of hold on its extraction, 10.8 ps better in setup than release-3's -33.29 ps, so global route and the extracted block stood 24.8 ps apart (release-3: 33.4), within the 25 ps bound by 0.2 ps.

The ECO then needed more than swaps: 151 cells to SLVT left -9.37 ps, and its repair added or resized 33 cells and rerouted 79 nets, where release-3 rerouted 2. The second route attempt ended with 0 router violations, but sign-off found 64 spacing markers on the rerouted nets (corner spacing on M2 to M6, end-of-line keep-out and spacing on M4 and M5) and 21 in the DRC deck (M2.S.6, M3.S.6), the weakness of the ECO's held-net route that eco-3 recorded. Its second round read -0.28 ps on the new extraction, found no cell to change, and ended with the line 'unchanged after 1 rounds, setup 6.58 ps', a figure that the round reads after its repair step, not the one on its extraction; sign-off read -7.06 ps. The ECO stage does not stop on a negative slack when a round changes nothing, and that is listed as a weakness of the flow.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Time
   * - Kit and synthesis
     - 43,806 cells, netlist identical to release-3's
     - 2 min
   * - Floorplan, grid, scan and placement (4 threads)
     - 46,247 cells, +32.06 ps (release-3 46,275 and +30.76)
     - 20 min
   * - Clock tree (8 threads)
     - 662 hold buffers (release-3 618)
     - 7 min
   * - Global route (8 threads)
     - +2.27 ps, hold +10.61 ps, no overflow
     - 12 min
   * - Detailed route (12 threads)
     - 29,011, 8,686, 7,651, 611, 139, 23 and 0 violations; 21.4 GB peak
     - 1 h 52 min (the router 1 h 48 min 43 s)
   * - Extraction and ECO (12 threads)
     - -22.48 ps extracted; 130 and 21 cells to SLVT (-9.37 ps); two slew splits; 33 new or resized cells, 79 nets rerouted, 0 router violations on the second attempt; round 2 -0.28 ps, hold +6.60 ps, no cell changed
     - 22 min
   * - Finish
     - GDS streamed
     - 1 min
   * - ``signoff run signoff/bac.toml --record`` (8 threads)
     - ``SIGNOFF FAIL bac (not signed off): 25 passed; failed: routing, drc, slack``
     - 17 min

Sign-off figures (``build/signoff/bac/report.json`` of the run):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Setup, ``func``, SS
     - -7.06 ps, ``rst_n`` to ``u_registers.iport_limits[42][18]``, 19 of 13,107 endpoints miss, 63.6 ps in all (release-3 +0.86 ps); TT +117.9 ps, FF +181.7 ps
   * - Setup, ``shift``, SS
     - +5,404.9 ps
   * - Hold, both modes
     - +8.39 ps at FF, +15.3 ps at SS, +13.1 ps at TT, on top of the 8 ps requirement (release-3 +7.89 ps at FF)
   * - Routing
     - 5 of 13 items: 50 corner-spacing markers on M2 to M6, 12 end-of-line keep-out on M4 and M5, 2 end-of-line spacing on M4, all on nets that the ECO rerouted
   * - DRC
     - 3 of 5 items: M2.S.6 (4) and M3.S.6 (17), corner-to-corner spacing
   * - Power and static drop
     - 140.8 mW at TT (125.6 mW in the macros, an estimate); drop 1.06%, limit 2.5%
   * - Clock
     - latency 308.2 ps, skew 62.6 ps, port skew 33.9 ps, clock slew 27.6 ps
   * - Cells
     - 48,269 placed cells, 7,325.0 um2 of cells

``--record`` rewrote ``runs/signoff.csv`` with this run's figures; the committed file keeps release-3's.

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
     - passed, 9 chains
   * - ``tests/check_slvt.tcl``
     - passed: SLVT 1.90% (918 of 48,269 cells), limit 25%
   * - ``tests/check_correlation.tcl``
     - passed: every layer within 7.4% in capacitance and 0.1% in resistance; global route +2.3 ps against sign-off's -7.1 ps, 9.3 ps apart

Layer capacitance
=================

``tests/check_correlation.tcl`` of the run, on its final database: each layer's share of the extracted capacitance over its drawn metal, against the measured estimate of commit 724996c (the shares add up to 100.00% of the 47,979 signal nets' capacitance). The fit column is the least-squares fit that the check used before, shown for comparison.

.. list-table::
   :header-rows: 1

   * - Layer
     - Drawn metal (um)
     - Estimate (fF/um)
     - Extracted share
     - Difference
     - Least-squares fit
     - Release-3's estimate against release-3's share
   * - M2
     - 71,513
     - 0.1791
     - 0.1801
     - -0.6%
     - 0.1755
     - -1.8%
   * - M3
     - 206,491
     - 0.1852
     - 0.1871
     - -1.0%
     - 0.1837
     - -1.2%
   * - M4
     - 65,406
     - 0.1872
     - 0.1889
     - -0.9%
     - 0.2197
     - +8.6%
   * - M5
     - 109,487
     - 0.2001
     - 0.2016
     - -0.8%
     - 0.2001
     - -1.4%
   * - M6
     - 53,596
     - 0.1864
     - 0.1818
     - +2.5%
     - 0.1749
     - +5.0%
   * - M7
     - 13,445
     - 0.1858
     - 0.1730
     - +7.4%
     - 0.1989
     - +15.2% (miss)

The estimate, calibrated on route-2 and release-3, holds on this third routing of the block, whose layout it changed: every layer is within 7.4%, and M7, the sparsest layer, is again the farthest. The placement estimate (0.1879 fF/um) and the routed mix of M2 to M7 (0.1885) differ by 0.3%.

Global route against the extracted block before the ECO was 24.8 ps (+2.27 ps against -22.48 ps), within the 25 ps bound, where release-3 stood 33.4 ps apart. ``make stage-margins`` on the run's global-route and routed databases (section "Stage margins" of the correlation record) gives, at register and port setup endpoints, +23.0 ps mean and +32.7 ps at the 95th percentile for the placement estimate (route-3: +13.1 and +28.2) and +7.6 and +16.4 ps for global route (+7.3 and +18.6): the lower placement estimate reads more optimistic than the placement margin of 30 ps covers, and global route about as before.

What would come next
====================

The measured estimate meets the requirement on a new layout; the run failed on the ECO. A release with it needs an ECO that closes a larger repair: the round that changed no cell left -0.28 ps on its own extraction and sign-off read -7.06 ps, and the rerouted nets broke corner and end-of-line spacing that the router did not report. Both are listed as weaknesses of the flow. The placement margin would also need to cover the placement estimate's new 95th percentile (32.7 ps).
