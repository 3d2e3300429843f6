First full pass
===============

The frozen RTL (85b835a) was taken through scan, clock trees and global
routing at both levels with the flow of commit a1424a1.
The slice was built first; the top was synthesized, placed and given its
tree on views written from the slice's built tree (slow and fast, each in
its own session, placement parasitics), because the routed slice did not
exist yet.
Neither level finished detailed routing in the session, so no GDS, routed
view or ``signoff run`` exists, and every such check stands in
``signoff/pending``.

Global routing
--------------

The slice's first global route after its tree overflowed by 24 gcells on M4
to M6 over the bank columns, where the macros' straps already take their
share of the tracks, and the flow stopped::

    M4              427113        152840           35.78%             1 /  0 /  1
    M5              423153        154901           36.61%             0 /  1 / 18
    M6              313254         77560           24.76%             1 /  0 /  5
    Total          2114235        901183           42.62%             2 /  1 / 24

With a tenth instead of a quarter of M4 to M6 held back, set just before
global routing so that the placer does not inflate cells for it, the route
had no overflow, at 35% use::

    M3              548929        309869           56.45%             0 /  0 /  0
    Total          2327840        823327           35.37%             0 /  0 /  0

The repair after it found 602 hold endpoints and added 698 hold buffers, and
the flow's slack was met with its 10 ps hold margin.
The top's global route had no overflow at 9.4% use.

Detailed routing
----------------

The slice's detailed route left 25,311 violations after its first pass,
which took 45 minutes on eight threads beside the top's, and was still
running at the end of the session.
The top's detailed route used 27 GB beside the slice's 21 GB and was
stopped by the kernel for lack of memory after 60 minutes::

    Out of memory: Killed process 28813 (openroad.bin) total-vm:27801512kB, anon-rss:26989840kB

The two detailed routes must run one after the other on this machine.

Checks on the global routes
---------------------------

The project's checks ran on netlists written from both global-routed
databases, with parasitics estimated from placement and global routing.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/flat_timing.py``, slow
     - setup -474 ps (TNS -25.5 ns), hold -156 ps, skew 231.6 ps
   * - ``scripts/flat_timing.py``, fast
     - setup -316 ps, hold -103 ps (TNS -87 ns), skew 176.6 ps
   * - ``scripts/idle_power.py``, typical
     - 2.32 mW idle against 82.5 mW at full load, 2.8%
   * - ``scripts/scan_flush.py``
     - every chain of both levels flushes
   * - ``scripts/vt_mix.py``
     - SLVT 11.7% in the slice and 6.2% at the top, no removed cell

The clock latencies behind the skew, at the slow corner::

    clk latency top        3924 sinks  min   731.7 ps  max   869.9 ps  spread  138.1 ps
    clk latency u_slice0   8762 sinks  min   760.2 ps  max   912.6 ps  spread  152.4 ps
    clk latency u_slice3   8762 sinks  min   681.0 ps  max   833.3 ps  spread  152.4 ps
    clk latency all       38972 sinks  min   681.0 ps  max   912.6 ps  spread  231.6 ps

The skew has three parts: the slices' own spread (152 ps against a budget of
50 ps, from clock gate branches of different depth), the slices' clock pins
80 ps apart, which the top's tree did not balance, and the top's own
spread.
The worst setup paths are the top's scan output 3 in functional mode (its
chain ends far from the port), the enables of the top's log clock gates, and
the slices' writeback ready registers::

    scan_out[3] (output)                 1535.2 2009.6 -474.5 (VIOLATED)
    u_gate_log0.u_icg/ENA (ICGx1_ASAP7_75t_L) 1550.7 1963.6 -412.8 (VIOLATED)
    u_slice3/wb_alu_ready$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 2006.2 2379.7 -373.5 (VIOLATED)

Not run
-------

Detailed routing to its end, GDS, the slice's routed views, ``signoff run``
at either level, static IR drop, and the project's checks on routed
netlists with extracted parasitics.
The top must be routed again on the routed slice's views once they exist.
