=======
bench-1
=======

Service pool uses above 2^19 cells and a release from them: the locked bench and the new bench ``tests/pool_use_tb.sv`` on the RTL of the head and on a copy with one line changed. Run by hand on 2026-12-27, in build folders of their own; no layout was built for it.

The fault
=========

``tests/cases/pool_use_borrow.patch`` changes line 97 of ``rtl/bac_pool_account.sv``, the release of a service pool use:

.. code-block:: text

   old: use_count <= lowered[20] ? 20'd0 : lowered[19:0];
   new: use_count <= lowered[19] ? 20'd0 : lowered[19:0];

``lowered`` is the use less the released cells in 21 bits, so bit 20 is the borrow. With the change, a release that leaves 2^19 (524,288) cells or more clears the use; one that borrows still clears it, since bit 19 is then set too. Below 2^19 cells the two lines agree, so only a use above 2^19 cells and a release from it can show the fault.

The locked bench
================

The locked bench (``tb/bac_tb.sv``, commit fb87350) was built with Verilator with the command line of the sign-off command's bench check, once on ``rtl/`` with the fault and once without, and each of its 12 runs (the plusargs of ``design.json``) was run on both. All 24 runs ended ``BENCH PASS``. Its ``pools`` run fills ingress pool 1 to 1,021,588 cells and egress pool 2 to 529,844 cells and then ends, with no release from them.

The pool-use bench
==================

One PG (source port 1, priority group 0) in ingress pool 1 and one queue (queue 16, egress port 2) in egress pool 2, with guarantees of 0, alpha code 7 and pool sizes and port limits of 2^20 - 1, take 4,200 requests of 127 cells, one every other cycle. The bench counts the shared charges in the decisions, reads both uses, sends one release of 127 cells charged to both shared accounts, and reads both uses and the status word again. The reference model is not used.

.. list-table::
   :header-rows: 1

   * - RTL
     - Run
     - Result
   * - ``rtl/``
     - ``tests/pool_use.sh`` (Icarus Verilog), and Verilator in the sign-off command's coverage and mutant checks (``signoff run signoff/bac.toml --only lock,design,bench,coverage,mutants``)
     - ``BENCH PASS``: 4,200 decisions, all admitted to both shared accounts; both uses 533,400 before the release and 533,273 after it; status bits 4 to 0 read 00001
   * - with the fault
     - ``tests/pool_use.sh``
     - ``BENCH FAIL``, 2 errors: ``ingress use of pool 1 after a release of 127 cells from 533400: expected 533273, seen 0`` and the same for egress pool 2; exit 1
   * - with the fault, in a copy of the project
     - ``signoff run signoff/bac.toml --only coverage,mutants``
     - ``SIGNOFF FAIL``: coverage and mutants each report ``run run=pool_use of pool_use_tb does not pass`` with the ingress line above, as an error

Fault check
===========

``[[fault]]`` of ``signoff/bac.toml`` plants the patch in a copy of the project. Its first form, ``fails = "coverage:run"``, failed the check: ``no item of coverage:run went from pass to fail``, since the coverage check reports the failing run as an error rather than a failing item, and an error is no catch. In its present form the command is ``tests/pool_use.sh``, and ``signoff run signoff/bac.toml --only faults`` passed: ``the command exited with 1 and printed 'ingress use of pool 1 after a release of 127 cells from 533400: expected 533273, seen 0'``, in 9 s.

``make ci`` at 8 threads on the working tree of the commit that adds this record passed in 7 min 39 s: the lock, design, bench, coverage, mutant (26 of 30 and 20 of 20; survivors 3, 7, 22 and 25, with mutant 9 proved equivalent) and fault checks, ``tests/pool_use.sh`` and the rest of its steps.
