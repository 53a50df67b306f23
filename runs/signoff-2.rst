=============================================
signoff-2: complete sign-off run on route-2
=============================================

``make signoff`` ran ``signoff run signoff/bac.toml`` on the ECO'd database of route-2 (``build/pnr/6_final.odb`` and its GDS, netlist of the frozen RTL) and then the project's own scripts. Every check ran. The verdict was ``SIGNOFF FAIL``, with these lines:

::

   FAIL  parasitics   3 of 4 items passed
         fail pending/*: nothing fails under the pending row bac:parasitics: remove the row
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 8 pins over; worst _50230_/B 0.3375 ns (at most 0.32), _50250_/B 0.3374 ns (at most 0.32)
         fail slew/func/FF: 8 pins over; worst _50230_/B 0.3413 ns (at most 0.32), _50250_/B 0.3412 ns (at most 0.32)
   FAIL  slack        36 of 38 items passed
         fail pending/setup/func/SS: nothing fails under the pending row bac:slack:setup/func/SS: remove the row
         fail pending/setup/shift/*: nothing fails under the pending row bac:slack:setup/shift/*: remove the row
   FAIL  routing      6 of 7 items passed
         fail pending/*: nothing fails under the pending row bac:routing: remove the row
   ERROR record       runs/signoff.csv has no row for bac: run once with --record, and commit it
   SIGNOFF FAIL bac (not signed off): 24 passed; failed: routing, parasitics, slack, record; open: electrical

Four of the five failures are pending rows of signoff-1 whose misses are gone: parasitics, setup in both modes and routing now pass on their own items. Those rows were removed from ``signoff/pending``. The fifth is the missing record, which the run of the same database with ``--record`` wrote (``runs/signoff.csv``). The one real miss is the slew limit on 8 pins, listed in ``signoff/pending``.

Timing
======

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack (ps)
     - Worst setup path
     - Hold slack (ps)
     - Worst hold path
   * - func, SS
     - +11.7
     - ``rst_n`` to ``reg_done``
     - +28.1
     - ``u_queue.u_entry.u_shared.g_checked.x_fit_by_use[3]`` to ``r_eport_limit[6]/SI``
   * - func, TT
     - +97.6
     - ``rst_n`` to ``reg_done``
     - +16.3
     - ``u_registers.iport_limits[56][18]`` to ``u_registers.iport_limits[22][18]/SI``
   * - func, FF
     - +145.8
     - ``rst_n`` to ``reg_done``
     - +6.4
     - ``u_bridge.response_error`` to ``u_bridge.response_rdata[29]/SI``
   * - shift, SS
     - +5,423.7
     - ``rst_n`` to ``reg_done``
     - +28.1
     - as func, SS
   * - shift, TT
     - +5,509.6
     - ``rst_n`` to ``reg_done``
     - +16.3
     - as func, TT
   * - shift, FF
     - +5,557.8
     - ``rst_n`` to ``reg_done``
     - +6.4
     - as func, FF

The worst setup path at SS is the core reset into a register-access flop, from ``timing/func/SS/setup.rpt`` of the ``--record`` run on the same database (clock tree lines left out):

::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: reg_done$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by clk)
                                 0.5880    0.9462 v input external delay
        1    2.6676    0.0174    0.0073    0.9536 v rst_n (in)
        2   23.7584    0.0128    0.0195    0.9731 v input7906/Y (BUFx12f_ASAP7_75t_SL)
        2   11.9183    0.0240    0.0714    1.0445 v gain12156/Y (BUFx24_ASAP7_75t_SL)
        6   37.9184    0.0561    0.0329    1.0774 v rebuffer12210/Y (BUFx6f_ASAP7_75t_SL)
        9   47.8446    0.0347    0.0937    1.1711 v gain12155/Y (BUFx24_ASAP7_75t_L)
       44   93.6795    0.0455    0.0700    1.2411 v gain12144/Y (BUFx24_ASAP7_75t_L)
        1    0.6743    0.0304    0.1768    1.4179 v _72247_/Y (OA211x2_ASAP7_75t_SL)
                                           1.4180   data arrival time
                       0.0173    0.0006    1.4922 ^ reg_done$_SDFF_PN0_/CLK (SDFHx4_ASAP7_75t_L)
                                -0.0350    1.4572   clock uncertainty
                                -0.0275    1.4296   library setup time
                                           0.0117   slack (MET)

Hold slack is on top of the 8 ps hold uncertainty. The worst hold paths end at scan inputs (``SI``), which the functional mode times as well. Paths through the macros carry the typical-only SRAM views and the 10% derate, so their figures are estimates. Port skew at the clk port registers is at most 35.3 ps of the 58.8 ps allowed (SS), and clock slew at most 28.9 ps of 60 ps.

Layout and decks
================

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing
     - 0 router violations, 0 opens of 49,925 signal nets, 0 shorts, nothing above M7
   * - drc
     - 258 rules, 0 violations judged; 24,085 markers in 15 rules that stock blocks break too, which the command does not judge. The deck ran on 44 of the die's 216 windows.
   * - lvs
     - 0 opens of 49,927 nets, 0 shorts, 0 of 726 ports without their label. ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins, and the three macros are black boxes with their LEF pins.
   * - power
     - 140.1 mW on the workload run at TT (macros 125.6 mW from their views and the specification's per-macro power; an estimate), 100% of pins annotated
   * - ir
     - VDD 0.99% (6.96 mV), VSS 0.97% (6.81 mV), both at ``u_eport.u_bank0.u_macro``, fed over the M9 straps; limit 2.5%
   * - placement
     - 49,156 placed cells, 7,314 um2 of cells, utilisation 60.7%

Own scripts
===========

The floorplan check passed on the scan database, the scan shift simulation passed on all nine chains of the final netlist, the SLVT share is 1.21% of 49,156 cells (597 cells), and the correlation check passed: every layer within 6.3% of extraction, and global route +14.2 ps against sign-off +11.7 ps at func SS, 2.5 ps apart. That global-route figure is the stage's own, before the ECO. Extracted before the ECO the routed block read -10.8 ps, so the ECO's repair on the extracted parasitics, not the global-route estimate, is what brought sign-off's figure close to it.

Not done
========

The slew misses were not repaired, because each ECO round costs a detailed route of about 1 h 45 min with the present fill handling (``runs/route-2.rst``). ``make handoff`` built the hand-off views from this database after the run. Their SS model session reports +2.5 ps of setup slack where sign-off reports +11.7 ps, because it drives the inputs ideally (``set_drive 0``) for the model; the difference was not traced further.
