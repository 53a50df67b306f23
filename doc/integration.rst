=================================
Integration notes: saddleback-bac
=================================

The block is delivered as one hardened macro, ``bac``, of 119.016 x 178.524 um, for each of the four traffic-manager partitions of the switch. The ports, registers and their timing are given in the document "Interface: saddleback-bac", and the function in the document "Specification: saddleback-bac". These notes give what the chip level needs to place, power, clock, time and test the block. Every figure names the run that made it. Run route-2 is the routed and ECO'd database, and signoff-2 is the sign-off run on it.

Views
=====

``make handoff`` writes the views from the final database (``build/pnr/6_final.odb``) into ``build/handoff/``. The make variables ``PNR_DIR`` and ``HANDOFF_DIR`` name another database folder and output folder. The views are built, never committed.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Contents
   * - ``bac.gds``
     - The layout, streamed with the platform's layer map and the cells' layouts merged. The SRAM macros stay empty, as the kit ships no layout for them.
   * - ``bac.lef``
     - The abstract: signal pins on M4 and M5 at the edges, supply pins on M9, and obstructions over the whole outline on M1 to M8.
   * - ``bac.v``
     - The final netlist, with scan stitched, without tap, decap and filler cells.
   * - ``bac_ss.spef``, ``bac_ff.spef``
     - The extracted parasitics. The platform has one set of extraction rules, so the two files are the same extraction.
   * - ``bac_ss.lib``, ``bac_ff.lib``
     - Timing models for setup and hold checks and for the late output delays, each written in a session with that corner alone.
   * - ``bac_ss_min.lib``, ``bac_ff_min.lib``
     - The same models with the early output delays, to be read as the ``-min`` library of the corner.
   * - ``bac_func_ss.sdc``, ``bac_func_ff.sdc``, ``bac_shift_ss.sdc``, ``bac_shift_ff.sdc``
     - The constraints of each mode, plain SDC with the clock arrivals of the corner written into the port delays.
   * - ``liberty/``
     - The kit's sequential Liberty files of each corner, with the condition on the ICG arcs removed (see `Test`_).

The views are used as follows.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Use
     - Views
   * - Chip placement and routing
     - ``bac.lef``, and ``bac.gds`` for the merged layout.
   * - Chip timing with the model, setup
     - ``bac_ss.lib`` with the chip's SS Liberty, and ``bac_ff.lib`` at FF.
   * - Chip timing with the model, hold
     - ``bac_ff.lib`` and ``bac_ff_min.lib`` at FF (``read_liberty -corner ff -max`` and ``-min``), and likewise at SS.
   * - Flat chip timing
     - ``bac.v`` and ``bac_ss.spef`` or ``bac_ff.spef`` for each copy (``read_spef -path``), with the kit's Liberty of the corner.
   * - Block timing as sign-off read it
     - ``bac.v``, the SPEF and the SDC of the mode and corner, with the kit's Liberty and ``liberty/``.

No TT view is delivered. Sign-off timed TT as well (+97.6 ps setup and +16.3 ps hold in ``func``, signoff-2).

Placement and pins
==================

The outline is 119.016 x 178.524 um, and its rows start 1.080 um inside every edge. The west edge carries only the admission ports, the east edge the release ports, the north edge the 512 ``pfc_xoff`` outputs, and the south edge the AHB-Lite port in its west part and the clocks, resets and scan ports at the middle. Every pin is 0.084 um deep, 0.024 um wide, and lies on M4 (west and east) or M5 (north and south). Positions along an edge follow the placement of the registers behind the pins, so a bus is not in index order. The exact rectangle of each pin is in ``bac.lef``.

.. pin table begin
.. pin table end

The partition should place the ingress pipeline's last register and first receiving register close to the west edge of the block, because the admission ports leave 765 ps outside the block (see `Port budgets`_).

Keep-outs and halo
------------------

The abstract obstructs M1 to M8 over the whole outline, so no wire of the chip may cross the block below M9, and every signal pin must be reached from outside the outline along its own layer. M9 carries only the supply straps, which are pins, and the chip may use M9 between them. The block needs no halo for its own sake, because no cell of the block stands within 1.080 um of its outline. The chip's own rules decide the placement halo around it (taps, rail ends and room to fan out the 512 north pins on M5).

The block may be placed in R0 or MX (flipped north to south). MY and R180 put the admission ports on the east side of the block.

Power
=====

The supply pins are the block's M9 straps, which run north to south from y = 1.071 to 177.399 um. Each strap is 0.544 um wide. The straps of one net stand 5.4 um apart, and VDD and VSS alternate every 2.7 um. The first strap from the west is VSS, centred 3.080 um from the west edge (2.0 um from the core edge, the offset in the grid script), and the first VDD strap is centred at 5.780 um. There are 22 VSS and 21 VDD straps. The chip's M9 grid must run over the block on exactly these straps, or the chip must land its supply on them from the Pad layer through V9.

The block has no M8 straps. M8 holds only the landing pads of the via stacks from the M6 straps up to M9 (0.510 x 0.260 um under each crossing), and the obstruction keeps the chip's M8 off the block. In MX the straps keep their x positions. In MY they move, and the first VSS strap is then centred 2.536 um from the new west edge.

The static drop inside the block, with every M9 strap held ideal, is VDD 0.99% (6.96 mV) and VSS 0.97% (6.81 mV), both at ``u_eport.u_bank0.u_macro`` (signoff-2). The limit is 2.5% on each rail for the block and the chip together, because the drops add. The chip's grid and bumps may therefore drop at most 1.51% (VDD) and 1.53% (VSS) at the straps of each copy. The block's power is 140.1 mW at TT on the bench's workload, with 125.6 mW of it in the macros (signoff-2). The macro figure is an estimate from their views and the specification's full-load power of 3 mW for each 1R1W macro and 2 mW for each single-port macro, which the drop figure rests on too.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Pin capacitance
   * - ``clk``
     - ``func``
     - 1.176 ns (850 MHz)
     - 35 ps
     - 8 ps
     - 16.38 fF
   * - ``hclk``
     - ``func``
     - 2.5 ns (400 MHz)
     - 75 ps
     - 8 ps
     - 5.26 fF
   * - ``clk``, ``hclk``
     - ``shift``
     - 10 ns (100 MHz)
     - 35 ps, 75 ps
     - 8 ps
     -

``clk`` and ``hclk`` are asynchronous. Every path between them inside the block ends on a synchroniser or on data that a synchronised handshake holds, and the block's constraints bound each such path to one core period. The chip needs no constraint between the two clocks for this block.

The port budgets count from the clock arrival at the register that sign-off takes as the mean of each clock. That register and its arrival after the clock pin (the clock edge at the pin is 0) are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Register
     - Late arrival
     - Early arrival
   * - ``clk``
     - SS
     - ``u_iport.u_entry.x_mark_memory[16]$_DFF_P_``
     - 358.2 ps
     - 313.9 ps
   * - ``hclk``
     - SS
     - ``u_bridge.core_reset_n_stage3$_DFF_P_``
     - 153.3 ps
     - 132.9 ps
   * - ``clk``
     - FF
     - ``u_registers.issued$_SDFF_PN0_``
     - 206.8 ps
     - 182.1 ps
   * - ``hclk``
     - FF
     - ``u_bridge.u_ahb_slave.state[1]$_DFF_P_``
     - 89.4 ps
     - 78.2 ps

The arrivals are those of route-2 with ``BUFx2_ASAP7_75t_L`` driving the clock pins, and they include that driver (46.5 ps late and 40.6 ps early for ``clk`` at SS). The chip's clock tree should deliver ``clk`` and ``hclk`` to the block's pins so that the block's registers and the chip's registers that talk to them are balanced, with the block's insertion delay taken from these arrivals or from the clock-tree figures of the timing model.

``rst_n`` and ``hresetn`` are synchronous resets of their own domains, active low, asserted at any time and released synchronously to their clock. The chip must drive each from a registered reset distribution of its partition.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Arrival at the pin after the clock edge
     - Left inside the block
     - Worst slack (signoff-2)
   * - ``rst_n``
     - 32 ``clk`` cycles (37.6 ns)
     - at most 588 ps
     - 553 ps, to every flop of the core domain
     - setup +11.7 ps at SS (to ``reg_done``), hold +91.4 ps at FF
   * - ``hresetn``
     - 16 ``hclk`` cycles (40 ns)
     - at most 1,250 ps
     - 1,175 ps, to every flop of the fabric domain
     - setup +815.4 ps at SS, hold +33.3 ps at FF

``rst_n`` is the block's tightest input. Its 553 ps inside the block are spent on the buffer tree that reaches every core flop, and the 588 ps outside must include the chip's reset register and wire to the pin. The partition must reset the ingress pipeline and the queue manager together with ``rst_n``, because the block issues 16 release credits after every reset.

Port budgets
============

Each port carries an input or output delay outside the block, counted from the clock arrival at the register of `Clocks and resets`_. The plain SDC writes each delay as a value from the clock edge at the pin, with that arrival added to an input delay and taken from an output delay (late arrival for ``-max``, early for ``-min``). Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output is loaded with 4 fF. The slack is the worst of the port group in ``func`` on the view netlist and SPEF with the plain SDC, which gives sign-off's figures (route-2, signoff-2). Hold slack is on top of the 8 ps hold uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 14 14 15 15

   * - Ports
     - Clock
     - External delay
     - ``-max`` in the SDC, SS
     - ``-max`` in the SDC, FF
     - Setup slack, SS
     - Hold slack, FF
   * - ``adm_req_valid``, ``adm_req_data`` (in)
     - ``clk``
     - 765 ps
     - 1,123.25 ps
     - 971.85 ps
     - +93.6 ps
     - +30.6 ps
   * - ``adm_dec_valid``, ``adm_dec_data`` (out)
     - ``clk``
     - 765 ps
     - 406.75 ps
     - 558.15 ps
     - +230.5 ps
     - +45.7 ps
   * - ``rel_valid``, ``rel_data`` (in)
     - ``clk``
     - 588 ps
     - 946.25 ps
     - 794.85 ps
     - +86.5 ps
     - +16.2 ps
   * - ``rel_credit`` (out)
     - ``clk``
     - 588 ps
     - 229.75 ps
     - 381.15 ps
     - +421.8 ps
     - +52.7 ps
   * - ``pfc_xoff`` (out)
     - ``clk``
     - 470 ps
     - 111.75 ps
     - 263.15 ps
     - +409.9 ps
     - +38.0 ps
   * - ``ahb_*`` (in)
     - ``hclk``
     - 1,125 ps
     - 1,278.29 ps
     - 1,214.37 ps
     - +913.4 ps
     - +24.3 ps
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp`` (out)
     - ``hclk``
     - 1,125 ps
     - 971.71 ps
     - 1,035.63 ps
     - +1,168.0 ps
     - +38.8 ps
   * - ``rst_n`` (in)
     - ``clk``
     - 588 ps
     - 946.25 ps
     - 794.85 ps
     - +11.7 ps
     - +91.4 ps
   * - ``hresetn`` (in)
     - ``hclk``
     - 1,250 ps
     - 1,403.29 ps
     - 1,339.37 ps
     - +815.4 ps
     - +33.3 ps
   * - ``scan_in[7:0]`` (in)
     - ``clk``
     - 588 ps
     - 946.25 ps
     - 794.85 ps
     - +289.1 ps
     - +19.1 ps
   * - ``scan_out[7:0]`` (out)
     - ``clk``
     - 588 ps
     - 229.75 ps
     - 381.15 ps
     - +393.4 ps
     - +33.0 ps
   * - ``scan_in[8]`` (in)
     - ``hclk``
     - 1,250 ps
     - 1,403.29 ps
     - 1,339.37 ps
     - +1,008.0 ps
     - +34.1 ps
   * - ``scan_out[8]`` (out)
     - ``hclk``
     - 1,250 ps
     - 96.71 ps
     - 160.63 ps
     - +1,073.0 ps
     - +39.0 ps

The ``-min`` delays are 0 outside the block, so an input carries the early arrival (313.86 ps for ``clk`` and 132.90 ps for ``hclk`` at SS, 182.13 ps and 78.19 ps at FF) and an output its negative. In ``shift`` every port has 4.0 ns of input and output delay. ``scan_en`` and ``test_mode`` are held by case analysis in both modes and carry no delay. Nine inputs reach no register and are not timed: ``adm_req_data[39:35]``, ``rel_data[29:28]``, ``ahb_hprot``, ``ahb_hmastlock`` and ``ahb_htrans[0]``.

Timing models
-------------

The models are written by OpenSTA's ``write_timing_model`` with the port drivers removed and each input at the transition that its sign-off driver gives it (109.5 ps rising at ``clk`` at SS), since the chip times its own driver into the pin capacitance. ``write_timing_model`` leaves out the timing derates: on route-2 its setup and hold arcs were up to 42 ps optimistic on the inputs (130 ps on the arc of ``rst_n`` to ``hclk``), and its one delay for each output was up to 65 ps optimistic for hold at SS. Every arc is therefore fitted after writing. Each port's worst setup and hold slack is taken on the full netlist under the constraints' drivers and loads, the same port is timed through the model with the plain SDC, and the arc is moved by the difference. An output's delay table moves as a whole, so that its slope with load is the one that ``write_timing_model`` found. The late delays go into ``bac_CORNER.lib`` and the early ones into ``bac_CORNER_min.lib``.

The conditions under which the models give sign-off's figures are these, and the chip must keep them or allow for the difference:

- The models hold the block's own 5% on-chip variation and the 10% derate of the macros. The chip must set the derate of every ``bac`` instance to 1 (``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0`` on the instances), or the output delays are derated twice.
- Setup and hold arcs are scalars. They hold for the input transitions of the sign-off drivers, and a slower transition at a pin adds delay that the model does not show.
- The arcs are fitted with ``BUFx2_ASAP7_75t_L`` driving every input and 4 fF on every output. The chip's driver and load are timed by the chip, but the arcs do not follow a change of transition.
- The arc of ``rst_n`` to ``hclk`` is the path into the reset synchroniser of the bridge. It is fitted to the block's bound of one core period (1,176 ps) and means nothing at a chip level that treats the two clocks as unrelated.
- The clock-tree figures of the clock pins (``min_clock_tree_path``, ``max_clock_tree_path``) are those that ``write_timing_model`` measured, without derates.

Test
====

Scan has nine chains, eight on ``clk`` and one on ``hclk``, with their own ports on the south edge. ``scan_en`` selects the chains and ``test_mode`` holds every clock gate open. Both must be 0 in functional operation and 1 in shift, which runs both clocks at 10 ns. No chain ends on a synchroniser's first stage. The chains are those of route-2:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - In, out
     - Output against input
   * - 0, 2 to 7
     - ``clk``
     - 702 each
     - ``scan_in[n]``, ``scan_out[n]``
     - same value
   * - 1
     - ``clk``
     - 703
     - ``scan_in[1]``, ``scan_out[1]``
     - inverted
   * - 8
     - ``hclk``
     - 110
     - ``scan_in[8]``, ``scan_out[8]``
     - same value

The order of the flops in each chain is in ``scan_chains.txt`` of the database folder. Chain 1 has an odd number of inverting links, so a bit shifted in at ``scan_in[1]`` leaves ``scan_out[1]`` inverted.

The kit's sequential Liberty gives the ICG cells a ``when`` condition on their clock arcs, and with ``SE`` held at 1 OpenSTA then passes no clock edge through them. In ``shift`` the registers behind clock gates are then untimed. Sign-off reads the cells without that condition, and so do the views' sessions, which write those copies to ``liberty/``. Chip timing in ``shift`` must read them in place of the kit's files. With the kit's files the worst shift hold at FF of route-2 read 8.7 ps instead of sign-off's 6.4 ps.

Four copies
===========

The four partitions use the same views. Each copy has its own pins, straps and chains, and no signal passes between copies. Each partition drives its own ``clk``, ``hclk``, ``rst_n`` and ``hresetn`` pins, and the AHB fabric and its clock may be common to all four. ``scan_en`` and ``test_mode`` may be shared by the copies, since neither is timed in ``func``. Each copy draws its own power, so the chip's drop at each copy's straps must stay within the share of `Power`_ on its own. A copy placed in MX keeps its timing views and its strap positions in x, and only its pins change edges.

View comparison
===============

``make check-views`` runs ``tests/check_views.py``, which compares the views with the database that they were written from and with sign-off's reports of that database, and fails on any difference beyond its stated tolerance, a missing file or an unread line. The run on the route-2 views against signoff-2's reports gave:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Comparison
     - Result (route-2, signoff-2)
   * - Abstract against the database
     - Same size. All 724 signal pins on the same edge, layer and rectangle (west M4 58, east M4 32, north M5 512, south M5 122). VDD (21 straps) and VSS (22 straps) on M9 as in the database, with no other shape on M9. Obstructions over the whole outline on M1 to M8, none over a supply pin.
   * - Plain SDC in a bare ``sta``
     - All four files read with no message, with the kit's Liberty and the view netlist.
   * - View netlist, SPEF and plain SDC against sign-off (tolerance 0.1 ps)
     - Worst setup and hold equal sign-off's in both modes at SS and FF (``func`` +11.66 and +28.10 ps at SS, +145.79 and +6.43 ps at FF). The reference registers equal sign-off's.
   * - Models against the view netlist and sign-off (tolerance 0.5 ps)
     - RESULT

A trial route of a test floorplan with the block and three cells reached pins on all four edges (``adm_req_valid`` and ``adm_dec_valid`` on the west, ``pfc_xoff[0]`` on the north, ``rel_credit`` to ``rel_valid`` on the east, ``ahb_hreadyout`` to ``ahb_hready`` on the south) with 0 violations after detailed routing, using the abstract of route-2. It was run once by hand and is not part of the checks.
