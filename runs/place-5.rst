=============================================
place-5: distribution trees for the wide nets
=============================================

Placement, clock tree and global route were run again on the scan database of route-3 (same netlist, same floorplan), with balanced trees for the 20 widest nets of the block in place of the gain chains that route-3 built on them. Detailed routing and extraction were not run.

Wide nets
=========

Once placement has removed synthesis' buffers, 20 nets driven inside the block have 140 loads or more, apart from the reset and the scan enable and clock-gate test nets, which have trees of their own. The table gives the buffer stages between each driver and its loads in route-3's placed database and in this one (``4_place.odb``, counted through every buffer).

.. list-table::
   :header-rows: 1

   * - Net
     - Loads
     - Driver
     - Source
     - Stages, route-3
     - Stages, place-5
   * - ``_12435_``, ``_12404_``, ``_12436_``, ``_12374_``, ``_12375_``
     - 906, 586, 387, 186, 147
     - ``NOR2`` and ``INV`` of the slot's queue index
     - selects of the egress port-limit read ``eport_limits[a_egress_port]`` into ``r_eport_limit``
     - 1 to 5, 1 to 5, 1 to 8, 1 to 3, 0 to 4
     - 2 to 4, 2, 2, 1 to 5, 1
   * - ``_12280_``, ``_12499_``, ``_12240_``, ``_12241_``, ``_11896_``, ``_11897_``
     - 688, 652, 345, 344, 195, 158
     - ``NAND2``, ``NOR2`` and ``INV`` of the slot's PG index
     - selects of the ingress port-limit read ``iport_limits[a_source_port]`` into ``r_iport_limit``, and of ``r_xoff``
     - 1 to 7, 0 to 7, 0 to 6, 1 to 11, 0 to 6, 0 to 8
     - 3 to 4, 2, 2, 2, 1 to 6, 1
   * - ``_05077_``, ``_11745_``
     - 226, 224
     - register ``_79558_`` (``QN``) and its inverter
     - bit 0 of the release FIFO's read pointer. Synthesis gave the read multiplexer ``entries[read_pointer]`` its own copy of ``read_pointer[0]``, which feeds ``a_pg`` and from there the port-limit selects
     - 1 to 8, 1 to 10
     - 1 to 2, 1
   * - ``_20761_``
     - 401
     - ``INV``
     - PG index bit into the PG banks' read address and ``u_headroom.r_upper_half``
     - 1 to 13
     - 3 to 5
   * - ``_09682_``
     - 199
     - ``INV`` of ``u_decision.x_release``
     - release select of the engines' write values
     - 1 to 11
     - 1 to 2
   * - ``_09690_``
     - 514
     - ``INV`` of ``u_decision.w_xoff``
     - XOFF update into the 512 ``pfc_xoff`` flops
     - 2 to 4
     - 3 to 4
   * - ``_16782_``, ``_16788_``, ``_16795_``, ``_16800_``
     - 182 to 184
     - ``NOR2`` and ``AND2`` of ``pfc_word``
     - selects of the register read data ``reg_rdata``
     - 1 to 6 each
     - 1 to 5, 3 to 8, 1 to 3, 1 to 4

The worst sign-off path of route-3 (-22.7 ps at ``r_iport_limit[13]``) runs through five ``BUFx24`` stages of ``_05077_``, and twelve of the 20 worst extracted endpoints are bits of ``r_iport_limit``, behind ``_05077_`` and the ingress selects. The 20 worst endpoints of route-3's global route are all reset paths from ``rst_n`` into the register write enables, on none of these nets.

Cause of the earlier loss
=========================

The trial that gave every net over 20 loads a tree (route-3, section Placement) closed at +11.9 ps. Its worst path, into ``r_xoff``, crossed the trees of ``_20760_`` and ``_20761_`` in series, and under each tree buffer ``repair_design`` had added ``BUFx24`` gain stages, four buffer stages for each net::

       1    2.4   17.0   45.4  701.7 v wide_tree_94_1_1/Y (BUFx2_ASAP7_75t_SL)
      16   36.4   31.6   38.3  740.0 v gain11051/Y (BUFx24_ASAP7_75t_L)
       1    9.0   21.6   40.5  780.5 v wide_tree_94_0_0/Y (BUFx6f_ASAP7_75t_L)
       8   15.7   18.1   41.0  821.5 v gain11018/Y (BUFx24_ASAP7_75t_L)

Gain buffering splits any driver whose pin load exceeds four times its input capacitance, and a tree buffer with 16 loads always does. The trees were therefore rebuilt as chains under each buffer. Nets of 21 to 139 loads also lost the gain chain's order, which keeps the most critical loads at the first stage, and the decision loop's forwarding selects (up to 124 loads) are among them.

Change
======

The block's ``distribution_trees`` gets a third kind, ``{wide 140 wide_tree}``, and placement gives a tree to every net that still has at least 140 loads once the other trees are built, except the nets of input port buffers and nets into clock gates. At 140 loads a gain chain of 20-load stages is seven stages long. The trees keep the existing leaf and branch settings (16 loads, ``BUFx4f`` and ``BUFx12f``). The wide trees and their roots are marked do-not-touch through the gain-buffered ``repair_design`` and released after it, and a second ``repair_design`` without gain then repairs their slew, capacitance and wire length. Setup repair sees them as ordinary nets. The reset and ready trees are not held, as before.

Placement lines (``build/pnr/4_place.log``)::

   distribution: _12435_ as wide_tree_12, 906 loads, 2 levels, 68 buffers
   distribution: _05077_ as wide_tree_0, 226 loads, 1 levels, 16 buffers
   [INFO RSZ-0038] Inserted 3888 buffers in 8659 nets.
   [INFO RSZ-0038] Inserted 59 buffers in 27 nets.
   [INFO RSZ-0094] Found 1989 endpoints with setup violations.
   place: 46495 cells, 105 slvt (0.2%)
   worst slack max 30.97

The 20 trees hold 622 buffers. Gain buffering inserted 3,888 buffers against route-3's 4,329, and the second pass 59. Ten of the wide nets now reach every load in one or two stages. On the others the extra stages are the second pass's ``wire`` and ``load_slew`` repeaters on the root net, between the driver and the tree's top buffers, for example on ``_16788_``::

   wire14411 (BUFx6f) wire14410 wire14409 wire14408 load_slew14407 load_slew14406 wire14405 wide_tree_16_0_12 (BUFx4f, 12 loads)

The driver there is a ``NOR2x1`` and the tree has one level, so the root net reaches 12 to 16 leaf buffers spread over the whole box of the net, and slew repair strings it into a chain of four to seven repeaters. The two-level trees have shorter roots, with two repeaters at most.

Results
=======

Figures are from the stage logs in ``build/pnr`` (``4_place.log``, ``5_cts.log``, ``5_1_grt.log``, ``5_1_grt_func.rpt``). Route-3's are from its record and its own stage logs.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - place-5
   * - Placement, setup WNS at SS
     - +30.8 ps
     - +31.0 ps
   * - Placement, cells and cell area
     - 46,275, 12,208 um2
     - 46,495, 12,121 um2
   * - Clock tree, before repair (setup, hold)
     - -158.9, -62.9 ps
     - -165.7, -57.6 ps
   * - Clock tree, hold endpoints and hold buffers
     - 689 and 618
     - 629 and 613
   * - Clock tree, repaired (setup, hold)
     - -4.9, +11.9 ps
     - +1.7, +11.7 ps
   * - Clock tree, cell area
     - 12,534 um2
     - 12,438 um2
   * - Global route, before repair (setup, hold)
     - -13.2, +10.7 ps
     - +0.2, +6.8 ps
   * - Global route, repaired, func at SS
     - +0.1 ps
     - -16.7 ps (flow SDC -28.7 ps, TNS -370.7 ps)
   * - Global route, hold at FF (func)
     - +10.7 ps
     - +5.1 ps (flow SDC +10.2 ps)
   * - Global route, overflow and wire length
     - 0, 601,000 um
     - 0, 568,368 um
   * - Global route, cell area
     - 12,557 um2
     - 12,495 um2

Placement gains 0.2 ps and 87 um2 of cell area with 220 more cells: the trees' 622 buffers, most of them ``BUFx4f``, take the place of 441 gain buffers. The worst placement endpoint is now a reset path from ``rst_n`` into the write enable of ``u_registers.eport_limits[4][3]`` (+31.0 ps), followed by the decision loop (``x_fit_by_use[0]``, +32.2 ps). The port-limit reads (``r_iport_limit`` and ``r_eport_limit``) are not among the 20 worst endpoints. The clock-tree stage ran its ``repair_design`` without the crash of the earlier trial and ended 6.6 ps better, with the same clock-gate enable (``_79467_/ENA``, from ``rst_n``) as its worst endpoint.

Global route ends worse than route-3. Its first estimate, before repair, read +0.2 ps against route-3's -13.2 ps, and repair (138 buffers inserted, 1,518 cells resized, 126 cloned) then left -28.7 ps with the flow SDC after legalisation and the incremental route. The 20 worst endpoints in func (``5_1_grt_func.rpt``) are all reset paths from ``rst_n``: the clock-gate enable ``_79467_/ENA`` at -16.7 ps and the write enables of ``u_registers.iport_limits[40]`` from -4.4 to +3.7 ps::

   _79467_/ENA (ICGx1_ASAP7_75t_L)      1312.08 1328.83  -16.74 (VIOLATED)
   u_registers.iport_limits[40][16]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1413.66 1418.02   -4.36 (VIOLATED)

The worst runs through the reset's inverse (``_31672_``), a gain buffer above and another below its tree buffer, and two ``OR3`` stages with gain buffers after each, into the gate's ``NAND2``. The launch counts from the registers' mean clock arrival (376.1 ps) while the gate's clock arrives at 222.1 ps. None of the wide nets is on these paths.

A scratch session on ``5_1_grt.odb`` listed every endpoint under 50 ps of setup slack in func at SS with its longest run of consecutive buffers after the launch. In route-3's global-routed database 16 of them were port-limit and XOFF reads (``r_eport_limit``, ``r_iport_limit``, ``r_xoff``, from +33.6 ps) with runs of five to nine stages on the wide nets (``_12499_``, ``_11897_``). Here none of those reads is under 50 ps. Of 1,928 endpoints under 50 ps, 1,927 are reset paths, whose longest runs (three to eight buffers) lie on the reset's inverse ``_31672_`` (1,064 endpoints), on the outputs of the reset's ``OR3`` stages ``_35194_`` (556) and ``_34763_`` (239) and on ``rst_n`` (27). The other endpoint is the address of ``u_profiles.u_queue_profile1`` (+38.5 ps, three stages on ``_12346_``, 86 loads).

Counting every run of three or more buffers on those paths, not only the longest, adds five more nets of the reset logic (5 to 20 endpoints each) and nothing else. No run of more than two buffer stages on one of the 20 wide nets remains on an endpoint under 50 ps at global route.

The select chains of closure class 3 are therefore gone from the near-critical paths, but global route misses by 16.7 ps in func on the reset paths, where route-3 met it by 0.1 ps. The reset and ready trees are not held through gain buffering, and their nets are still strung into three to eight buffer stages. This placement is not a candidate for routing as it stands, and its change is not part of the flow: the release is built from route-3's placement.

Not run or not checked
======================

Two earlier placements of this change were stopped before repair. The first also gave the scan enable a tree of 546 buffers, because the port buffer's net has no port on it. The second left out ``_05077_``, because the test for a port-driven net looked at every input of the driver, the register's clock pin too. The filter now names the port buffer cell, and the third run is the one recorded.

Holding the reset and ready trees through gain buffering, as the wide trees are held, was not tried. Hold at FF in func (+5.1 ps) is below the stage's hold margin of 10 ps and was not looked into.

The stages were run by their scripts with the Makefile's environment and thread counts, not by ``make grt``. The block configuration is an input of every layout stage's stamp, so make would have rerun the floorplan and scan stages as well. Detailed routing, extraction and sign-off were not run, so the question that closure class 3 asks, whether global route still reads these nets optimistic against extraction, is not answered by this run. Hold in the shift mode and the scan shift simulation were not checked.
