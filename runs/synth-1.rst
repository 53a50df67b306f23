==========================
synth-1: first synthesis
==========================

The whole RTL at commit feb49d4 was synthesized with ``make synth SERVICE_POOLS=N`` for 2, 4 and 8 pools, in parallel with 4 threads each. Cells exclude the macros, and logic cells also exclude buffers and ties. Slack comes from ``flow/synth/report.tcl`` at SS with ideal clocks and no wires, after slew and load repair only.

.. list-table::
   :header-rows: 1

   * - ``SERVICE_POOLS``
     - Cells
     - Logic cells
     - Flops
     - Cell area
     - Worst setup slack
   * - 2
     - 39,432
     - 36,196
     - 5,607
     - 4,830 um2
     - +215.2 ps
   * - 4
     - 43,086
     - 39,667
     - 5,727
     - 5,236 um2
     - +217.3 ps
   * - 8
     - 50,760
     - 46,854
     - 5,967
     - 6,024 um2
     - +185.1 ps

Four pools come nearest the estimate of 46,000 cells in the requirements, 6% below it, so the parameter stays at its planned value and the specification's size was corrected to 43,000 cells.

The mapping was chosen from four trial syntheses of an earlier RTL at four pools, judged by the worst slack at SS after slew and load repair. ABC's area script with ``-noabc`` (the setting kept) gave +29.8 ps, its speed script with ``-noabc`` -70.9 ps, the speed script without ``-noabc`` -39.0 ps, and the area script without it -179.1 ps. The platform's area script maps for delay, which explains the order.

Hold at SS before the clock tree is -15 ps. These are the macro inputs, whose 50 ps hold time the placement and clock-tree stages repair.
