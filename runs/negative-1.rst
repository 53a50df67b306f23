==========
negative-1
==========

``make check-negative`` at commit d77f8e7 ran every own check of the project on a bad input that ``tests/cases/`` derives from a good result, and required each check to fail with the message that names the planted fault. The good results were those of run route-2 and its sign-off run signoff-2 (scan database, final database, chain file, global-route report, hand-off views and sign-off reports), copied into a build folder of their own. The target took 17 min 30 s. Every check also passed on the good inputs in the same folder.

.. list-table::
   :header-rows: 1

   * - Check
     - Fault planted
     - Message
   * - ``tests/scan_shift.sh``
     - Chain file: flops 301 and 302 of chain 2 swapped
     - ``chain 2 position 301 (u_eport.u_entry.mark_1[10]$_DFF_P_) holds 1, expected 0 after 704 bits``
   * - ``tests/scan_shift.sh``
     - Netlist: flop 400 of chain 5 bypassed
     - ``scan_out[5] follows scan_in[5] after 701 clocks, inverted 1; the chain file gives 702, inverted 0``
   * - ``tests/xcheck.sh``
     - RTL: ``pfc_xoff`` not reset
     - ``XCHECK unknown at 2000: ... pfc_xoff has x: 1``
   * - ``tests/xcheck.sh``
     - RTL: ``ahb_hresp`` not reset
     - ``XCHECK unknown at 4000: ahb_hreadyout 1 ahb_hresp x``
   * - ``tests/check_floorplan.tcl``
     - Column I1 moved to 10 um from the west core edge
     - ``FAIL u_iport.u_bank0.u_macro lies 10.00 um from the west core edge, at least 15``
   * - ``tests/check_floorplan.tcl``
     - ``u_headroom.u_bank2`` mirrored
     - ``FAIL u_headroom.u_bank2.u_macro in column I2 is R0 (MY)``
   * - ``tests/check_floorplan.tcl``
     - ``rel_credit`` moved to the west edge
     - ``FAIL 724 signal pins on their edges by prefix (misplaced: rel_credit)``
   * - ``tests/check_floorplan.tcl``
     - Spare buffers added, 3% of the core area
     - ``FAIL starting utilisation 54.98% (...) within 52 +- 1%``
   * - ``tests/check_floorplan.tcl``
     - Signal routing allowed up to M8
     - ``FAIL signal routing ends at routing level 8, M7 or below``
   * - ``tests/check_floorplan.tcl``
     - Scan input of flop 350 of chain 4 left open
     - ``FAIL chain 4 forks or breaks after pfc_xoff\[153\]$_SDFFE_PN0P_ (0 successors)``
   * - ``tests/check_floorplan.tcl``
     - Chain 3 ends on a synchroniser's first stage
     - ``FAIL chain 3 does not end on a synchroniser's first stage (u_bridge.u_request_sync.first_stage$_DFF_P_)``
   * - ``tests/check_floorplan.tcl``
     - Scan enable of flop 200 of chain 6 taken from ``test_mode``
     - ``FAIL every scan flop takes SE from scan_en (...)``
   * - ``tests/check_slvt.tcl``
     - LVT cells swapped to SLVT until the share is one cell over 25%
     - ``FAIL SLVT is 25.00% of 49156 cells, above the limit of 25%``
   * - ``tests/check_correlation.tcl``
     - Sign-off setup slack set 30 ps below global route in ``report.json``
     - ``FAIL global-route setup slack is +30.0 ps from sign-off, limit 25 ps``
   * - ``tests/check_correlation.tcl``
     - M4 capacitance estimate 25% high
     - ``FAIL M4 pre-route R +0.2% and C +26.6% against extraction, limit 10%``
   * - ``tests/check_views.py``
     - ``rel_credit`` moved 0.192 um along its edge in the LEF
     - ``FAIL pin rel_credit: LEF OUTPUT [...88.032...], database OUTPUT [...87.84...]``
   * - ``tests/check_views.py``
     - Setup uncertainty of ``clk`` 5 ps above sign-off's in the plain SDC
     - ``FAIL func ss worst setup: view netlist, SPEF and SDC +6.66 ps, sign-off +11.66 ps``

A case counts only if the check exits nonzero, prints the expected message and prints no failure that the fault does not explain. A pass, another failure, a bad input that can't be derived or a time-out fails the target, and each of these was fed to ``tests/negative.sh`` once and rejected.

Weakness found and mended
=========================

The scan shift bench compared each flop with its expected bit once, after the last shift. Two swapped flops that held equal bits then passed: with that bench the swap of positions 301 and 302 of chain 2 gave ``SCAN SHIFT PASS: 9 chains``. The bench now compares every flop after each of the last 101 shifts, and the same swap fails after 704 bits. The good chain file still passes on all nine chains in the same simulation time.

Not covered
===========

The four-state bench checks from the second clock edge inside reset, so the ``ahb_hresp`` case fails during reset; an unknown on the fabric side that outlasts reset was not planted. ``make stage-margins`` was seen to fail on a mismatched pair of databases, a cut SPEF, a missing input, a corrupted intermediate line and another run's global-route report, outside this target. The cases ran on route-2's results only. ``check-negative`` is not part of CI, whose time it would double.
