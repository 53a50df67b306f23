=================================
Integration notes: saddleback-bac
=================================

The block is delivered as one hardened macro, ``bac``, for each of the four traffic-manager partitions of the switch. The ports, registers and their timing are given in the document "Interface: saddleback-bac", and the function in the document "Specification: saddleback-bac". These notes give what the chip level needs to place, power, clock and time the block.

Views
=====

``make handoff`` writes the views into ``build/handoff/`` from the final database. They are built, never committed.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - ``bac.gds``
     - The layout, streamed with the platform's layer map, with the macros' and cells' layouts merged.
   * - ``bac.lef``
     - The abstract, with signal pins on M4 to M7 at the edges and supply pins on M9.
   * - ``bac_ss.lib``, ``bac_ff.lib``
     - Timing views, each written in a session with that corner alone, from an SDC without the port driver.
   * - ``bac.v``
     - The final netlist, with scan stitched.
   * - ``bac_ss.spef``, ``bac_ff.spef``
     - Extracted parasitics of the routed block.
   * - ``bac_func.sdc``, ``bac_shift.sdc``
     - The constraints of the two modes.

Placement and pins
==================

The west edge is a long side and carries only the admission ports, because their budgets leave about 400 ps inside the block. The ingress pipeline's last register and first receiving register should be placed within the same distance of the west edge on the other side. The release ports are on the east edge, the 512 PFC outputs along the whole north edge, and the AHB-Lite port in the south-west. The clock pins are at the middle of the south edge, with the resets and the scan ports beside them.

Clocks and resets
=================

``clk`` (850 MHz) and ``hclk`` (400 MHz) are asynchronous. Every path between them inside the block ends on a synchroniser or on data that a synchronised handshake holds, and the constraints bound each such path to one core period. The chip level needs no constraint between the two clocks for this block beyond its own.

``rst_n`` and ``hresetn`` are synchronous resets of their own domains. Each must arrive at the block within half a period of its clock (588 ps for ``rst_n``, 1,250 ps for ``hresetn``) from a registered reset distribution, and must be held for at least 32 ``clk`` cycles and 16 ``hclk`` cycles. The partition must reset the ingress pipeline and the queue manager together with ``rst_n``, since the block issues 16 release credits after every reset.

Port budgets
============

Each budget counts from the mean clock arrival at the block's registers. The block was timed with every input driven by ``BUFx2_ASAP7_75t_L`` and every output loaded with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Ports
     - Clock
     - Input and output delay outside the block in ``func``
   * - ``adm_*``
     - ``clk``
     - 765 ps
   * - ``rel_*``
     - ``clk``
     - 588 ps
   * - ``pfc_xoff``
     - ``clk``
     - 470 ps (output)
   * - ``ahb_*``
     - ``hclk``
     - 1,125 ps
   * - ``rst_n``, ``scan_*`` (chains 0 to 7)
     - ``clk``
     - 588 ps
   * - ``hresetn``, ``scan_*`` (chain 8)
     - ``hclk``
     - 1,250 ps

In mode ``shift`` both clocks run at 10 ns and every port has 4.0 ns of input and output delay.

Power
=====

The supply pins are the block's M9 straps, ``VDD`` and ``VSS``. M8 and M9 carry power only, and no signal of the block uses a layer above M7. The static drop inside the block is held to the 2.5% per rail of the requirements with 3 mW for each 1R1W macro and 2 mW for each single-port macro at full load. The chip's own grid and bumps add their drop on top of this, so the chip level must share out its budget with the block's figure in the run table.

Test
====

Scan has nine chains, eight on ``clk`` (``scan_in[7:0]`` to ``scan_out[7:0]``) and one on ``hclk`` (``scan_in[8]`` to ``scan_out[8]``). ``scan_en`` selects the chains and ``test_mode`` holds every clock gate open. Both must be 0 in functional operation. The chains end on no synchroniser's first stage.
