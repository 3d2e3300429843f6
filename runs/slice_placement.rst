Slice placement
===============

``rf_slice`` was taken through floorplan, power grid, scan swap, global and
detailed placement and scan stitching with the project's ORFS hooks, at four
threads. The picture is the placed slice, with the two bank columns back to
back in the middle.

.. image:: rf_slice_place.png

First run (RTL commit a136378)
------------------------------

Placement ended at WNS -101 ps. The failing paths ran from the slice's
``issue_valid`` and ``issue_packet`` pins into the per-warp outstanding
write counters. These pins arrive 750 ps into the cycle, because the top
needs the rest for its 650 um of wire, and the counters were fed from the
pins. The counters now count from the slice issue register (commit
3da3945), with a term for the instruction just loaded, so ``warp_busy``
keeps its timing.

Second run (RTL commit 3da3945)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core, die
     - 101.088 x 181.98 um, 103.68 x 184.14 um
   * - Starting utilization
     - 51.82% (derived from the synthesized area with scan flops and the
       macros, rounded to the site and track grid)
   * - Placed cells
     - 45,657 standard cells including 1,348 endcaps and 726 taps,
       6,916 um2, and 10 bank macros
   * - Scan
     - 8 chains of 1,092 to 1,093 flops on ``clk``
   * - Global route (own session, no timing)
     - 0 overflow, 558 mm of wire, M3 57% and M6 22% used

The flow reported WNS -62 ps and TNS -114 ns at the slow corner:

::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_write_path.correction_data[180]$_DFF_P_
         0.00  860.00  860.00 ^ input external delay

All 6,207 failing endpoints were scan-enable pins. The flow leaves
``scan_en`` free so that hold repair covers the shift paths, and the port's
860 ps budget then makes a functional setup check that does not exist,
since ``scan_en`` changes only in shift mode. The functional constraints of
both levels now bound ``scan_en`` over eight core cycles in the flow only
(commit be1ca61). Sign-off holds it low in ``func``.

Timed in a session of its own with ``scan_en`` held low, as sign-off's
functional mode does, the same placed database gives WNS +72 ps and TNS 0:

::

   Startpoint: ctl_ckpt_valid (input port clocked by clk)
   Endpoint: u_root_gate.u_icg (rising clock gating-check end-point clocked by clk)
     750.00 750.00 v input external delay
     ... eight levels of AND gates ...
     1105.37   data arrival time
     1177.42   data required time
       72.06   slack (MET)

Hold at the fast corner before the clock tree was -2.3 ns over 635
endpoints, from the zero minimum input delays. Hold repair after the tree
is the next stage.

What is open
------------

The worst functional path ends at the root clock gate's enable, which
collects every control input that must wake the slice. Its check is against
the clock at the gate, which arrives before the registers' mean clock, so
once the tree is built it loses roughly the slice's insertion delay. The
plan allows for that only on ``ctl_wake``. The wake term of the other
control inputs has to move to ``ctl_wake`` or to registers before the clock
tree run, or this path fails.

Not checked here: clock tree, routing, parasitic extraction and any
sign-off check beyond ``--early``.
