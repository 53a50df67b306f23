=========
release-1
=========

A ``make finish`` from a fresh clone of commit ffd59c9 into an empty build folder, meant as the clean run of the first release. It was stopped 39 minutes into detailed routing, and nothing of it is signed off.

What it showed
==============

Commit ffd59c9 holds the flow with the block's names and settings in ``blocks/bac`` (commit 8cf3154). Every stage up to global route gave the databases of run route-3, which was built before that separation: the clock-tree and global-route databases written out as DEF are identical, and the placement and clock-tree logs give the same figures (place: 46,275 cells, 12,208 um2, +30.76 ps; clock tree: 618 hold buffers, -4.90 ps, hold +11.90 ps). A first placement of the separated flow in another folder differed from route-3 in the orientation of one cell (``_77973_``, FN against N), which the release run did not repeat.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis, floorplan, grid and scan
     - about 8 min
   * - Placement (4 threads)
     - 23 min
   * - Clock tree (8 threads)
     - about 22 min, while route-3's ECO held 12 cores
   * - Global route (8 threads)
     - about 10 min

Why it was stopped
==================

The ECO of route-3, which ran on the same machine, stopped with ``DRT-1231`` after 52 minutes of detailed routing (section ECO of ``runs/route-3.rst``). Its retry and the routing of this run each hold about 22 GB, and the machine has 47 GB, so both could not run together. The detailed route of route-3's database is the one that this run would have repeated, so route-3's ECO was given the machine and this run was stopped. The databases up to global route stay in its build folder, and the content stamps let a later ``make finish`` in the same clone go on from the route.

A clean run to GDS takes about 6.5 hours on this machine: 1 h 5 min to global route, 2 h 48 min of detailed routing at 12 threads, and an ECO whose detailed route passes over the whole die (52 minutes to the failure on route-3, before its retry).
