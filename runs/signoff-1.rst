===============================================
signoff-1: first sign-off timing and layout
===============================================

``signoff run signoff/bac.toml --only timing`` and ``--only placement,macros,grid,routing`` ran on a copy of the route-1 database (``-D stage=../route1/5_2_route``), which still holds the two M4 spacing faults of that run. Grid and placement passed. The routing check of that run and every other group were not read before this record was written. Timing, with fresh extraction at SS, TT and FF in both modes:

::

   FAIL  parasitics   21 of 49271 loaded nets have no or partial parasitics: scan_enable_fabric,
                      clock_gate_test_fabric, core_reset_fabric, u_eport_u_bank0_u_macro_clock, ...
   FAIL  electrical   slew/func/SS: 7 pins over; worst _71580_/A 0.3353 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.064343 ns, u_registers.eport_limit$_DFFE_PP_/QN to
                      u_queue.u_bank2.u_macro/raddr_in[3]; 114 of 13095 endpoints miss
                      setup/shift/SS: -3.268 ns, rst_n to u_bridge.u_core_reset_sync.first_stage$_DFF_P_/D
   figures: setup_slack_ns=-3.268 hold_slack_ns=0.00518

Clocks, corners, constrained, exceptions and sdc passed. Hold is met in every mode and corner.

The shift-mode miss is a constraint fault. The clock crossing was bounded to the functional core period in every mode, while in shift the reset port carries 4 ns of input delay. The bound is now one core period of the mode (10 ns in shift); the change has been checked only by ``signoff run --early``.

The functional miss of 64 ps at SS against +10.4 ps at global route is 75 ps apart, three times the 25 ps allowed between the two. The worst endpoints are macro read addresses fed from the egress port limit registers, so the estimate before detailed routing understated the wires into the macro pins of column E1. The 21 nets without parasitics are nets that the scan and clock stages create or split (the fabric copies of scan enable, clock-gate test and core reset, and the macros' clock nets) and that the router left partly unrouted or open in this run. Both are the next work on the flow; neither is fixed yet.
