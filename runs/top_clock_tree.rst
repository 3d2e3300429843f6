Top clock tree
==============

The top's tree must put its own registers and the log macros at the mean
clock of the slices' registers, which lie a slice's insertion delay behind
the slices' clock pins.
The tree builder reads that delay from the slice view's clock tree paths.
The runs below were built on views written from the slice's built tree
before routing (slow corner, placement parasitics), and measured at the slow
corner with placement parasitics.

Synthesized view
----------------

A first trial used the slice's synthesized view, whose clock tree paths are
meaningless without a tree (8.6 ns for the longest).
The builder then put 2,399 delay buffers on the top's trunk, and the top's
registers at 9.1 ns to 9.7 ns.
The top was built only on views from a slice with its tree from then on.

Tree builder alone
------------------

With the slice's insertion delay at 452 ps (the middle of its 370 ps and
532 ps clock tree paths) and the slices' clock pins at 300 ps to 350 ps, the
slices' registers sit at 785 ps.
The builder brought the top's gates, not the registers behind them, to that
delay, and cloned the always-enabled gate, whose clone came out about 500 ps
later than the rest::

    u_gate_config.u_icg n=41 mean=944
    u_gate_log3.u_icg n=619 mean=864
    u_gate_report.u_icg n=773 mean=964
    clone_1_u_gate_free.u_icg n=397 mean=1472

Setup then missed by up to 949 ps on paths from the north strip into the
slices, with 6,937 endpoints failing after repair.

Balance script
--------------

``flow/common/clock_balance.tcl`` (then ``flow/scripts/top_clock_balance.tcl``) runs after the tree and before
repair.
It measures the mean register clock behind each of the top's gates against
the slices' and bypasses delay buffers that feed only late gates, nearest the
root first, while every gate below stays at least as late as the target.
Buffers above a slice's clock pin are kept.

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Before (ps)
     - After (ps)
   * - ``u_gate_report``
     - 773
     - 962
     - 798
   * - ``u_gate_log0`` to ``u_gate_log3``
     - 616 to 619 each
     - 864 to 914
     - 791 to 826
   * - ``u_gate_rollback``
     - 235
     - 913
     - 816
   * - ``u_gate_config``
     - 41
     - 944
     - 830
   * - ``u_gate_free`` and its clone
     - 2 and 397
     - 983 and 1,472
     - 814 and 899

It bypassed 51 delay buffers.
The clone's branch stays 114 ps late, because the rest of its delay lies in
buffers that also feed the slices.
The first version of the script measured without the flow's constraints, so
the always-enabled gates' registers had no arrival and only 27 buffers were
bypassed; it now reads them first.
