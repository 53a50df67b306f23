==================================================
route-2: stage margins, routed block and first ECO
==================================================

The flow was rebuilt from a clean build folder on the frozen RTL, with the layer RC taken from the extraction rules, the stacked-macro gap of 0.48 um and the stage margins of the correlation record (placement 30 ps, clock tree 30 and 12 ps, global route 50 and 10 ps, ECO 10 and 6 ps). Synthesis now gives 43,104 cells where synth-1 gave 43,086, with the same RTL and a newer Yosys.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cell area
     - Note
   * - Placement (place-3)
     - +33.2
     - -4.5 (no tree)
     - 11,937 um2
     - 44,812 cells, 116 SLVT
   * - Clock tree (cts-3), before repair
     - -60.7
     - -58.9
     - \-
     - register mean arrival 399 ps
   * - Clock tree (cts-3), repaired
     - +23.1
     - +11.9
     - 12,487 um2
     - 2,929 hold buffers, mostly scan shift links
   * - Global route (grt-2), before repair
     - -28.9
     - +8.9
     - \-
     - no overflow, 22.8% of the resources
   * - Global route (grt-2), repaired
     - +4.5 (flow SDC), +14.2 (func)
     - +10.6
     - 12,511 um2
     - 74 buffers, 44 clones
   * - Detailed route (route-2), extracted
     - -10.8
     - +2.4
     - \-
     - 0 violations after 2 h 38 min
   * - ECO (eco-1), repaired on the SPEF
     - +10.2 (estimate)
     - +6.4 (estimate)
     - 12,513 um2
     - 5 buffers, 24 resized, 4 hold buffers, 85 nets rerouted to 0 violations

Figures are from the stage logs in ``build/pnr``, at SS for setup and FF for hold, with the flow SDC unless marked func. The func figure holds ``scan_en`` and ``test_mode`` at 0 (``flow/scripts/grt_report.tcl``), because the flow's own paths from those ports (to the fabric clock gates' test enables) are the worst in the flow SDC and exist in no sign-off mode.

Global route and extraction
===========================

Global route reported +14.2 ps in func and the extracted routed block -10.8 ps, 25.0 ps apart. At signoff-1 the same comparison was 75 ps. The worst routed path runs from the ``ready`` register through the read-address select of the queue banks, which placement buffered by gain as a chain of nine ``BUFx24`` stages with 16 to 34 loads each. The macro input at its end is the last load of the chain:

::

   17   39.0   34.3   37.7  829.1 ^ gain9109/Y (BUFx24_ASAP7_75t_SL)
   ...
    4   43.0   36.2   59.6 1369.3 v gain8972/Y (BUFx24_ASAP7_75t_SL)
               47.2   16.9 1386.2 v u_queue.u_bank1.u_macro/raddr_in[3] (fakeregfile_128x64)
                            -10.8   slack (VIOLATED)

Congestion
==========

Global route ended without overflow (``build/pnr/5_1_grt.log``, before repair):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              587047        159883           27.24%             0 /  0 /  0
   M3              751844        337273           44.86%             0 /  0 /  0
   M4              576079         60213           10.45%             0 /  0 /  0
   M5              621284        133810           21.54%             0 /  0 /  0
   M6              507230        107467           21.19%             0 /  0 /  0
   M7              567522         25661            4.52%             0 /  0 /  0
   Total          3611006        824307           22.83%             0 /  0 /  0

The congestion map (``build/pnr/5_1_grt_congestion.png``) is hottest in the ingress channel just west of column I2 and the egress channel just east of column E1, beside the two middle columns, and along the PFC strip in the north.

Detailed routing
================

The router began with 23,959 violations, was at 4,978 after the third iteration and at 30 after the sixth, and ended at 0. Iterations 0 to 2 took 30 to 45 minutes each at 8 threads, most of them in M2 and M3.

Names
=====

The clock tree stage names each buffer it adds after the net that the buffer drives (``scan_enable_fabric``, ``core_reset_fabric``, ``clock_gate_test_fabric`` and the 18 macro clock buffers). Sign-off's Yosys then refused the netlist (``Cannot add cell `\clock_gate_test_fabric' because a signal with the same name was already created``), which stopped gate-level simulation, power and IR, and the extracted SPEF could not annotate those 21 nets, which is what signoff-1 reported as 21 nets without parasitics. ``flow/scripts/names.tcl`` gives each such buffer the suffix ``_buffer`` before extraction and in the ECO. The clock tree stage still makes the clash, and should name the buffers apart when it is next rerun.

ECO
===

``flow/scripts/extract.tcl`` extracts the routed block in a session of its own, and ``flow/scripts/eco.tcl`` repairs on that SPEF, with the placement estimate on nets that the repair changes (the global-route estimate stopped with RSZ-0074 on the routed database). It left 8 pins over the 320 ps slew limit, up to 341 ps, on three nets that gain buffering drove with one ``BUFx24`` over 20 to 48 loads across about 90 x 110 um. ``repair_design`` on the SPEF buffered three of nine such nets and judged the rest met.

The ECO removes every filler and decap and places them again after the repair, and its detailed route began with 2,106 violations, 307 of them M1 spacing and 526 M2 spacing, so its first iterations took as long as those of the full route. It went from 2,106 to 913, 887, 29, 7 and 0 violations and took 1 h 43 min for 35 new or resized cells and 85 rerouted nets. The next ECO should remove only the fill under the cells that it places. The finish stage then wrote 6_final with 29,238 decap, 27,421 filler and 4,900 tap cells and 12,513 um2 of cells (61%), and streamed the GDS.

``runs/route-2.png`` is ``build/pnr/6_final.png`` from ``flow/scripts/finish.tcl``, reduced with ``convert -resize 400x -colors 64``.
