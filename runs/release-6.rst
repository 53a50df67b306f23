=========
release-6
=========

One ``make signoff`` from a fresh clone of commit e9134da into an empty build folder, on a new machine of the same kind (the earlier build folders were gone), started at 11:35 UTC, then ``make handoff``, ``make check-views`` and ``make check-negative`` in the same folder. Commit e9134da is the flow of release-5 (commit 1fa89ca) with three changes:

#. The kit generator takes the measured capacitance of M2 to M7 from the block's calibration file and checks it against the kit's extraction rules (commit 108c6da, run kit-1). Its ``rc.tcl`` is byte for byte release-5's.
#. The limits copy plans 46,000 cells (commit c87afb5).
#. The ECO accepts hold at +5 ps at FF and repairs it to 6 ps, release 1.0's figures, in place of +7.9 ps and 9 ps, at which release-5's hold buffer found no site (commit e9134da).

Result
======

``signoff run signoff/bac.toml --record`` gave ``SIGNOFF PASS bac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. One own check of ``make signoff`` failed: ``tests/check_correlation.tcl``, on the global-route WNS against the sign-off WNS (26.1 ps apart, limit 25 ps), so ``make signoff`` ended with exit 2 at 14:03 UTC, 2 h 29 min after it began. Every other own check passed: floorplan, four-state simulation, reset window, register read-back (394 registers), scan shift on the final database (9 chains) and the SLVT share (304 cells, 0.63%). The pre-route RC part of the correlation check passed on every layer. ``make handoff`` and ``make check-views`` passed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Ended (UTC)
   * - Kit and synthesis
     - 43,543 cells, the same netlist as grt-4 and release-5
     - 11:36
   * - Floorplan, grid, scan and placement (4 threads)
     - die 119.232 x 178.848 um, +37.94 ps at placement
     - 11:47
   * - Clock tree (8 threads)
     - 314 hold buffers
     - 11:49
   * - Global route (8 threads)
     - +48.02 ps setup and +12.01 ps hold (func), 20 hold buffers, no overflow
     - 11:53
   * - Detailed route (12 threads)
     - 26,612, 6,992, 6,268, 684, 254, 136, 134, 83, 13, 5, 4, 4 and 0 violations (release-5's counts); 1 h 44 min in the router, 21.9 GB peak
     - 13:39
   * - Extraction and ECO (12 threads)
     - round 1 read -13.01 ps setup and +6.06 ps hold; 17 cells to SLVT gave +21.08 ps; two slew splits, 4 nets rerouted to 0 violations in one attempt; round 2 read +21.92 ps and +6.06 ps, accepted
     - 13:45
   * - Finish and GDS
     - final database, GDS and layout picture (``release-6.png``, reduced from ``6_final.png`` with ``convert -resize 400x -colors 64``)
     - 13:45
   * - Sign-off
     - ``SIGNOFF PASS``, figures below
     - 13:57

Every stage up to the ECO's first extraction repeated release-5 (the same cell counts, slacks and router counts), and the ECO took the path that release-5's eco-5 trial had taken.

From ``5_3_eco.log``::

  eco: round 1 reads setup -13.01 ps, hold 6.06 ps, 1 slew and 0 capacitance violations
  eco: swap pass 1, 17 cells to SLVT, setup 21.08 ps, hold 6.06 ps
  eco: 4 nets to reroute
  eco: detailed route ended with 0 violations
  eco: round 2 reads setup 21.92 ps, hold 6.06 ps, 0 slew and 0 capacitance violations
  eco: accepted after 1 rounds, extracted setup 21.92 ps, hold 6.06 ps, 0 slew and 0 capacitance violations

Sign-off figures (``build/signoff/bac/report.json``, and ``runs/signoff.csv`` as recorded):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release-6
     - Release-3 (release 1.0)
   * - Setup, func SS
     - +21.92 ps, ``u_slot.request_valid`` to ``u_profiles.u_pg_profile1.u_macro/addr_in[1]``
     - +0.86 ps, ``rst_n`` to ``u_registers.eport_limits[21][5]``
   * - Hold, func FF
     - +6.06 ps, ``egress_use[60]`` QN to ``pool_size[43]`` SI (a scan link)
     - +7.89 ps
   * - Shift, SS setup and FF hold
     - +5,439.3 ps and +6.06 ps
     - +5,412.9 ps and +7.89 ps
   * - Cells (size check, buffers and ties aside)
     - 40,124 (bar 69,000, 46,000 planned); 43,525 synthesized cells in sign-off's count
     - 43,806 synthesized cells
   * - Cell area, die
     - 7,319.2 um2, 21,324.4 um2
     - 7,358.3 um2, 21,363.1 um2
   * - Wire length
     - 504,095 um
     - 518,239 um
   * - Power (TT), static drop
     - 140.7 mW, 0.99% (VDD) and 0.97% (VSS)
     - 140.8 mW
   * - Routing, DRC
     - 0 violations, 0 shorts, 0 opens; DRC passed (258 rules)
     - the same

Correlation
===========

``tests/check_correlation.tcl`` in ``make signoff``, on the final database:

.. code-block:: text

   layer    r_ohm_um r_extract  r_diff    c_ff_um c_extract  c_diff  result
   M2          29.71     29.74   -0.1%     0.1791    0.1792   -0.1%  ok
   M3          31.29     31.28   +0.0%     0.1852    0.1861   -0.5%  ok
   M4          18.04     18.01   +0.1%     0.1872    0.1868   +0.2%  ok
   M5          18.99     18.98   +0.0%     0.2001    0.1946   +2.8%  ok
   M6          11.88     11.86   +0.1%     0.1864    0.1828   +2.0%  ok
   M7          12.51     12.51   +0.0%     0.1858    0.1757   +5.8%  ok
   the layers' capacitance shares add up to 100.00% of the signal nets' total
   worst slack    global route   sign-off   difference
   setup               48.0 ps    21.9 ps     +26.1 ps  miss (limit 25 ps)
   FAIL global-route setup slack is +26.1 ps from sign-off, limit 25 ps
   hold                12.0 ps     6.1 ps      +6.0 ps
   CORRELATION FAIL: 1 misses

(columns of the check's table left out: nets, wire and drawn length, track use, spread and the least-squares fit, which is shown only.)

The pre-route estimate meets the 10% requirement on every layer of M2 to M7 on a layout that its calibration did not see (route-2 and release-3 were measured, and release-4 met it within 7.4%), so the row ``correlation_layer_c``, which recorded release 1.0's miss on M7, is removed from ``signoff/pending``.

The WNS bound is missed by 1.1 ps. Global route reads +48.0 ps in func, and the extracted block before the ECO reads -13.0 ps at the XOFF read ``r_xoff`` behind the register-select chain (61 ps apart, as on release-5: "Correlation record: saddleback-bac", section "Route-3: the chains on the register selects"). The ECO's 17 swaps to SLVT took the block to +21.9 ps, so the bound is judged after a repair that global route does not see. A row ``correlation_wns`` in ``signoff/pending`` lists the miss.

``make path-correlation`` on this run's databases (global route against the routed block before the ECO, 20 worst extracted endpoints, func SS) gave the cause of the 61 ps. From ``build/correlation/paths/path_correlation.rpt``, loss is global-route slack minus extracted slack, in ps, with the data wires' Elmore delay split into its resistance part (r_part) and capacitance part (c_part), and the vias that the global-route estimate and the routed net count on the path's data wires:

.. code-block:: text

   label        endpoint                      grt     spef   loss  launch data_wire  capture  r_part  c_part  vias_grt  vias_routed  via_ohm
   extracted 1  r_xoff$_DFF_P_              58.05   -13.01  71.06  -52.46     59.14    49.86  +61.83   +9.69       170          432    +4305
   extracted 2  r_iport_limit[4]$_DFF_P_    58.66    17.76  40.90  -52.46     27.31    47.31  +27.34   +3.91       204          396    +3072
   extracted 3  u_profiles.u_pg_profile1.u_macro
                                            56.75    21.10  35.65  -52.46     44.46    42.18  +52.33   +2.02       147          365    +3580

(columns of the report left out: data cells, CRPR, setup, gain-buffer wire and macro pin parts.)

On the worst path the routed data wires carry 432 vias where the global-route estimate counts 170, 4.3 kohm more via resistance, and the resistance part of the wire delay grows by 61.8 ps while the capacitance part grows by 9.7 ps; the launch and capture clocks both arrive about 50 ps earlier once extracted, which nearly cancels. The same pattern, 1.9 to 2.5 times the vias, holds on the next 19 endpoints, the register-select chains and the SRAM address of ``u_pg_profile1``. The layer RC is not the cause: it meets 10% on every layer. What the router's via count on these chains comes from was not traced, and no change was made for it.

Hand-off and negative cases
===========================

``make handoff`` wrote the views, and ``make check-views`` compared them with the final database and sign-off's reports: 118 comparisons, 0 failures. ``make check-negative`` ran all 21 cases of ``tests/negative.sh`` on this run's results, the new case ``kit_rules`` (run kit-1) among them, in 21 minutes at two threads: ``NEGATIVE PASS: each of 21 cases failed on its planted fault``. The correlation check's baseline on the good inputs was the WNS miss above.

Not done
========

- The hold slack at FF is 1.8 ps below release-3's, on a scan link between two configuration registers behind different clock gates (capture clock 14 ps after launch, as on the eco-5 trial); it is above the requirement's 8 ps uncertainty, which sign-off's slack includes, and it was not repaired.
- No ECO script or patch of the flow went unused by this layout: the ECO swapped 17 cells and split two slew loads.
