=========
release-5
=========

One ``make signoff`` from a fresh clone of commit 1fa89ca into an empty build folder, started at 23:39 UTC on a machine that ran nothing else. It stopped at 02:43 UTC in the ECO stage, with exit 2: the stage's hold repair inserted two buffers and the legaliser could not place one of them (DPL-0036). Sign-off did not run, so the run is recorded and not released, and release 1.0 stays the release. Commit 1fa89ca is release 1.0's flow with four changes, each for a cause that a report of release-3 or release-4 showed:

#. The RTL resets pool sizes, the headroom pool size and the port limits from nine registered copies of ``rst_n`` (commit 8cc09fa, "Specification: saddleback-bac", sections "Resets" and "RTL freeze").
#. The kit takes the per-layer capacitance measured by layer shares on route-2 and release-3 (commit 724996c's estimate, which release-4 met within 7.4% on every layer).
#. Placement and the clock tree repair setup to 35 ps, global route hold to 12 ps ("Correlation record: saddleback-bac", section "Stage margins").
#. The ECO reads its SDC after the SPEF, fails when its last extraction misses the acceptance figures, accepts at release 1.0's sign-off slacks and holds the routed nets' patches as fixed shapes (run eco-4).

The run was to be release 1.1 if it signed off, every own check passed, and setup and hold gave away no margin against release-3 (+0.864 ps setup at SS, +7.89 ps hold at FF).

Census before the change
========================

Release-3 and release-4 were counted by class on their routed databases, timed on their own SPEF before the ECO, and on sign-off's slack report (``tests/probes/census.tcl`` and ``census.py``; the pre-ECO session reads the SDC before the SPEF, as the ECO did then). Each cell gives the setup endpoints under 30 ps, the worst slack in ps and the endpoints under 0 ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Release-3 before the ECO
     - Release-3 at sign-off
     - Release-4 before the ECO
     - Release-4 at sign-off
   * - 1. ``rst_n`` into the configuration registers (moves to a copy)
     - 1,128, worst +0.21
     - 1,114, worst +0.86
     - 1,818, worst -9.35, 88 under 0
     - 1,596, worst -7.06, 19 under 0
   * - 2. ``rst_n`` into other flops (keeps ``rst_n``)
     - 0
     - 0
     - 4, worst +26.80
     - 4, worst +20.15
   * - 3. Port-limit and XOFF reads behind the register selects
     - 35, worst -33.29, 10 under 0
     - 17, worst +17.28
     - 36, worst -22.48, 11 under 0
     - 6, worst +13.21
   * - 4. Decision loop
     - 1, worst +25.43
     - 1, worst +25.43
     - 1, worst +25.37
     - 1, worst +14.70
   * - 5. Others
     - 4, worst +3.68
     - 0
     - 6, worst -6.36, 1 under 0
     - 1, worst +23.69
   * - All
     - 1,168, worst -33.29
     - 1,132, worst +0.86
     - 1,865, worst -22.48
     - 1,608, worst -7.06

Before the ECO the reads of class 3 were the worst class on both runs (release-4's worst, ``reg_rdata[14]`` from ``pfc_word[0]``, is an XOFF read into the register unit). The ECO's swaps repaired them, and at sign-off the reset paths into the configuration registers were the worst on both. The four class-2 endpoints of release-4 are the release FIFO's clock-gate enables. The reset change could therefore gain the whole of class 1 and leave class 3 as the next limit, which the ECO must still close.

The change at placement and global route (grt-4)
================================================

The change was judged on a build from the working tree before the candidate was committed (run grt-4). Its netlist and its placement, clock tree and global route are the candidate's: the netlists are byte for byte the same and the logs of every stage up to global route agree but for times.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release-4
     - grt-4 and release-5
   * - Netlist
     - 43,824 cells, 5,733 flops
     - 43,543 cells, 5,742 flops
   * - Die (floorplan rule, 52%)
     - 119.340 x 179.010 um
     - 119.232 x 178.848 um (21,324 um2), starting utilisation 51.95%
   * - ``rst_n`` tree
     - 976 loads
     - 610 loads (68 buffers), its inverse 187; each copy's tree 18 loads, copy 8 two
   * - Placement, worst setup (flow SDC)
     - +12.03 ps
     - +37.94 ps, at ``r_iport_limit[4]``
   * - Clock tree, hold buffers
     - 662
     - 314
   * - Global route, worst setup and hold (func)
     - +2.27 ps, +10.61 ps
     - +48.02 ps at ``r_iport_limit[12]``, +12.01 ps
   * - Global route, overflow
     - 0
     - 0

At global route the 20 worst endpoints of ``clk`` are port-limit reads (class 3), SRAM inputs, two decision-loop flops and the release FIFO's clock-gate enables from ``rst_n``, which keep ``rst_n`` (class 2, worst +48.7 ps). No reset path into the configuration registers is among them. The 35 ps placement margin left +37.9 ps, and global route, which repairs to 50 ps, ended 2 ps short of it. The hold margin at global route was raised from 10 to 12 ps between the two builds of grt-4 (+10.15 ps, then +12.01 ps); setup stayed at +48.02 ps.

The run
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Time
   * - Kit and synthesis
     - 43,543 cells, netlist identical to grt-4's
     - 3 min
   * - Floorplan, grid, scan and placement (4 threads)
     - 46,010 cells, +37.94 ps
     - 20 min
   * - Clock tree (8 threads)
     - 314 hold buffers
     - 7 min
   * - Global route (8 threads)
     - +48.02 ps setup, +12.01 ps hold (func), no overflow
     - 12 min
   * - Detailed route (12 threads)
     - 26,612, 6,992, 6,268, 684, 254, 136, 134, 83, 13, 5, 4, 4 and 0 violations; 21.4 GB peak
     - 2 h 29 min in the router (release-4: 7 iterations, 1 h 49 min)
   * - Extraction and ECO (12 threads)
     - round 1 read -13.01 ps setup and +6.06 ps hold on the extraction; 17 cells to SLVT gave +21.08 ps; hold below the acceptance figure of 7.9 ps, so the round repaired it (2 hold buffers, +9.24 ps on the estimate) and split two slew loads; detailed placement of the 4 new cells failed on ``hold14623`` (DPL-0036), and the stage stopped
     - 4 min

From ``5_3_eco_round1.log``::

  eco: round 1 reads setup -13.01 ps, hold 6.06 ps, 1 slew and 0 capacitance violations
  eco: swap pass 1, 17 cells to SLVT, setup 21.08 ps, hold 6.06 ps
  [INFO RSZ-0032] Inserted 2 hold buffers.
  eco: 4 new or resized cells, 110 fill cells taken out around them
  [INFO DPL-0034] Detailed placement failed on the following 1 instances:
  [INFO DPL-0035]  hold14623
  [ERROR DPL-0036] Detailed placement failed.

Why it failed
=============

Setup is closed by the change. Before the ECO only 15 setup endpoints lay under 30 ps (release-3 1,168, release-4 1,865), none of them a reset path into the configuration registers or from their copies, and 17 swaps to SLVT took the one failing endpoint, the XOFF read ``r_xoff`` from ``u_slot.request_valid`` through the register-select chain, from -13.01 ps to +21.08 ps, with the rest of the block above it.

Hold failed. The extracted block read +6.06 ps of hold against +12.01 ps at global route, a loss of 6.0 ps where release-4 lost 2.2 ps from global route to sign-off. The ECO's hold acceptance, raised for this run to release 1.0's +7.9 ps so that no release gives away margin, sent the round into hold repair. The ECO legalises only its new and resized cells, with every other cell locked and the fill removed within 3 um and one row of each new cell, and one of the two hold buffers found no site there. The endpoint that read +6.06 ps, the position of ``hold14623`` and the reason its window held no site were not traced. With the acceptance of release 1.0 (hold 5 ps) the round would have accepted the hold and routed the swaps and two slew splits, and sign-off would then have read about +6 ps at FF, below release-3's +7.89 ps, so the run would have been recorded and not released either way.

Census after the change
=======================

``tests/probes/census.tcl`` on the candidate's ``5_2_route.odb`` and ``5_2_route.spef``, before the ECO (class 6 counts paths from the copies of ``rst_n`` into the configuration registers). There is no sign-off column, because sign-off did not run.

.. list-table::
   :header-rows: 1

   * - Class
     - Under 30 ps
     - Worst (ps)
     - Under 0 ps
   * - 1. ``rst_n`` into the configuration registers
     - 0
     - \-
     - 0
   * - 2. ``rst_n`` into other flops
     - 8
     - +24.00, ``_78902_/ENA`` (release FIFO entry 1)
     - 0
   * - 3. Port-limit and XOFF reads behind the register selects
     - 5
     - -13.01, ``r_xoff``
     - 1
   * - 4. Decision loop
     - 2
     - +21.10, ``u_profiles.u_pg_profile1.u_macro/addr_in[1]``
     - 0
   * - 5. Others
     - 0
     - \-
     - 0
   * - 6. Copies of ``rst_n`` into the configuration registers
     - 0
     - \-
     - 0
   * - All
     - 15
     - -13.01
     - 1

As the plan expected, the reads stay the worst class before the ECO, and the reset paths that keep ``rst_n`` (the release FIFO's clock-gate enables) are the next, at +24.0 ps.

Measured on the run
===================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release-5
     - Release-4
     - Release-3
   * - Global route against the extracted block before the ECO (bound 25 ps)
     - +48.02 against -13.01 ps, 61.0 ps apart (missed)
     - 24.8 ps
     - 33.4 ps
   * - Hold, global route against the extracted block before the ECO
     - +12.01 against +6.06 ps, 6.0 ps
     - +10.61 against +8.02 ps
     - \-
   * - Setup and hold at sign-off
     - not run
     - -7.06 ps, +8.39 ps
     - +0.86 ps, +7.89 ps
   * - Placement estimate against extraction, register and port setup endpoints under 100 ps (``make stage-margins``)
     - 142 endpoints: mean +26.7, 95th percentile +46.1, largest +66.7 ps
     - mean +23.0, 95th +32.7, largest +118.5 ps
     - \-
   * - Global route against extraction, the same endpoints
     - mean +15.6, 95th +29.3, largest +68.1 ps (``r_xoff``)
     - mean +7.6, 95th +16.4, largest +100.7 ps
     - \-
   * - Hold, global route against extraction, register endpoints under 30 ps
     - 5,470 endpoints: mean +0.4, 95th +1.6, largest +19.4 ps; worst +5.98 ps extracted
     - 95th within +1.5 ps
     - \-

The 61 ps between global route and extraction lie on the path above: the read of ``r_xoff`` through the chain of gain buffers on the register selects (correlation record, section "Route-3: the chains on the register selects"), with the capture clock 51 ps earlier than the launch clock on the extracted block. Global route read +55.05 ps at ``r_xoff``, 68.1 ps more than extraction, the largest difference of the block. The path-by-path comparison (``make path-correlation``) was not run on this database.

The placement margin of 35 ps, set from release-4's 95th percentile of 32.7 ps, does not cover this run's 95th percentile of 46.1 ps. The percentile is now taken over 142 register and port endpoints under 100 ps after extraction; which paths make up its tail was not traced. The global-route margin of 50 ps covers its 95th percentile (29.3 ps) but not the chain endpoint. Hold at global route read 6 ps more than extraction at the worst endpoint, where the 95th percentile was within 1.6 ps.

Trial: the ECO with release 1.0's hold acceptance (eco-5)
=========================================================

To learn what the rest of the flow would have given, the ECO stage was run again on the candidate's routed block in its own build folder, with the hold acceptance and repair margin of release 1.0 (5 ps and 6 ps, a local commit on top of 1fa89ca that was not merged), then ``make finish`` and ``signoff run signoff/bac.toml -j 12`` without ``--record``. It is not a release run: it is not a clean run from a fresh clone, and it gives away hold margin.

.. code-block:: text

  eco: round 2 reads setup 21.92 ps, hold 6.06 ps, 0 slew and 0 capacitance violations
  eco: accepted after 1 rounds, extracted setup 21.92 ps, hold 6.06 ps, 0 slew and 0 capacitance violations
  SIGNOFF FAIL bac (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
          fail wire_length_um: 5.041e+05, recorded as 5.1824e+05 (within 1.04e+04)

The ECO swapped 17 cells, split two slew loads and rerouted 4 nets to 0 violations in one attempt, and its extraction read what sign-off read: +21.92 ps setup at SS and +6.06 ps hold at FF. Every check of sign-off passed, routing and DRC among them (``release-5.png`` is this trial's final database, reduced from ``6_final.png`` of the flow), except ``record``, which compares the figures with release-3's row in ``runs/signoff.csv`` and failed on wire length (504,100 um against 518,240 um), as any other layout would without ``--record``. Setup is +21.9 ps against release-3's +0.86 ps. Hold at FF is +6.06 ps against release-3's +7.89 ps, so the result gives away 1.8 ps of hold. The worst hold path is a scan link, ``egress_use[60]`` QN straight to ``pool_size[43]`` SI, whose capture clock comes 14 ps after the launch clock through a different clock gate; the next, +8.9 ps, is another link between configuration registers. Power is 140.7 mW at TT and the static drop 0.99%. Cell area is 7,319.2 um2 and the die 21,324 um2.

Not checked
===========

Sign-off, ``make handoff``, ``make check-views`` and ``make check-negative`` did not run on the candidate, since it stopped in the ECO; sign-off ran only on the trial above. The new planted cases of ``tests/negative.sh`` (reset window, register read-back, ECO acceptance) were each run alone and failed as planted; the full ``make check-negative`` did not run. ``tests/check_correlation.tcl`` did not run, so the layer capacitance of the measured estimate was not measured on this layout. ``runs/signoff.csv`` keeps release-3's row.
