=======================================================
eco-2: routing only the changed nets of route-3's block
=======================================================

Route-3's ECO left 932 violations of the router's own rules, and every pass of its detailed route covered the whole die (``runs/route-3.rst``). This run looked for the cause on route-3's databases and tried a detailed route that leaves every untouched net as it is. It reused route-3's routed database and SPEF (``5_2_route.odb``, ``5_2_route.spef``), and its repair was the same as route-3's: 27 new or resized cells, 757 fill cells replaced around them and 68 nets to reroute. It did not reach a routed, extracted database.

Cause of the 932 violations
===========================

924 of the 932 violations lie beside cells that the ECO did not change or move, and most are on clock nets far from any change (the first is at x = 41.8 um, against changes between 80 and 120 um). The router rips up and routes again nets across the whole die once it is given a routed block. Its own checker (``drt::check_drc_cmd``) run on route-3's routed database before the ECO, over x = 60 to 125 um and y = 20 to 170 um, reports 342 violations (233 end-of-line keep-outs, 55 metal spacings) where that database's route ended with 0. The router therefore reads a routed block back with faults that it did not see while routing it, and an ECO's passes try to mend them everywhere.

Held nets
=========

``flow/scripts/eco_route.tcl`` holds every routed net while the router runs. Each one gets its wires copied as special wires, its own wire detached, its guides set aside and its pins disconnected, and it is marked special. The router then sees those shapes as fixed and routes only the nets without wires, and afterwards every held net gets its wire, pins and guides back. Marking the nets special with their pins still connected made the router crash when it wrote its access points back (segmentation fault in ``dbITerm::setAccessPoint``), and keeping their guides stopped it with ``DRT-0218``.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3's ECO
     - eco-2, first route
   * - Nets routed
     - whole die, 68 changed
     - 68 changed, 49,019 held
   * - Violations after the first pass
     - 1,877 (attempt 3), 2,809 (attempt 4)
     - 836
   * - Time of a full pass, 12 threads
     - 20 to 23 min
     - 2.5 to 2.8 min, then under 1.5 min
   * - Result
     - 932 violations after 64 passes, 1 h 6 min
     - 3 violations after 9 passes (836, 257, 178, 87, 40, 35, 33, 33, 3), 15 min 54 s, 17.5 GB peak

The three violations left are between the rerouted nets and six held nets whose wires lie over the changed cells' pins. The stage then frees such nets (their wires are removed) and routes again. In the same session that second route stopped at once with ``DRT-0218`` (``Guide is not connected to design``) on three of the freed nets, in three runs of the stage. A separate session that held and released every net and then routed the same freed nets passed the guide check, so the fault appears only after a first detailed route in the session. It is not understood, and the second route was not completed. Marking the freed nets for the incremental global route, by moving one pin of each off and back, changed nothing, and clearing their guides as well left them without any (``DRT-0626``, guide loading failed), so the incremental global route does not route such nets again.

Freeing in advance every net with a shape on M1 to M3 within 0.5 um of a changed cell (1,081 nets) was also tried. The router then rerouted those nets and ended its first pass with 2,024 violations, and the run was stopped.

Not done, and weaknesses
========================

The round structure of the new ECO stage (repair, route, extract again, repair again until extracted setup is 0 ps or more and hold 5 ps or more) did not get past its first route, so no extracted figure, sign-off run or picture comes from this run. The next step is to run each detailed route in a session of its own.

The router patches of the held nets (92,224 in route-3's block) are not copied as fixed shapes, because the wire decoder's rectangle cannot be read from Tcl, so a rerouted net may pass too close to one. The sign-off DRC deck would show that, and it was not run.
