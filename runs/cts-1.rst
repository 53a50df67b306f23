=========================
cts-1: first clock tree
=========================

The first clock-tree stage ran on the place-1 database with the stock tree builder, the SRAM clock pins on the same tree as the registers, and setup and hold repair at SS and FF after the flow SDC was sourced again. It missed setup:

::

   worst slack max -106
   tns max -15.7 ns
   Design area 12078 um^2 61% utilization.

The SRAM clock pins were reached between 258 and 434 ps (169 ps of skew), and registers behind clock gates arrived about 200 ps away from their neighbours, which shows in the worst paths as launch-capture skew, not as logic. Hold met at FF with 10 ps of margin, but needed 2,463 hold buffers. A trial with ``-balance_levels`` and a final setup pass changed no setup figure and broke hold (-53 ps), so it was dropped. The next tree hangs the SRAM clock pins on the register tree after the tree is built and estimates clock wires on M5.
