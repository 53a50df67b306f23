=============================================
eco-4: release-4's ECO gap to sign-off traced
=============================================

Release-4's ECO ended with -0.28 ps of setup on its last extraction and sign-off read -7.06 ps on the same block; the ECO's closing line printed 6.58 ps and the stage passed. Its rerouted nets left 64 routing and 21 DRC spacing markers (``release-4.rst``). This run traced the gap on release-4's databases, changed the ECO stage, and ran the ECO again on release-4's routed database and SPEF (``5_2_route.odb``, ``5_2_route.spef``) with the kit of commit 724996c, at 8 threads (``ECO_THREADS=8 make eco``; every earlier stamp unchanged).

Where the 6.8 ps came from
==========================

Everything that sets the worst path's delay was the same in both:

.. list-table::
   :header-rows: 1

   * - Item
     - ECO's last extraction
     - Sign-off
   * - Database
     - ``5_3_eco_route1.2.odb``
     - ``layout/final.odb``; byte for byte the same as that, ``5_3_eco.odb`` and ``6_final.odb`` (the finish stage changed nothing)
   * - Parasitics
     - ``5_3_eco_round1.spef``
     - ``parasitics/SS.spef``; the same but for the date line (same rules, one process corner)
   * - Derates, uncertainty
     - ``constraints/bac_common.sdc``: 5%, 35 ps
     - the same file
   * - Worst path, ``rst_n`` to ``u_registers.iport_limits[42][18]``
     - 474.6 ps from the port to D, capture clock 272.7 ps, setup 27.4 ps
     - the same, arc by arc to 0.1 ps
   * - Launch of the input delay (588 ps after the reference register's clock)
     - 911.9 ps: ``u_headroom.u_entry.u_min.x_credit[0]`` clocked at 323.9 ps
     - 918.7 ps: ``u_registers.eport_limits[55][17]`` clocked at 330.7 ps

The port budgets take as reference pin the register nearest the mean clock arrival, chosen when the SDC is read. The ECO's round session read the SDC before the placement estimate and the SPEF, so it chose among latencies without wires; sign-off reads its SPEF first. Sessions on release-4's ECO result (``5_3_eco.odb`` with ``5_3_eco_round1.spef``):

.. list-table::
   :header-rows: 1

   * - Session
     - Reference register for ``clk``
     - Setup, SS
     - Hold
   * - SDC, then SPEF; SS and FF (the ECO's order)
     - ``x_credit[0]``
     - -0.28
     - +6.60 (FF)
   * - SPEF, then SDC; SS and FF
     - ``eport_limits[55][17]``
     - -7.06
     - +8.31 (FF)
   * - SPEF, then SDC; SS alone
     - ``eport_limits[55][17]``
     - -7.06
     - +15.34 (SS)
   * - Sign-off
     - ``eport_limits[55][17]`` (SS), ``eport_limits[34][3]`` (FF)
     - -7.06
     - +8.39 (FF), +15.3 (SS)

The round session now reads the SDC after the SPEF, and needs no acceptance margin for setup. Hold keeps a small difference: with SS and FF in one session the reference registers are chosen over both corners, not FF's alone as in sign-off, which read +8.31 ps against sign-off's +8.39 ps on this block.

Acceptance
==========

The ECO stage now fails (``FLW-63``) unless the figures that its last round reads on the extracted block meet the acceptance figures (setup 0 ps, hold 5 ps, no slew or capacitance violation), also where that round changed no cell, and its closing line prints those figures. ``tests/cases/eco_acceptance.sh`` runs the stage with no round on release-4's ECO result; it stopped as planted:

::

  eco: round 1 reads setup -7.06 ps, hold 8.31 ps, 0 slew and 0 capacitance violations
  [ERROR FLW-0063] eco: .../rel4-build/pnr/5_3_eco.odb misses the acceptance figures: ended after 0 rounds,
  extracted setup -7.06 ps, hold 8.31 ps, 0 slew and 0 capacitance violations

Markers of release-4's ECO route
================================

Each of the 64 routing markers lies between one of the 83 nets whose wires the ECO changed and a held net. All 14 end-of-line markers (12 keep-out, 2 spacing) and 4 of the 50 corner-spacing markers lie within 0.06 um of a patch of the held net, which the router did not see. 40 corner-spacing markers lie at a patch of the rerouted net itself, against a held net's wire or via, and 6 at neither.

The ECO route now copies the held nets' patches as fixed shapes too (92,753 on release-4's ECO result; the path iterator leaves them out, so their corners are read from the wire's own entries).

The ECO on release-4's routed block
===================================

``ECO_THREADS=8 make eco`` from release-4's routed database and SPEF, with the changes above. Round 1 read -22.48 ps of setup and +8.02 ps of hold (release-4: +6.68, with the other reference registers); 295 swaps to SLVT left -15.80 ps (release-4: 151 swaps, -9.37 ps), since the port-budget paths now read as sign-off reads them. Setup repair then reached +0.90 ps on the placement estimate, with 51 new or resized cells, 1,213 fill cells taken out around them and 121 nets to reroute.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets left unheld
     - Violations after each pass
   * - 1
     - 0 (48,857 held, with 91,542 patches)
     - 1,997, 464, 350, 104, 54, 42, 42, 14
   * - 2
     - 76
     - 272, 271, 271, 46, 25, 22, 22, 13
   * - 3
     - 71
     - 23, 23, 23, 10, 10, 4, 4, 4
   * - 4
     - 70
     - 4 after the first pass; stopped

The router now reports end-of-line keep-out and metal spacing between rerouted and held nets (attempt 2: 8 of 13, attempt 3: all 4, at ``_14400_`` and ``net10959`` on M2 at 83.39, 120.83 um), which it did not see in release-4's ECO. The stage was stopped in attempt 4, 1 h 4 min after its start, so no round 2, extraction, finish or sign-off of the ECO's result comes from this run.

Sign-off's routing check on round 1's route
===========================================

With no finished database, ``signoff run signoff/bac.toml --only routing -D stage=5_3_eco_route1.3 -j 8`` judged the database of attempt 3 (its 4 router violations included): ``SIGNOFF FAIL``, routing 5 of 11 items, 118 markers, every one corner spacing (M2 25, M3 81, M4 6, M5 2, M6 1, M7 3). No end-of-line keep-out or end-of-line spacing marker is left (release-4: 12 and 2), which the held nets' patches caused. 23 of the 118 markers are release-4's own, at the same spot between the same nets. The router's own reports named no corner spacing in any attempt, so it does not hold its rerouted shapes to the corner spacing of the held nets' shapes, patches or not; release-4's markers already showed 40 of 50 at a patch of the rerouted net itself. The DRC deck was not run, since it reads the finished GDS, and neither was sign-off's timing.

Not done, and weaknesses
========================

Corner spacing between rerouted and held nets is not seen by the router; the next step is to hold the nets in a way that the router checks them as it checks routed nets, or to have the router's own checker read the released block around the changes and hand its markers to the next attempt. The acceptance reads hold on SS and FF in one session, which chose other reference registers for FF than sign-off does (+8.31 against +8.39 ps on release-4's block). The route took four attempts of 8 to 9 min at 8 threads and had not converged when stopped.
