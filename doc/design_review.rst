=============================
Design review: saddleback-bac
=============================

The plan of the block was worked through concrete cases before design work, and each fault that could be shown with a failing case was fixed in the plan, which is now the document "Specification: saddleback-bac". Rows R1 to R10 come from the first review of the plan, rows a to f from its second review, rows S1 onward from the cases worked while the specification was written, rows C1 to C6 from the closure of the layout after the first complete sign-off run (signoff-2), row C7 from the correlation of release 1.0, and rows R11 to R13 from the review of the plan for release 1.1. The last column names the testbench test (``test=NAME``) or the run that covers each row. Their results are kept in the run table, not here.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1
     - A PG holds 95 cells of shared use against a threshold of 100 and receives a 10-cell packet. The shared check fails while XOFF is still clear, so the packet is dropped. Shared use never reaches the threshold, XOFF never sets, and the lossless class drops where it should pause.
     - High
     - A packet that fails the PG's shared check goes to headroom, and the same slot sets XOFF.
     - test=pfc
   * - R2
     - With alpha 1/16 the threshold is 15, and the XON offset is 16. A paused PG drains to zero and still fails "0 < 15 - 16", so XOFF stays set. The PG gets no further slot and stays paused after the congestion has gone.
     - High
     - XOFF clears when no headroom is in use and shared use is at most the threshold less the offset, taken as 0 when negative. The last release of a PG always clears it.
     - test=pfc
   * - R3
     - With the use, the free space and a threshold table each in its own register, slot m misses the charges of slots m-1 to m-4, so its free space is four cycles old against a limit of two.
     - High
     - Use counts load in stage W, and the alpha shift and selection are done in stage R, so slot m sees every charge up to slot m-3. The pool check adds the charges of slots m-1 and m-2 to the use.
     - test=pools
   * - R4
     - Slot 0 raises the watermark of queue 5 to 100. Slot 2, a release on queue 5, read the old watermark 90 and writes back 95 over 100. A watermark read in slot r is undone in the same way by an update in slot r+2.
     - High
     - Every field is forwarded over the three older slots, the watermark included, and a watermark read counts as a write.
     - test=forwarding
   * - R5
     - A release clears XOFF in stage W of slot 1, but the admission of slot 2 on the same PG is decided a cycle earlier with the old XOFF, so it is sent to headroom or dropped.
     - High
     - The next XOFF is computed in stage X and forwarded with the PG entry.
     - test=forwarding
   * - R6
     - After a reset of the core alone, the queue manager keeps its 16 credits while the block issues 16 more, so the FIFO overflows. Releases of packets admitted before the reset debit zeroed counts, which wrap to about 1,048,571.
     - High
     - ``rst_n`` resets the partition's whole core domain, queue manager included. Every count saturates at zero with a sticky status bit, and a release that finds the FIFO full is discarded with a sticky bit.
     - test=core_reset
   * - R7
     - With two-flop reset synchronisers in each domain, an AHB transfer in the first ``hclk`` cycle after ``hresetn`` ends completes OKAY without effect, and the first two admission requests after ``rst_n`` get no decision.
     - High
     - Each reset is a synchronous reset used directly in its own domain, and reaches the other domain only through a synchroniser.
     - test=core_reset, test=fabric_reset
   * - R8
     - The ``hclk`` half of the bridge is reset by the synchronised ``rst_n``, so a transfer that is waiting when ``rst_n`` is asserted either completes OKAY with its write lost or waits for ever.
     - Medium
     - The slave's protocol state is reset only by ``hresetn``, and a transfer that is waiting when ``rst_n`` is asserted ends with ERROR.
     - test=core_reset
   * - R9
     - With ``scan_en`` and ``test_mode`` at 1, OpenSTA passes no edge through the ASAP7 clock gates, so the flow never repairs the chain links of gated registers. Sign-off times them at FF, where about 30 ps of skew meets about 23 ps of allowed skew.
     - High
     - The flow's own constraints leave ``scan_en`` and ``test_mode`` free and repair shift hold after the clock tree. The sign-off constraints of each mode keep the case values.
     - signoff run in mode shift, hold at FF
   * - R10
     - At 5,500 um2 of cells the 3:2 core is 174.5 um tall, and a 168 um profile column with a 10 um PFC strip needs 178 um. Sizing with plain flops before the scan swap takes about 437 um2 off and shortens the core to about 171 um.
     - High
     - Columns are rebalanced to at most 162.4 um, the core is sized with scan flops counted, the strip is 8 um, and a floorplan check tests that the tallest column, its halo and the strip fit.
     - floorplan check in CI (tests/check_floorplan.tcl)
   * - a
     - A limit check on a difference that saturates at zero admits too much. With a PG minimum guarantee of 0, stage R gives max(0 - 10, 0) = 0 for a 10-cell packet, and stage X finds the use of 0 within it, so 10 cells enter an account that guarantees none. A queue with a threshold of 5 takes a 100-cell packet into an empty shared account in the same way.
     - High
     - Every check compares use plus cells with the limit exactly. A stage-R subtraction keeps its borrow as a "does not fit" bit for the minimum, shared, headroom, port and pool checks, and a guarantee of 0 admits nothing.
     - test=pools
   * - b
     - A PG with no use receives a packet while its pool is full and its headroom guarantee and the headroom pool are exhausted. The packet reaches the headroom step, sets XOFF and is dropped. The PG holds no cells, so no release ever re-evaluates it, and it stays paused.
     - High
     - XOFF is cleared whenever PG minimum, PG shared, headroom minimum and headroom shared use are all zero after the slot, and this overrides the set.
     - test=pfc
   * - c
     - A reset that enters the other domain without synchronisation clears the bridge flops there at any point of a clock cycle. The acknowledge synchroniser and the slave's toggle compare can then disagree for one ``hclk`` cycle, and a waiting write completes OKAY although the core never performed it. ASAP7 scan flops have no asynchronous reset for the usual synchroniser either.
     - High
     - ``rst_n`` passes into the ``hclk`` domain through three plain flops, which synchronise both its assertion and its release, before any running logic there uses it. ``hresetn`` does not cross at all, because clearing the core's acknowledge toggle while the request toggle keeps its value would replay the last access. The held address and data of the bridge are not reset, because they are read only after a toggle.
     - test=both_resets, test=fabric_reset
   * - d
     - Without a functional input delay, ``rst_n`` and ``hresetn`` are unconstrained, so the release can reach a far flop one cycle after a near one. The request register then leaves reset an edge before the decision pipeline, and the first request after ``rst_n`` loses its decision.
     - Medium
     - Both resets carry functional input delays of half a period, ``rst_n`` 588 ps after ``clk`` and ``hresetn`` 1,250 ps after ``hclk``, which leaves 553 ps and 1,175 ps to reach every flop in one cycle.
     - signoff timing, func mode, rst_n and hresetn input delays
   * - e
     - With a single code for headroom, a release cannot tell the headroom guarantee from the headroom pool. A packet charged to the headroom minimum and then released from headroom shared leaves the minimum use stuck and drives the headroom pool use below zero.
     - High
     - The ingress charge has 2 bits, PG minimum, PG shared, headroom minimum and headroom shared, and a release credits exactly the account that its admission charged.
     - test=pfc, test=random
   * - f
     - A PG holds 500 cells of shared use in pool 0 when software moves it to pool 1. Its releases then credit pool 1, which saturates at zero, while pool 0 keeps 500 cells in use for ever. A pool number of 6 with 4 service pools charges a pool that does not exist.
     - Medium
     - Software must stop and drain a PG or queue before changing its pool field. The block refuses with ERROR, and writes nothing, a profile write that changes the pool field while the entry's shared use is nonzero or names a pool at or above ``SERVICE_POOLS``.
     - test=registers
   * - S1
     - The profile macros have a single port. A PG profile write in slot w is written at edge 4, the edge at which the admission of slot w+3 must read a PG profile from the same macro, so one of the two is lost.
     - High
     - The write lands at the first edge 1, from edge 4 of slot w on, of a slot that carries no admission, and that slot is made idle. Slots w+1 to w+3 use the old profile, as before.
     - test=registers
   * - S2
     - The headroom shared use is a 10-bit field, but the headroom pool size has 20 bits. With a headroom pool of 4,000 cells and a headroom guarantee of 0, nine 127-cell packets of one paused PG add up to 1,143 cells, and the field wraps to 119.
     - Medium
     - The headroom shared step also requires the PG's headroom shared use plus the cells to be at most 1,023.
     - test=pfc
   * - S3
     - A queue's shared use can reach the pool size of 1,048,575 cells while its minimum use holds 65,535, and an egress port's shared and minimum uses can add up to about 1,572,000. The 20-bit watermark of that sum wraps.
     - Low
     - Counter watermarks saturate at 2^20 - 1.
     - test=pools
   * - S4
     - There is one credit wire. The queue manager receives its first credit at edge t0+256 and sends a release that leaves the FIFO at edge t0+258, while the 16 initial credits are still being returned until t0+271. Two credits fall in one cycle and one is lost.
     - Medium
     - The block counts the credits it owes and returns one in every cycle in which the count is nonzero.
     - test=init
   * - S5
     - A pool of use 1,000 has its size written to 500. The use then exceeds the size until releases bring it down, so an assertion that use never exceeds size fails without any wrong decision. Slots w+1 and w+2 still decide with the old size.
     - Low
     - The invariant is stated against the size in force, and a size below the use sets a sticky status bit, makes the free space 0 and refuses shared charges to the pool.
     - test=pools
   * - S6
     - The ready bit of the status word can never be read as 0, because every access during initialisation gets ERROR, so the status word alone cannot show that the block is initialising.
     - Low
     - None in hardware. The specification states that a successful status read always shows ready, and that readiness is also seen from the first credit.
     - test=init
   * - S7
     - Before the first ``rst_n`` the registers hold any value. Started from all ones with traffic running, the headroom pool use plus the cells of an add overflows 20 bits, and the RTL's invariant assertions in the pool unit fire although no decision after a reset is wrong.
     - Low
     - None in hardware. The specification leaves the block undefined until its first ``rst_n``. The assertions are not qualified by a reset having been seen, so an RTL run from all ones that sends traffic before any reset stops on them. Netlist runs carry no assertions.
     - test=both_resets from all ones (fails on the assertion, listed)
   * - S8
     - Three drawn mutants survive the bench: the read enable of the egress port engine's banks forced on, a queue bank written in a slot that changes no entry, with the value that the bank already holds, and the write clock of one bank of the PG engine inverted, which forwarding hides. A sum bit of the headroom release arithmetic stuck at 1 is proved equivalent by the command in runs bench-2 and release-7; a run of the command in which that proof did not hold counted it as a fourth survivor.
     - Low
     - None. Each is argued from the RTL, not by a proof or a run, to change nothing seen at the ports (run record bench-2). The bars of the mutant check are met: 27 of 30 and 20 of 20 in bench-2, and 26 of 30 with the sum bit counted as a survivor.
     - signoff mutants
   * - C1
     - Placement's gain buffering drove single ``BUFx24`` stages with 20 to 48 loads spread over about 100 x 70 um. Routed, their far loads reached 430 ps of slew against 320 ps, and the ECO's ``repair_design`` judged them by the placement estimate, not by the extracted parasitics, so 8 pins stayed up to 341 ps at sign-off.
     - High
     - Every repair stage keeps a net to 20 loads (flow constraints) and placement bounds wires to 100 um. The ECO finds the loads over 90% of the limit on the extracted parasitics and puts them behind a buffer of their own before ``repair_design``; since the ECO repairs in rounds on extracted parasitics, the share is now 98% (release-2).
     - route-3 and signoff-3: one pin over the limit after routing (335 ps) where route-2 had 29; after the ECO, 0 pins over in every mode and corner (worst 284.3 ps at SS)
   * - C2
     - The initialiser's ready flop reached all 18 macros through nine ``BUFx24`` stages (route-2's worst routed path, -10.8 ps), and ``rst_n`` reached its 976 loads through five gain stages with 44 loads on the last (signoff-2's worst path, +11.7 ps).
     - Medium
     - Six copies of the ready flop, one for each memory engine, and balanced trees for ``rst_n``, its inverse and each copy, built in placement with 16 loads a leaf and 16 branches a level.
     - bench, mutants, coverage; route-3, where neither path is among the 20 worst extracted endpoints
   * - C3
     - Global route read 25.0 ps more setup slack than the extracted routed block before the ECO, at the requirement's bound, and the bound was met against sign-off only because the ECO repaired the difference.
     - Medium
     - The worst paths were compared stage by stage between the two estimates (correlation record), and the pre-ECO difference of every run is recorded beside the post-ECO one.
     - tests/path_correlation.tcl on route-2 and route-3, tests/stage_margins.tcl on route-3. Open after three attempts: route-3's trees for the reset and ready nets left it 33.4 ps apart, on chains that gain buffering builds on the register selects (correlation record, section Route-3: the chains on the register selects). A tree for every net over 20 loads crashed the clock-tree stage. Trees for the 20 nets of 140 loads or more (place-5) took the chains off every endpoint under 50 ps, but global route then missed by 16.7 ps on the reset paths, so it was not routed. The best figure stays route-2's 25.0 ps; release-2 and release-3 repeat route-3's 33.4 ps. The ECO's swaps to SLVT twins on the extracted block cover the difference there: -33.3 ps to +0.2 ps, and global route against sign-off 0.7 ps apart after the ECO (release-2)
   * - C4
     - The ECO removed every filler and decap and placed them again, so its detailed route began at 2,106 violations and took 1 h 43 min for 35 cells.
     - Medium
     - Fill is removed only within 3 um and one row of each new or resized cell, and the rest stays locked around the legaliser. The clock-tree stage names its buffers apart from their nets. The detailed route holds every routed net, routes only the changed ones, and runs each attempt in an OpenROAD session of its own. A round first swaps the cells of failing paths to their SLVT twins, which changes no placement or routing, and places and routes only what is left.
     - route-3: 932 violations after a whole-die pass. eco-2: the held-net route of 68 changed nets took 16 min to 3 violations; a second route in the same session stopped with DRT-0218. eco-3: attempts in new sessions left 1 to 6 violations in the crowded register selects however the nets there were treated. release-2 and release-3: 96 swaps and one split buffer, 2 nets rerouted to 0 violations, the whole ECO in 8 min 10 s
   * - C5
     - The clock-tree stage inserted 2,929 hold buffers, mostly on scan links between neighbours on different clock-tree leaves, whose skew exceeded the 30 ps clock-to-output at FF less the scan input's hold time and the 8 ps uncertainty.
     - Low
     - Once the tree is built, each chain is ordered by clock-tree leaf, with its ends and synchronisers kept, and hold is repaired after.
     - cts-4 (618 hold buffers, 326 um2, against 2,929 and 550 um2); scan shift on the grt-3 netlist
   * - C6
     - The stage margins of the correlation record had to hold with the changes above, so that setup at SS and hold at SS and FF stay positive in both modes.
     - Medium
     - The margins are measured again on the new run and the record brought up to it.
     - tests/stage_margins.tcl on route-3, whose databases up to detailed routing release-2 and release-3 repeat exactly (correlation record, section Stage margins). release-3 (as release-2) at sign-off: setup +0.9 ps at SS and hold +7.9 ps at FF and +21.1 ps at SS in both modes, positive, but the setup figure leaves no margin beyond the requirement
   * - C7
     - The pre-route capacitance requirement (within 10% of extraction, M2 to M7) was judged by a least-squares fit of net totals to lengths per layer, which reported M4 10.7% below extraction on route-3, release-2 and release-3. Each layer's share of the extraction, measured without a fit, shows that the fit misreads layers by up to 17%: M4 is 8.6% above extraction on release-3, and release 1.0's estimate misses M7 instead (+15.2% on release-3; route-2 misses M4 by +11.7%). The estimate assumes wires on both neighbouring layers all along and reads high where they are sparse.
     - Medium
     - The correlation check measures the shares (commit 724996c; the known cases of ``tests/probes/rc_cases.tcl`` agree with the rules' tables within 0.03%). An estimate from the shares of route-2 and release-3 (commit 724996c) met every layer within 7.4% on a new layout, and the estimate is now the block's calibration file (commit 108c6da), which the kit generator takes only while the kit's extraction rules are those it was measured against. Release-6 met every layer within 5.8%.
     - release-3's final database with the check of 724996c (M7 +15.2%, a miss); release-4 (every layer within 7.4%; sign-off failed: setup -7.1 ps, 64 routing and 21 DRC spacing markers on ECO-rerouted nets); release-6 (every layer within 5.8%, M7 +5.8%); kit-1 and the ``tests/negative.sh`` case ``kit_rules`` (the generator stops on rules with 10% more M4 capacitance)
   * - R11
     - The plan for release 1.1 took "1,927 of 1,928 global-route endpoints under 50 ps are reset paths" from place-5, a placement that was never routed. On route-3, release-3 and release-4 the worst class before the ECO is the port-limit and XOFF reads behind register selects of up to 906 loads (-22.5 to -33.3 ps extracted), which a change to the reset does not touch.
     - Medium
     - The setup endpoints under 30 ps were counted by class on release-3's and release-4's routed databases, before the ECO and at sign-off (``tests/probes/census.tcl``, record ``release-5.rst``). The reset paths into the configuration registers held 1,128 and 1,818 of them and the worst sign-off path of both runs; the reads were the worst class before the ECO. After the change the reads stay the worst class at global route.
     - grt-4 (the reads at +48.0 ps, worst; no reset path of the configuration registers among the 20 worst); release-5 before the ECO: 15 endpoints under 30 ps (release-3 1,168, release-4 1,865), none a reset path into the configuration registers, the reads the worst class (-13.0 ps, repaired by 17 swaps to +21.1 ps). The run failed in the ECO's hold repair, so there is no sign-off census
   * - R12
     - The die is sized from the netlist at 52% and had about 37 um2 of cell area left below the outline goal's 21,460 um2, so copies of ``rst_n`` with a data mask for each group would leave the outline.
     - Medium
     - Nine copies, eight of 16 port limits each and one for the pool sizes, with no new gate: each copy drives the mask gates that its registers already had (one for each flop, 2,660 in all) and their clock-gate enables. One shared mask, as planned, removed 2,640 gates and gave a die of 20,673 um2, below the goal, in which macro column I1 no longer fit. The die was checked against the goal before the change landed: 119.232 x 178.848 um (21,324 um2).
     - grt-4 and release-5 (floorplan 51.95%); ``tests/check_floorplan.tcl`` in CI
   * - R13
     - On release-4 the ECO's last extraction read -0.28 ps and sign-off -7.06 ps on the same database, and the stage passed. A gate at 0 ps would pass a block that sign-off fails by about 6 ps, four hours later.
     - High
     - The difference was traced to the order in which the ECO's session read its inputs: the port budgets take the register nearest the mean clock arrival as reference when the SDC is read, and the ECO read the SDC before the SPEF, so it took a register clocked 6.8 ps earlier than sign-off's. The SDC now follows the SPEF, and release-4's ECO result reads -7.06 ps as sign-off does. The stage fails (FLW-63) when its last extraction misses the acceptance figures, also after a round that changed no cell, and prints the extracted figures. It accepts setup at +1.0 ps and hold at +5 ps at FF; an acceptance of +7.9 ps stopped release-5 in a hold repair that could not be legalised. The held nets' router patches are now fixed shapes to the ECO's route, which removed the end-of-line faults, but the router still does not check corner spacing against held nets: a 121-net reroute of release-4 left 118 corner-spacing markers (eco-4). That part stays open.
     - eco-4; ``tests/negative.sh`` case ``eco_acceptance`` (every capacitance doubled: -538.64 ps, FLW-63 on release-4's routed block); release-5, whose ECO read the extracted block with the SDC after the SPEF and stopped when its hold repair could not be legalised (DPL-0036), before sign-off; eco-5 (release-5's routed block, release 1.0's hold acceptance), whose ECO read +21.92 ps setup and +6.06 ps hold and sign-off the same, with routing and DRC clean after a 4-net reroute; release-6, the same result from a clean run
