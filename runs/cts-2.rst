=======================================
cts-2: clock tree and global route
=======================================

After cts-1, three changes went into the clock-tree stage together. The SRAM clock pins are disconnected before the tree is built and hung on the register tree afterwards, so that the macros are clocked with their neighbouring flops instead of on a separate macro tree. Clock wires are estimated on M5. The kit generator now derives each layer's R and C from the platform's extraction rules, which lowered the estimated resistance of M2 to M4 by 13 to 36% against the platform's fitted values (see the correlation record). The flow restarted from the floorplan with the new layer RC, and met setup after placement with 15.5 ps to spare.

The clock tree then met setup and hold:

::

   worst slack max 18.64
   tns max 0.00
   worst slack min 9.99
   Design area 12414 um^2 60% utilization.

Global routing ran with no overflow on M2 to M7, using 22.7% of the routing resource, and setup repair after it left:

::

   Total          3611922        820289           22.71%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 561153 um
   worst slack max 10.39
   tns max 0.00
   worst slack min 8.26

Compared with cts-1, setup went from -106 ps to +18.6 ps after the tree. Hold at FF has 8.3 ps of slack after global routing, on top of the 8 ps hold uncertainty. These are flow figures with estimated parasitics; detailed routing and the sign-off extraction decide them.
