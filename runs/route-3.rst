=====================================================
route-3: trees for the wide control nets, chain order
=====================================================

The flow was rerun from synthesis on the RTL of commit 7dfd1be, which gives each memory engine its own copy of the initialiser's ready flop, with the stage scripts of commit 2d996bb. Synthesis gives 43,806 cells and 5,733 flops (43,104 and 5,727 before). Bench, coverage (99.6% of lines, 99.3% of branches) and mutants (86.7% of all, 100% of control) pass on the new RTL in a sign-off run of the function checks alone.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-2
     - route-3
   * - Placement, setup WNS at SS
     - +33.2 ps (place-3)
     - +30.8 ps (place-4)
   * - Placement, cells and cell area
     - 44,812, 11,937 um2
     - 46,275, 12,208 um2
   * - Clock tree, before repair (setup, hold)
     - -60.7, -58.9 ps
     - -158.9, -62.9 ps
   * - Clock tree, hold endpoints and hold buffers
     - 3,350 and 2,929
     - 689 and 618
   * - Clock tree, repaired (setup, hold)
     - +23.1, +11.9 ps
     - -4.9 (one clock-gate enable; next endpoint +18.4), +11.9 ps
   * - Clock tree, cell area added by the stage
     - 550 um2
     - 326 um2
   * - Global route, repaired, func at SS
     - +14.2 ps
     - +0.1 ps
   * - Global route, hold at FF
     - +10.6 ps
     - +10.7 ps
   * - Global route, overflow
     - 0
     - 0

Figures are from the stage logs in ``build/pnr`` (``4_place.log``, ``5_cts.log``, ``5_1_grt.log``, ``5_1_grt_func.rpt``).

Placement
=========

Two placements were compared on the same scan database before this one, both with a fanout limit of 20 and a wire bound of 60 um. Without gain buffering, ``repair_design`` strung the engines' write selects as chains of up to 30 ``load_slew`` buffers of three loads each (+21.9 ps, 5,160 buffers). With gain buffering it reached +26.2 ps but added 6,428 buffers (+17% of area), and ``RSZ-0065`` warned that wires under 167 um lengthen delays. A first version of the trees gave +10.4 ps: the reset reached its flops through three levels of six branches, and the inverse of the reset hung below a leaf, so the reset's own logic (an ``OR3``, ``OR3``, ``NOR2`` sequence into the register write enables) had too little time. Widening the branches to 16 and driving the inverter from the tree's root took the reset to two levels and its inverse to one, and placement reached +30.8 ps. A bound of 150 um gave +34.3 ps with 300 fewer cells and was not taken, to keep the margin against routed slew. After route-3 was extracted, a balanced tree for every other net over 20 loads (242 nets) was tried on the same scan database, against the chains of ``Correlation record: saddleback-bac``, section "Route-3: the chains on the register selects". It placed at +11.9 ps with 964 more cells, and the clock-tree stage then crashed in ``repair_design`` (segmentation fault in ``RepairDesign::repairDriver``), so it was not taken.

The trees (``flow/scripts/distribution.tcl``) split the loads in halves across the longer side of their box until a group has at most 16, put a buffer at each group's centre, and group the buffers the same way. ``rst_n`` has 750 direct loads (2 levels, 68 buffers) and its inverse 226 (1 level, 16 buffers). Each copy of the ready flop serves 38 to 79 loads with one level of 4 to 8 buffers.

Clock tree
==========

Once the tree is built, each chain is ordered by the clock-tree leaf of its flops, keeping its ends and each synchroniser's stages in order (``flow/scripts/scan_order.tcl``). Links between flops on different leaves fell from 3,887 to 921, and hold repair found 689 endpoints instead of 3,350 and inserted 618 buffers instead of 2,929. The scan shift simulation passes on all nine chains of the global-routed netlist with the new chain file (``tests/scan_shift.sh build/pnr/5_1_grt.odb build/pnr/scan_chains_cts.txt``).

Setup before repair was worse than in cts-3 (-158.9 ps against -60.7 ps) and repair left one clock-gate enable at -4.9 ps, which global route's repair then met. Global route ended at +0.1 ps in func, 14 ps less than grt-2 and 50 ps short of the global-route margin, which route-2 showed to be about 25 ps optimistic against extraction. The cause was not traced before routing was started. The ECO on the extracted parasitics is relied on to cover the difference.

Detailed route and extraction
=============================

Detailed routing at 12 threads went from 876 violations to 0 in 2 h 48 min (``build/pnr/5_2_route.log``: 276, 171, 118, 106, 100, 43, 9, 1, 1 and 0 after iterations 4 to 13). The ECO session read the extracted parasitics (``build/pnr/5_3_eco.log``, flow SDC):

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2, extracted
     - route-3, extracted
   * - Setup WNS at SS
     - -10.8 ps
     - -33.3 ps
   * - Setup TNS
     - -28.4 ps
     - -110.3 ps
   * - Hold WNS at FF
     - +2.4 ps
     - +7.9 ps
   * - Pins over the 320 ps slew limit
     - 29 and more, up to 430 ps
     - 1, a scan input at 335 ps
   * - Global route (func) less extraction (flow SDC)
     - 25.0 ps
     - 33.4 ps

The trees and the fanout limit removed the slew misses of the gain-buffered nets: one pin is left over the limit where route-2 had at least 29. Setup after extraction, read with the flow SDC, is 33.4 ps below global route's func figure (the func figure of the extracted block was not read), more than route-2's 25.0 ps and beyond the requirement's bound of 25 ps, so the class of global route against extraction is not closed by removing the gain chain. The worst extracted paths were not read before the stop.

ECO
===

The ECO needed four attempts. Each fault was in the flow's scripts or in the tools, not in the block, and each fix is in ``flow/scripts/eco.tcl``.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Stopped on
     - Cause and fix
   * - 1
     - ``invalid command name "NULL"``
     - ``eco_slew_split`` looked up a slew line naming a port. It now skips ports and drivers.
   * - 2
     - ``GRT-0703`` (no routed segment at a pin) at the first move of ``repair_timing``
     - The first move was a buffer removal inside the incremental global route. Taking the fill out first did not help. Setup repair now runs with ``-skip_buffer_removal``.
   * - 3
     - ``DRT-1231``, ``Pin ahb_hrdata\[27\]$_SDFF_PN0_/SI does not have access point``, 52 minutes into detailed routing, in its third pass
     - The pin lies 47 um from the nearest change, and its net (``_04903_``) was not touched. ``pin_access`` run beforehand gave that pin an access point, so the fault can't be found ahead of the router. The ECO now writes its legalised database (``5_3_eco_placed.odb``) and, when the router stops with ``DRT-1231``, removes the named net's wires and routes again, at most three times.
   * - 4
     - completed, with 932 router violations left
     - The retry removed the wires of ``_04903_`` and routed again. The violation count stood at 932 from the fourth pass to the 64th, when the router gave up (1 h 6 min).

The repair is the same in attempts 3 and 4 (``build/pnr/5_3_eco.log``)::

   eco: routed, extracted
   worst slack max -33.29
   worst slack min 7.87
   eco: 2 loads of _01540_ behind eco_slew_1 at 80.3 97.2 um
   ...
   eco: repaired, before rerouting
   worst slack max 10.00
   worst slack min 7.87
   eco: 27 new or resized cells, 757 fill cells taken out around them
   eco: 68 nets to reroute

Five loads were split off by slew and ``repair_design`` added three buffers on two nets (one slew, one fanout miss). Setup repair resized 23 cells, 17 of them to SLVT, inserted 5 buffers and cloned one, and reached its 10 ps margin. Hold needed nothing.

The detailed router does not route the 68 changed nets alone. Every pass covers the whole die: the first pass of attempt 3 took 20 min 44 s and left 1,877 violations (294 M1 spacing, 551 M2 spacing, 192 M3 shorts), the second 22 min 55 s and left 949, like a route from scratch that starts from a better placement of the wires. The fill window brought the first pass from the 2,106 violations of route-2's ECO to 1,877, which is not the turnaround that class 4 of the closure asked for. The first pass of attempt 4 left 2,809 and the second 1,881.

Result
======

The router's own check ended at 932 violations (862 metal spacing, 294 of them on M1 between pins and the rails, 34 shorts, 19 end-of-line keep-outs, 9 cut spacings). They touch 466 nets, 180 of them clock nets, and lie mostly between x = 80 and 120 um, where the changes are. They were present from the first pass of attempt 3 and no pass removed them, so they come from what the ECO leaves fixed (the unchanged routing, the rails and the cells), not from the nets it routes. The cause was not found. Sign-off's routing check passes on the same database (``runs/signoff-3.rst``), and the DRC deck was not run.

The finish stage wrote the final database, GDS and picture (``runs/route-3.png``): 110,784 instances with 29,601 decaps, 27,885 fillers and 4,908 taps, 12,559 um2 of cells, and no signal wire on M8 or M9. The partial sign-off run signoff-3 on it meets slew in every mode and corner and misses setup at SS by 22.7 ps on the register select chains.

Not done
========

A second ECO round, the complete sign-off run, the hand-off views of this database and ``make check-negative`` on it were not run.
