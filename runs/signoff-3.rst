=========
signoff-3
=========

A partial sign-off run on the final database of route-3, after its ECO (``runs/route-3.rst``): ``signoff run signoff/bac.toml --only routing,parasitics,slack,electrical,placement -j 8``. The other checks (function, logic, grid, power, drop, DRC, LVS, clocks, constraints, record) were not run, so the run gives no verdict on the block, and it was not recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement
     - pass, 4 of 4
   * - routing
     - pass: 0 opens in 49,148 signal nets, 0 shorts, 0 rule violations, no net above M7
   * - parasitics
     - pass, 3 of 3
   * - electrical
     - every mode and corner passes: 0 pins over the slew or capacitance limit. Worst slew 284.3 ps at SS (``reg_rdata[11]$_DFFE_PP_/D``) and 238.6 ps at FF, against 320 ps. The one failing item was the pending row ``bac:electrical`` of signoff-2, which has nothing left to hold and was removed
   * - slack
     - setup at SS in ``func`` fails: -22.7 ps from ``_79558_/QN`` to ``r_iport_limit[13]$_DFF_P_/D``, 8 of 13,107 endpoints, -77.6 ps in all. Every other item passes: setup +128.5 ps at TT and +192.3 ps at FF in ``func``, +5,419 ps at SS in ``shift``; hold +21.5 ps at SS, +14.6 ps at TT and +8.1 ps at FF in both modes

Sign-off's routing check holds nets with a non-default rule to the LEF's spacing (its note), and it passes, while the ECO's detailed route ended with 932 violations of its own rules (862 metal spacing, 294 of them on M1 between pins and rails, 34 shorts), most of them on clock nets and within x = 80 to 120 um. The DRC deck, which would judge the GDS, was not run.

Slew
====

Slew is met in every mode and corner, where signoff-2 had 8 pins up to 341 ps. The trees and the fanout limit of route-3 left one pin over the limit after routing (335 ps), and the ECO's split of the loads within 10% of the limit on the extracted parasitics took it and six more away. Closure class 1 is met on this database.

Setup
=====

The missed paths are the register read-mux select chains of the correlation record ("Correlation record: saddleback-bac", section "Route-3: the chains on the register selects")::

        20   42.6330    0.0328    0.0634    0.8225 v gain10921/Y (BUFx24_ASAP7_75t_L)
        20   44.7617    0.0303    0.0785    0.9010 v gain10920/Y (BUFx24_ASAP7_75t_SL)
        20   26.8296    0.0293    0.0814    0.9823 v gain10918/Y (BUFx24_ASAP7_75t_L)
        20   28.6982    0.0282    0.0582    1.0406 v gain10917/Y (BUFx24_ASAP7_75t_L)
        20   54.3233    0.0396    0.0581    1.0987 v gain10915/Y (BUFx24_ASAP7_75t_L)
                                           -0.0227   slack (VIOLATED)

The ECO's repair ended at +10.0 ps, its margin, and sign-off reads -22.7 ps, 32.7 ps less. The ECO times the nets that it changes by the placement estimate, which reads the chain nets 20 to 40 ps optimistic, and the 68 rerouted nets came out with the router's usual extra cuts. An ECO margin of 10 ps does not cover nets of that kind. A second ECO round on this database, with its own extraction, was not run, because each round's detailed route takes over an hour here.

Figures
=======

``report.json`` gives die 21,363 um2, core 20,723 um2, cell area 7,360.2 um2 (standard cells, sign-off's count), wire 518,530 um, setup -22.7 ps and hold +8.1 ps.

Own checks on the same database
===============================

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``tests/check_floorplan.tcl`` on the scan database
     - pass
   * - ``tests/check_slvt.tcl``
     - pass, 1.75% (847 of 48,372 cells)
   * - ``tests/scan_shift.sh`` on the final netlist with ``scan_chains_cts.txt``
     - pass, 9 chains, with the bench of commit fb4efcc and again with the strengthened bench of this commit (every flop compared over the last 101 shifts)
   * - ``tests/check_correlation.tcl``
     - fail: M4 capacitance 10.6% below extraction (limit 10%); the slack bound passes, global route +0.1 ps against -22.7 ps
   * - ``make check-views`` on the hand-off views of this database
     - pass, 118 comparisons (``doc/integration.rst``, section View comparison)

Running ``make scan-shift-final`` in the route-3 checkout ran synthesis again, because its stamp had changed, and the netlist came out identical, so no layout stage ran again.
