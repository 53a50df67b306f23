======================================================
eco-3: the ECO's detailed route in sessions of its own
======================================================

Run eco-2 left the ECO stage stopped in its second detailed route (``DRT-0218``, ``Guide is not connected to design``, on the nets that the first route had freed). This run tried the route attempts of one ECO round each in an OpenROAD session of its own, and what to do with the nets at the violations that an attempt leaves. Every attempt started from route-3's round-1 database: the same repair as route-3's and eco-2's (27 new or resized cells, 757 fill cells replaced around them, 68 nets to reroute), which release-2's ECO repeats exactly, since its routed database and SPEF are route-3's.

The stage as committed
======================

``flow/scripts/eco.tcl`` is now a driver that runs every step in a session of its own: a round (``eco_round.tcl``: reads the routed database and its SPEF, repairs, places the changes, writes them with their nets unrouted), each detailed-route attempt (``eco_route_run.tcl``) and each extraction (``extract.tcl``). A second detailed route in a new session passed the guide check on the same freed nets that stopped eco-2's, so ``DRT-0218`` is a fault of a second route within one session.

What to do at the violations left
=================================

The first attempt of the round, with all 49,019 routed nets held, ends as in eco-2 with 3 shorts after 8 passes (16 min at 12 threads), between rerouted nets and held nets in the register bank at x = 79 to 88 um, y = 106 to 110 um. That spot holds the ``iport_limits[26]`` flops, the gain buffers of their enable and select nets, and the ECO's new buffers ``eco_slew_215784`` and ``rebuffer15791``. Each later attempt was run in its own session, at the thread count given:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets treated
     - Violations after each pass
     - Result
   * - free the nets named in the violations, 8 passes, 12 threads
     - 6 nets, then 3, then 4
     - 65 ... 2; then 165 ... 3 (two attempts in a row)
     - 3, 2, 3 violations: no convergence
   * - the same, 20 passes, 7 threads
     - 4 nets
     - 108, 57, 43, 25, 25, 5, 5, 3, 3, 3, 3, 2, 2
     - stopped at pass 13, still 2
   * - free every net with a wire within 1 um of the violations, 7 threads
     - 345 nets
     - 5,861 at 90% of the first pass
     - stopped
   * - free the local nets (wires within 10 um both ways) within 1 um, 3 threads
     - 110 nets
     - 656, 487, 512, 476, 455, 446
     - stopped after six passes
   * - leave unheld, with their wires, the nets within 1 um, 4 threads
     - 345 nets
     - 751 after the first pass (9 min)
     - stopped
   * - the same in the stage at 12 threads (release-2's first start of the ECO)
     - 334 nets
     - 577, 575, 575
     - stopped
   * - leave unheld the nets within 0.3 um, 6 threads
     - 156 nets
     - 329, 327, 327, 64
     - stopped
   * - leave unheld the nets with a wire across a violation's box, 20 passes, 6 threads
     - 31 nets
     - 115, 114, 114, 10, 10, then 1 from pass 6 to pass 16
     - 1 violation, a short on M3 at (84.24, 109.14) um

Freeing nets removes their wires, so the router routes them from their guides anew and lands them in the same blocked spot. Nets left routed but not held are ripped up and routed again by the router's first pass, which then reports the faults that it reads back on a routed block (eco-2: 342 of them on route-3's route, which the router had ended with 0), so every net left unheld adds violations. The fewer nets left unheld, the faster the count falls. The stage leaves unheld the nets across the violations of every earlier attempt of the round, up to six attempts of 8 passes.

Swaps to SLVT twins before any repair that moves cells
======================================================

Each route attempt in the table stopped at a few violations in the same crowded spot, among the register selects that the repair's buffers and sized cells join. The stage was therefore changed to need fewer cells routed. An SLVT cell of the kit has the same footprint and pins as its LVT twin (the LEFs differ only in the implant layer of the obstruction), so a swap changes neither placement nor routing, and the extracted parasitics stay valid. ``flow/scripts/eco_swap.tcl`` swaps every cell on the paths to the 200 worst endpoints below the setup margin to its twin, where the twin is one that setup repair may use (logic and buffers, never sequential, clock or tie cells), and stops when no path offers a cell. A pass that would take hold below 5 ps is backed out. Setup and hold repair run afterwards only where the swaps leave the acceptance figures unmet, and a round that the swaps alone meet is neither routed nor extracted again.

On route-3's routed, extracted block (the first round session of release-2's ECO, ``5_3_eco_round1.log``):

.. list-table::
   :header-rows: 1

   * - Step
     - Cells swapped
     - Setup, SS
     - Hold, FF
   * - Routed, extracted
     - \-
     - -33.29
     - +7.87
   * - Swap pass 1
     - 65
     - -16.00
     - +7.87
   * - Swap pass 2
     - 8
     - -2.79
     - +7.87
   * - Swap pass 3
     - 23
     - +0.21
     - +7.87

One pin stayed over the slew limit (``u_queue.u_entry.u_min.oldest_value[18]$_DFF_P_/SI``, 335.2 ps against 320 ps), driven by a flop, which has no twin that repair may use, so the round went on to its slew split and repair.

The stage's first runs in release-2
===================================

Release-2's ECO was started four times while the stage was changed, each from its round-1 session, which repeats exactly:

.. list-table::
   :header-rows: 1

   * - Stage as run
     - Round 1 after the swaps
     - Route
     - Outcome
   * - swaps inside the incremental global route, slew split at 10%, ``repair_design``, setup repair
     - 18 cells changed, 45 nets to reroute
     - 338 nets routed: the global route's end removed the wires of every net of a swapped cell (a trial with 20 swapped cells lost 56 nets' wires); 1,156 violations after three passes
     - stopped; the incremental global route now starts after the swaps
   * - the same, global route after the swaps
     - 18 cells, 45 nets
     - 106 nets routed, 2 shorts after 8 passes (314, 87, 45, 24, 11, 11, 2, 2, 2), one beside the split buffer ``eco_slew_2`` among the register selects; the next attempt with 25 nets unheld stood at 88 after three passes
     - stopped; setup and hold repair now run only where the swaps fall short, and the split takes loads within 2% of the limit
   * - slew split at 2%, ``repair_design``, no setup repair
     - 10 cells, 16 nets
     - 0 violations after 7 passes (131, 26, 13, 9, 3, 3, 0), 6 min
     - round 2 read -83.67 ps: ``repair_design`` had put the 21 loads of ``gain10999`` (over the flow SDC's fanout limit of 20, which sign-off does not set) behind a ``BUFx2_ASAP7_75t_L`` on the worst path (93.5 ps, 194 ps of slew). Swaps reached -64.36 ps, and setup repair then stopped with ``RSZ-0074`` on a net whose global route no longer reached its pins. Stopped; ``repair_design`` taken out of the stage

Not done, and weaknesses
========================

The router patches of the held nets (92,224) are still not copied as fixed shapes. Why the router reads a routed block back with faults was not traced. Whether six attempts always reach zero is not shown; the stage fails (``FLW-55``) when they do not.
