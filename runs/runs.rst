====
Runs
====

Each row is one run of the flow that decided something. Slack is in ps at the SS corner unless the row says otherwise, with the flow SDC (``constraints/bac_flow.sdc``), ideal clocks before the clock tree, 5% derates and 10% on the macros. Hold is at the FF corner. Area is standard-cell area. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist (RTL commit)
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
     - Record
   * - synth-1
     - feb49d4, 2, 4 and 8 pools
     - synthesis
     - +215 (4 pools, no wires)
     - 0
     - -15 (SS, no tree)
     - \-
     - \-
     - 5,236 um2 (4 pools)
     - `synth-1.rst`
   * - place-1
     - an earlier RTL, 39,397 cells
     - placement
     - +22.9
     - 0
     - -4.2
     - \-
     - \-
     - 11,458 um2
     - `place-1.rst`
   * - cts-1
     - as place-1
     - clock tree
     - -106
     - -15,700
     - +10
     - \-
     - \-
     - 12,078 um2
     - `cts-1.rst`
   * - place-2
     - feb49d4, 4 pools, 43,086 cells
     - placement
     - +25.1
     - 0
     - -4.9
     - \-
     - \-
     - 11,906 um2
     - `place-2.rst`
   * - cts-2
     - feb49d4, 4 pools
     - clock tree
     - +18.6
     - 0
     - +10.0
     - \-
     - \-
     - 12,414 um2
     - `cts-2.rst`
   * - grt-1
     - feb49d4, 4 pools
     - global route
     - +10.4
     - 0
     - +8.3
     - 0
     - \-
     - 12,415 um2
     - `cts-2.rst`
   * - route-1
     - feb49d4, 4 pools
     - detailed route
     - not reported
     - not reported
     - not reported
     - 0
     - 2
     - 12,415 um2 (before route)
     - `route-1.rst`
   * - signoff-1
     - feb49d4, route-1 database
     - sign-off timing
     - -64.3 (func SS)
     - 114 endpoints, 1,525 in all
     - +5.2
     - \-
     - 2
     - \-
     - `signoff-1.rst`
   * - place-3
     - feb49d4, 4 pools, 43,104 cells (newer Yosys)
     - placement
     - +33.2
     - 0
     - -4.5
     - \-
     - \-
     - 11,937 um2
     - `route-2.rst`
   * - cts-3
     - as place-3
     - clock tree
     - +23.1
     - 0
     - +11.9
     - \-
     - \-
     - 12,487 um2
     - `route-2.rst`
   * - grt-2
     - as place-3
     - global route
     - +4.5 (flow SDC), +14.2 (func)
     - 0
     - +10.6
     - 0
     - \-
     - 12,511 um2
     - `route-2.rst`
   * - route-2
     - as place-3
     - detailed route, extracted in the ECO session
     - -10.8
     - -28.4
     - +2.4
     - 0
     - 0
     - 12,511 um2 (before route)
     - `route-2.rst`
   * - eco-1
     - as place-3
     - ECO on the extracted route-2, rerouted
     - +10.2 (estimate before rerouting)
     - 0
     - +6.4 (estimate)
     - \-
     - 0
     - 12,513 um2
     - `route-2.rst`
   * - signoff-2
     - feb49d4, eco-1 database
     - complete sign-off run, both modes
     - +11.7 (func SS)
     - 0
     - +6.4 (FF)
     - \-
     - 0
     - 7,314 um2 (sign-off's count, no fill or taps)
     - `signoff-2.rst`
   * - place-4
     - 7dfd1be (ready copies)
     - placement with fanout 20, 100 um wires, reset and ready trees
     - +30.8
     - 0
     - -5.9 (no tree)
     - \-
     - \-
     - 12,208 um2
     - `route-3.rst`

   * - cts-4
     - as place-4
     - clock tree, chains ordered by leaf, repaired
     - -4.9 (one clock-gate enable), next +18.4
     - -4.9
     - +11.9
     - \-
     - \-
     - 12,534 um2
     - `route-3.rst`

   * - grt-3
     - as place-4
     - global route, repaired
     - +0.1 (func and flow SDC)
     - 0
     - +10.7
     - 0
     - \-
     - 12,557 um2
     - `route-3.rst`

   * - route-3
     - as place-4
     - detailed route, extracted (flow SDC)
     - -33.3
     - -110.3
     - +7.9
     - 0
     - 0 router violations
     - 12,557 um2 (as grt-3)
     - `route-3.rst`

   * - release-1
     - 7dfd1be, flow of ffd59c9, clean clone and empty build folder
     - stopped in detailed routing
     - as grt-3 (identical databases)
     - 0
     - +10.7
     - 0
     - \-
     - 12,557 um2
     - `release-1.rst`

   * - signoff-3
     - as route-3, after its ECO
     - partial sign-off: placement, routing, parasitics, slack, electrical
     - -22.7 (sign-off, func)
     - -77.6
     - +8.1 (sign-off)
     - \-
     - 0 (sign-off's rules); 932 of the router's own
     - 12,559 um2
     - `signoff-3.rst`

   * - place-5
     - as place-4, trees for the 20 nets of 140 loads or more
     - placement
     - +31.0
     - 0
     - -5.9 (no tree)
     - \-
     - \-
     - 12,121 um2
     - `place-5.rst`

   * - cts-5
     - as place-5
     - clock tree, repaired
     - +1.7
     - 0
     - +11.7
     - \-
     - \-
     - 12,438 um2
     - `place-5.rst`

   * - grt-5
     - as place-5
     - global route, repaired
     - -16.7 (func), -28.7 (flow SDC)
     - -48.7 (func), -370.7 (flow SDC)
     - +5.1 (func), +10.2 (flow SDC)
     - 0
     - \-
     - 12,495 um2
     - `place-5.rst`

   * - eco-2
     - as route-3, its routed database and repair
     - ECO, first detailed route of the changed nets; stopped in the second
     - +10.0 (repair, before routing)
     - \-
     - +7.9
     - \-
     - 3 router violations after the first route
     - \-
     - `eco-2.rst`

   * - eco-3
     - as route-3, its routed database; then release-2's first ECO runs
     - ECO route attempts each in a session of their own; SLVT swaps before repair
     - -33.29 before, +0.21 after swaps (round 1)
     - \-
     - +7.9
     - \-
     - 1 to 6 router violations left by each way of treating the nets at a violation; 0 once only the slew split was routed
     - \-
     - `eco-3.rst`

   * - release-2
     - 7dfd1be; empty build folder and flow of 1efd573 to detailed route, then flow of 3c58507 from the ECO
     - sign-off: ``SIGNOFF PASS``
     - +0.9 (sign-off, func SS); +0.1 at global route, -33.3 extracted before the ECO, +0.2 after it
     - 0
     - +7.9 (sign-off, FF)
     - 0
     - 0 router violations, DRC deck clean
     - 7,358 um2 (sign-off)
     - `release-2.rst`

   * - release-3
     - 7dfd1be; fresh clone of 6f13cc0, empty build folder, one ``make signoff``
     - sign-off: ``SIGNOFF PASS``; release 1.0
     - +0.9 (sign-off, func SS); +0.1 at global route, -33.3 extracted before the ECO, +0.2 after it
     - 0
     - +7.9 (sign-off, FF)
     - 0
     - 0 router violations, DRC deck clean
     - 7,358 um2 (sign-off)
     - `release-3.rst`
   * - release-4
     - 7dfd1be (flow of 724996c: measured layer capacitance)
     - sign-off (failed)
     - -7.1 (sign-off, func SS); +2.3 at global route, -22.5 extracted before the ECO, -0.3 on the ECO's last extraction
     - -63.6 (19 endpoints)
     - +8.4 (sign-off, FF)
     - 0
     - 64 routing and 21 DRC spacing markers on ECO-rerouted nets
     - 7,325 um2 (sign-off)
     - `release-4.rst`
   * - eco-4
     - 7dfd1be (flow of 724996c); release-4's routed database and SPEF
     - ECO round 1, route attempt 4 of 6; stopped
     - -22.48 extracted before the ECO, -15.80 after swaps, +0.90 after repair (placement estimate); release-4's ECO result reads -7.06 once the SDC follows the SPEF
     - \-
     - +8.02
     - \-
     - 4 router violations after attempt 3; sign-off's routing check on it: 118 corner-spacing markers, no end-of-line marker
     - \-
     - `eco-4.rst`
   * - grt-4
     - 8cc09fa (configuration registers reset from copies of ``rst_n``); flow of 3fc60a4, global-route hold margin of e1ccfdc
     - global route
     - +37.9 at placement, +48.0 at global route (func); the port-limit reads are the worst class; no reset path of the configuration registers is among the 20 worst, and the release FIFO's clock-gate enables, which keep ``rst_n``, follow at +48.7
     - 0
     - +12.0 (global route, SS and FF; +10.2 with the 10 ps margin)
     - 0
     - \-
     - 7,462 um2 (global route)
     - `release-5.rst`
   * - release-5
     - 8cc09fa (flow of 1fa89ca: configuration reset copies, measured layer estimate, ECO acceptance)
     - ECO (failed: DPL-0036 on a hold buffer)
     - +48.0 at global route, -13.0 extracted before the ECO, +21.1 after 17 swaps to SLVT
     - 0 after the swaps
     - +12.0 at global route, +6.1 extracted before the ECO (below the acceptance of 7.9)
     - 0
     - \-
     - 7,462 um2 (global route)
     - `release-5.rst`
   * - eco-5
     - 8cc09fa; release-5's routed database, ECO hold acceptance of release 1.0 (5 ps)
     - sign-off without ``--record`` (failed only ``record``, on wire length against release-3's row)
     - +21.9 (sign-off, func SS); -13.0 extracted before the ECO
     - 0
     - +6.1 (sign-off, FF), below release-3's +7.9
     - 0
     - 0 (routing and DRC passed)
     - 7,319 um2 (sign-off)
     - `release-5.rst`
   * - release-6
     - 8cc09fa (flow of e9134da: release-5's flow, the kit's calibration checked against the rules, cells planned at 46,000, ECO hold acceptance of release 1.0)
     - sign-off (``SIGNOFF PASS``; ``make signoff`` failed on the global-route WNS bound, 26.1 ps apart)
     - +48.0 at global route, -13.0 extracted before the ECO, +21.9 at sign-off (func SS)
     - 0
     - +12.0 at global route, +6.1 at sign-off (FF)
     - 0
     - 0 (routing and DRC passed)
     - 7,319 um2 (sign-off)
     - `release-6.rst`
   * - release-7
     - 8cc09fa (flow of e9134da, as release-6; bench of 2a8d8b4)
     - sign-off (``SIGNOFF PASS``, 29 passed; ``make signoff`` failed on the global-route WNS bound, 26.1 ps apart)
     - +48.0 at global route, -13.0 extracted before the ECO, +21.9 at sign-off (func SS), as release-6
     - 0
     - +12.0 at global route, +6.1 at sign-off (FF)
     - 0
     - 0 (routing and DRC passed)
     - 7,319 um2 (sign-off)
     - `release-7.rst`
