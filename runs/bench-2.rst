=======
bench-2
=======

The locked bench (``tb/bac_tb.sv``) with one new group in its ``registers`` run, on the RTL of commit a8d5230 (unchanged since), through the sign-off command's function checks. Run by hand on 2026-12-27 in a build folder of its own; no layout was built for it.

The change to the bench
=======================

Before "every writable register reads back", the ``registers`` run now writes a random value to each of the 64 ingress and 64 egress port limits, reads each of the 128 back against the model, and then writes 0 to all of them, so that the rest of the run starts from the limits it had before. Until then the run wrote and read back two port limits (``0x1004`` and ``0x11fc``), and the other runs set port limits only to open the ports that they use, so a fault in the decode of any other port limit went unseen by the bench.

Function checks
===============

``signoff run signoff/bac.toml --only lock,design,bench,coverage,mutants,faults -j 8``, sign-off command 1.6d:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 52 s
   PASS  coverage     3 of 3 items passed, 52 s
   PASS  mutants      2 of 2 items passed, 137 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 3 (all): rtl/bac_slot.sv:88: u_registers.a_register stuck at 1 in 'a_admission | a_register', in the logic of u_eport.a_read
           note: survivor 7 (all): rtl/bac_counter_engine.sv:61: u_queue.u_entry.w_write stuck at 1 in 'w_write & (w_index[8:7] == 2'd1)', in the logic of u_queue.u_bank1.write_enable
           note: survivor 22 (all): rtl/bac_regfile_128x64.sv:12: u_eport.u_entry.u_min.clk inverted at pin wclk of u_pg.u_bank0.u_macro
           note: control: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  faults       1 of 1 items passed, 8 s

The items of the report:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - all 12 runs ``BENCH PASS``
   * - coverage
     - lines 99.566% (459 of 461), branches 99.267% (271 of 273); not covered: ``rtl/bac_ahb_slave.sv`` lines 64 and 65, branches at lines 64 and 67
   * - mutants, all modules
     - 90% (at least 85): 27 of 30 caught, 1 other proved equivalent
   * - mutants, control logic
     - 100% (at least 70): 20 of 20 caught, 1 other proved equivalent
   * - faults
     - ``pool_use_borrow``: ``tests/pool_use.sh`` exited with 1 and printed the ingress use of pool 1 as 0 after the release

Of the mutants that the bench before this change let through:

- Mutant 25 (``rtl/bac_registers.sv`` line 359, bit 1 of the constant in ``index[5:0] == 6'(p)`` inverted, so that egress port limit 62 is decoded at index 60) is now caught, by run ``test=registers``.
- Mutant 9 (``rtl/bac_field_check.sv`` line 72, bit 7 of a sum in the release arithmetic of headroom use 2 stuck at 1) is ``equivalent`` in the mutant table: the command's sequential proof (ABC ``dprove``) gave "Networks are equivalent" in 2.1 s, within its 20 s CPU limit. It took the same verdict in the three earlier mutant runs on this machine, those of run record bench-1. Another run of the command at a8d5230, with the bench before this change, reported 25 of 30 caught with 0 proved equivalent, and counted mutant 9 among five survivors; why the proof did not hold there was not traced. Counted as a survivor, it would give 26 of 30 (86.7%) with this bench, still above the bar.
- Mutants 3, 7 and 22 survive, as before.

Gate-level runs
===============

``signoff run signoff/bac.toml --only gatesim -j 8``: all 12 runs pass on the synthesized netlist (``build/synth/bac.v`` of the same RTL), each from three random starts and from all ones. The item for the final netlist is an error, because no layout was built in this folder (``there is no file build/pnr/6_final.odb``). Run release-7 then built the layout of the same commit and passed all 12 runs on its final netlist too.

The surviving mutants
=====================

Why each leaves the ports unchanged is argued here from the RTL. It was not shown by a proof or by a run.

- Mutant 3 forces the read enable of the egress port engine's banks on in every cycle. The extra reads come in cycles that carry no action, in which ``a_write`` is 0, so the entry pipeline writes nothing back for them and no decision or register read takes their data; the banks have no side effect on a read.
- Mutant 7 writes bank 1 of the queue engine in every cycle in which the W stage's index lies in that bank, also when ``w_write`` is 0. Such a cycle belongs to a slot that reads an entry without changing it, such as a register read, and the W stage then carries the entry's value after forwarding from the three slots before it, which equals what the bank holds: the write stores the same value.
- Mutant 22 writes bank 0 of the PG engine at the falling edge of ``clk``. Address, data and enable change only at rising edges, so the bank stores the same value at the same address half a cycle earlier. Only a read of that entry at the next rising edge could see the difference, and the slots that read it there take the forwarded value in place of the bank's.

The test command
================

``make ci`` at 8 threads on the working tree of the commit that adds this record, with the placement of an earlier run of the same flow in the build folder, passed in 4 min 28 s: the lock, design, bench, coverage, mutant (27 of 30 and 20 of 20, the survivors above) and fault checks, the four-state check, the reset-window, register read-back and pool-use simulations, ``signoff run --early``, the floorplan check and the scan shift simulation.

``.ci/run`` from a fresh clone of commit 2a8d8b4 into an empty build folder, with ``env -i`` and an empty HOME, passed in 6 min 10 s; the lock check was not applicable there, having no locked files beside the clone, and the mutant figures were those above.
