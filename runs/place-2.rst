=================================
place-2: placement, final netlist
=================================

``make place`` ran on the netlist of commit feb49d4 with four pools (43,086 cells, 5,727 flops). The floorplan stage sized the core from the netlist:

::

   core size: cells 5653.6 um2 + macros 5056.1 um2 = 10709.7 um2, / 0.52 = 20595.6 um2
   core size: die 119.016 x 178.524 um (3:2), core 116.856 x 176.310 um = 20602.9 um2, utilisation 51.98%

Placement, repair and detailed placement met setup at SS with ideal clocks:

::

   Design area 11906 um^2 58% utilization.
   worst slack max 25.14
   tns max 0.00
   worst slack min -4.90

The worst register path runs from the request register through the egress port limit read of stage A, a 64-way selection of 20-bit limits, into ``r_eport_limit[16]``:

::

   Startpoint: _78129_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: r_eport_limit[16]$_DFF_P_
       4   12.3   40.4   21.5  454.1 v _44801_/Y (INVx4_ASAP7_75t_SL)
      28   39.5   35.1   50.2  504.2 v gain8942/Y (BUFx24_ASAP7_75t_L)
      ...  seven BUFx24 stages of select fan-out to 860.7 ps
                                1068.7   data arrival time
                                1093.8   data required time
                                  25.1   slack (MET)

Most of the path is the buffered fan-out of the port index across the 64 limit registers, not logic. It is the first candidate if the clock tree takes margin away. The stage-X decision loop is not among the twenty worst endpoints. The placement picture is ``place.png``.
