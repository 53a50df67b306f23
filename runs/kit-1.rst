=====
kit-1
=====

The kit generator at commit 108c6da, against the generator of commit fd068e1 (the head before it), on the installed platform and on a copy of it whose extraction rules give M4 10% more capacitance. Run by hand on 2026-12-26, outside a build folder.

Same estimate
=============

``tclsh flow/kit/kit.tcl`` of both commits, with ``BLOCK_RC_CALIBRATION=blocks/bac/rc_calibration.tcl`` for the new one, wrote byte-identical ``rc.tcl``, ``cells.tcl``, ``tracks.tcl`` and ``kit.mk``; ``tech.tcl`` and ``setup.tcl`` differ only in the output folder that they name. The new generator printed:

.. code-block:: text

   kit: M1 0.1732 fF/um from the extraction rules, checksum 58c93287
   kit: M2 0.1791 fF/um from the block's calibration, +1.3% from the rules' 0.17686, checksum a5a3e79e
   kit: M3 0.1852 fF/um from the block's calibration, +0.2% from the rules' 0.18476, checksum 574c5fb9
   kit: M4 0.1872 fF/um from the block's calibration, -9.2% from the rules' 0.20613, checksum cbd70338
   kit: M5 0.2001 fF/um from the block's calibration, -0.2% from the rules' 0.20055, checksum 3323b651
   kit: M6 0.1864 fF/um from the block's calibration, -2.0% from the rules' 0.19024, checksum 4e0e4cee
   kit: M7 0.1858 fF/um from the block's calibration, -8.0% from the rules' 0.20185, checksum 32a5fc57
   kit: M8 0.2059 fF/um from the extraction rules, checksum 6de96d1f
   kit: M9 0.1781 fF/um from the extraction rules, checksum db1ec676

Without ``BLOCK_RC_CALIBRATION`` the new generator writes the rules' estimate on every layer (M2 0.17686 to M7 0.20185 fF/um, as printed above), which is release 1.0's ``rc.tcl``.

Rules that differ
=================

Case ``kit_rules`` of ``tests/negative.sh``: a platform folder of links to the installed one, but for ``rcx_patterns.rules``, which ``tests/cases/rules_scale.awk`` writes with the coupling and fringe columns of the 340 rows of level 4's capacitance tables scaled by 1.1. The case alone (the lines of ``tests/negative.sh`` for it, with its framework) was run twice:

.. list-table::
   :header-rows: 1

   * - Generator
     - Result
   * - Commit fd068e1
     - ``MISS kit.tcl rules: M4 capacitance tables 10% higher ... passed on its bad input``: exit 0, and ``rc.tcl`` gave M4 0.1872 fF/um, the figure for the installed rules.
   * - Commit 108c6da
     - ``ok``: ``kit: the kit's extraction rules for M4 (checksum b64fb69c, estimate 0.22674 fF/um) differ from those that the block's calibration in blocks/bac/rc_calibration.tcl was measured against (checksum cbd70338, estimate 0.20613 fF/um): measure the layer again on a routed block, or remove its row``, exit 1, nothing written.

In run release-6 the full ``make check-negative`` ran with this case, which failed as planted.
