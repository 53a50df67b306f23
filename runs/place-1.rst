==================================
place-1: placement, first netlist
==================================

The first placement ran on a netlist of an earlier RTL (39,397 cells, 5,762 flops, 165 clock gates) through ``make place``. The first attempt left ``repair_design`` to buffer the wide nets as synthesis had left them, and it built chains of up to 80 buffers on the select nets of the port limit and XOFF reads:

::

   worst slack max -343

The synthesis buffers are now removed before repair, and ``repair_design`` runs with gain buffering (``-buffer_gain 4.0``). One tie cell also drove 641 macro write-mask pins with a 2.2 ns slew, so every tie is now split. The run after those two changes met setup:

::

   worst slack max 22.9
   tns max 0.00
   Design area 11458 um^2 58% utilization.

109 cells (0.3%) were SLVT. No slew, capacitance or fanout violation was left. Hold before the tree was -4.2 ps at FF, which the clock-tree stage repairs.
