=========
release-2
=========

A ``make route`` from a fresh clone of commit 1efd573 into an empty build folder, started as the clean run of the first release. It reached the end of detailed routing and was stopped there, ahead of the ECO, and nothing of it is signed off.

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

Why it was stopped
==================

The ECO stage was being replaced while this run routed (``runs/eco-2.rst``), and the new stage does not yet complete on this block, while the old one leaves route-3's 932 router violations and its setup miss. The run was therefore not taken past detailed routing. Its databases stay in its build folder, and the content stamps let a later ``make signoff`` in a clone whose stage inputs are unchanged go on from the ECO.
