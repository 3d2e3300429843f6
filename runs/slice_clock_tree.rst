Slice clock tree
================

The slice's first trees were built on its placed database at the slow
corner with placement parasitics, four times, before the tree of the routed
run was accepted.
Latencies below are clock arrivals at the register clock pins measured with
``report_clock_latency`` or per pin, in picoseconds.

Stock tree
----------

The first tree used the flow's defaults (``BUFx24``, the platform's clock
wire estimate of 51 ohm/um).
It put the root gate at 78 ps and the registers between 254 ps and 656 ps.
The root gate's enable then missed by 483 ps, because ``ctl_wake`` is timed
from the mean register clock and the enable's OR of the slice's state took
eight levels of logic::

    u_root_gate.u_icg/ENA (ICGx1_ASAP7_75t_L) 1245.87 1728.58 -482.71 (VIOLATED)
    _71362_/ENA (ICGx1_ASAP7_75t_L)      1493.45 1715.95 -222.50 (VIOLATED)

Hold repair after it ran 1,910 iterations, added 3,899 buffers and still
had -111 ns of hold TNS when it was stopped.

Fixes
-----

* RTL (a936c8c): the slice's own work reaches the root gate through a
  register on the free branch, and only the control inputs that a gated
  register takes at the next edge stay on the direct path. The gate-enable
  inputs get a budget of 600 ps from the mean register clock.
* The tree is built for M5 clock wires (``set_wire_rc -clock -layer M5``)
  with ``BUFx12`` buffers. On the same placement, registers moved to
  450-600 ps.
* Scan chains keep the registers of one clock gate together (4faf22f). On
  the placement before that change, 2,306 hold misses were on shift paths
  between neighbours on different gate branches (TNS -28 ns), beside 1,430
  on functional paths and 604 at macro pins.
* Hold repair may add buffers up to 35% of the instances, since the run
  before the scan change stopped at the default cap (RSZ-0060) with 9,710
  buffers and -0.59 ns left.

Result
------

.. list-table::
   :header-rows: 1

   * - Tree
     - Root gate enable slack
     - Hold endpoints after the tree
     - Hold buffers
     - Hold left
   * - stock settings, RTL before a936c8c
     - -483 ps
     - not counted
     - 3,899 (stopped)
     - -111 ns TNS
   * - M5 estimate, gate register, chains by location
     - -3.8 ps during repair
     - not counted
     - 9,710 (cap reached)
     - -0.59 ns TNS
   * - M5 estimate, gate register, chains by clock gate
     - met after repair
     - 3,796
     - 1,028
     - -37.4 ps WNS, -0.26 ns TNS (``issue_ready`` SI)

The ``-balance_levels`` flag that the settings pass is reported obsolete by
this OpenROAD (CTS-0132) and does nothing.
The spread of register clocks inside the slice (about 150 ps at the slow
corner) stays above the 50 ps budget, and the skew check is open.

The balance script that the top uses was then applied to this tree on a
copy of the database, against the slice's own mean register clock of 467 ps.
It bypassed 10 of the 106 delay buffers that the tree builder had added and
brought the latest registers from about 575 ps to 513 ps, while the earliest
stayed at 421 ps, so branches of different depth remain the larger part of
the spread.
A flow run with it in the slice's step after the tree found 3,804 hold
endpoints, as many as without it, and its hold repair was still running
after 6,142 buffers with -27 ps left when it was stopped.
That is not comparable with the run without it, whose repair gave up after
1,028 buffers with -37 ps left (RSZ-0064).
Until a complete run judges it, the slice keeps its tree as built, and only
the top runs the script.

Balance on register arrival
---------------------------

The tree builder brings the clock gates to a common delay, not the
registers behind them.
On the placed slice of RTL 85b835a its tree left the gate branches' means
between 427 ps and 518 ps, the free branch at 572 ps behind ten delay
buffers, and single branches (one gate of 319 registers) spread over 108 ps.
``flow/common/clock_balance.tcl`` was therefore rewritten to balance every
branch, a gate's registers or one macro clock pin, on its own mean arrival,
in rounds: delay buffers above a late branch are bypassed, and an early
branch gets a buffer in front of its gate.
Four trials were run on the same placement with the flow's tree settings
(CTS stage, placement parasitics, slow corner, script
``cts_exp.tcl`` outside the repository, which runs the tree builder, the
balance and legalization and reports the clock arrival at every register
clock pin)::

    SPREAD builder: 8752 sinks min 424.7 p1 437.4 p50 467.8 p99 515.8 max 580.1
    [INFO FLW-0947] clock balance: target raised to 512.2 ps by the latest branch
    [INFO FLW-0945] clock balance: 29 delay buffers bypassed, 354 buffers inserted
    [INFO FLW-0946] clock balance: sinks from 486.7 to 535.2 ps

.. list-table::
   :header-rows: 1

   * - Trial
     - Target
     - Balanced sinks
     - Bypassed / inserted
   * - tree builder alone
     - none
     - 424.7 to 580.1 ps (155.4 ps)
     - 0 / 0
   * - 1: mean target, ``BUFx4`` in front of early gates
     - 470.5 ps
     - 447.3 to 515.8 ps (68.5 ps), registers only
     - 16 / 93
   * - 2: target raised to the latest branch left after the bypass
     - 512.2 ps
     - 479.2 to 545.7 ps (66.5 ps), registers only
     - 16 / 337
   * - 3: ``BUFx2`` steps, a late branch may lose an inserted buffer again
     - 512.2 ps
     - 486.9 to 535.3 ps (48.4 ps), registers only
     - 17 / 328
   * - 4: as 3, each bank macro clock pin a branch of its own
     - 512.2 ps
     - 486.7 to 535.2 ps (48.5 ps), every sink
     - 29 / 354

In trial 1 the 129 gates of five predicate registers stayed late (499 ps to
518 ps): no delay buffer serves them alone, and a gate's own delay cannot be
taken away, so trial 2 raised the target to them.
Trial 2's ``BUFx4`` steps of about 20 ps overshot, which trial 3's smaller
steps and the removal of an overshooting buffer corrected.
After trial 3 the spread inside single branches is the larger part: the gate
of 832 registers spans 45 ps and two gates of 274 and 319 registers 25 ps
to 33 ps.
Trial 4 was taken into the flow for the slice (``RF_BALANCE_GATES = *``),
and its cost in hold repair and the spread on routed wires are measured by
the next routed run.
The 48.5 ps rests on placement parasitics and is not yet a sign-off figure.

Routed run of the balanced tree
-------------------------------

The slice of RTL 85b835a was then built again from its placement with the
flow of 3baa61b and eefc2ac (balance with the macros' lead, root gate inputs
at 550 ps), at ten threads.
The tree stage put 336 buffers in front of early branches, bypassed 32 delay
buffers and inserted 8,321 hold buffers; global route left no overflow and
setup at -14.3 ps on ``u_root_gate.u_icg/ENA`` (55,347 cells), which the
root gate's input budget of 550 ps answers.
The detailed route was killed by the kernel's out-of-memory handler in its
second iteration, after 1 h 18 min, when other runs on the machine took the
memory it needed::

    [INFO DRT-0199]   Number of violations = 26025.
    [INFO DRT-0195] Start 1st optimization iteration.
    Command terminated by signal 9
    Elapsed time: 1:18:03[h:]min:sec. CPU time: user 29013.92 sys 325.51 (626%). Peak memory: 21532128KB.

So no routed slice of the balanced tree exists yet, and its skew on routed
wires is not measured.
The slice's detailed route needs about 22 GB and about four hours at eight
threads, and must run with no other large job beside it.

Arrivals read again after each change
-------------------------------------

The clean run of bb185f2 (clean clone, ``make signoff``, RTL 85b835a for
the slice) ran the balance of the previous section at the clock tree stage
of its own placement. Its log::

    [INFO FLW-0947] clock balance: target raised to 498.3 ps by the latest branch
    [INFO FLW-0943] clock balance: round 0, 163 changes
    [INFO FLW-0943] clock balance: round 1, 1 changes
    [INFO FLW-0943] clock balance: round 2, 0 changes
    [INFO FLW-0945] clock balance: 21 delay buffers bypassed, 186 buffers inserted
    [INFO FLW-0944] clock balance: u_root_gate.u_icg, 516 sinks at 513.0 ps (508.5 to 518.2), target 498.3 ps
    [INFO FLW-0944] clock balance: u_bank_a.u_macro0/wclk, 1 sinks at 599.4 ps (599.4 to 599.4), target 498.3 ps
    [INFO RSZ-0032] Inserted 9333 hold buffers.

Every branch ended 15 to 40 ps after the target, and the bank macros' pins
(their lead counted) 37 to 101 ps after it. Three causes, read from the
branch table and the Liberty views:

* The target and the insertions were judged on arrivals predicted from
  before the bypass, but a bypass hangs the buffer's loads on the net above
  it, which makes every branch on that net later.
* The root gate holds the inner gates, so a buffer in front of the root
  gate, put there because its own 516 registers were early, delayed every
  branch.
* A macro clock pin loads 25 fF (a gate's 2.1 fF, a flop's 0.46 fF), so a
  ``BUFx2`` in front of it took several steps at once; the round after then
  bypassed it again, which was the oscillation of the earlier clean run.

The script now runs its steps one after another, each reading the arrivals
again after each round (specification, Clock structure): bypass rounds, the
target, macro pins hung higher through a ``BUFx12``, insertion ancestors
first with each branch's measured step and a ``BUFx12`` at a macro, then
the register groups of each clock net. Each trial below ran the tree stage
of ORFS on the clean run's placement at six or eight threads (variant
``baltest``); the last is the committed script (656287c), which the clean
run then ran as its tree stage with the same figures.

.. list-table::
   :header-rows: 1

   * - Balance
     - All sinks, macros with their lead (ps)
     - Registers (ps)
     - Branch means (ps)
     - Hold buffers
   * - rounds on predicted arrivals (bb185f2)
     - 475.0 to 599.4
     - 475.0 to 537.9
     - 501.8 to 599.4
     - 9,333
   * - arrivals read again, root gate still buffered
     - 475.0 to 541.4
     - 475.0 to 541.4
     - 488.1 to 538.1
     - not run
   * - ancestors first, measured steps
     - 451.4 to 517.9
     - 451.4 to 517.9
     - 476.0 to 516.8
     - not run
   * - register groups of each net (656287c)
     - 484.3 to 535.3
     - 484.9 to 535.3
     - 484.3 to 514.6 (macros 484.3 to 500.6)
     - 7,667

The register range of the first row is read from its branch table (the
script then printed only the range of all sinks).
In the third trial one gate's 272 registers spread from 451.4 ps to
510.1 ps: registers on a net high in the gate's tree, beside the buffers
below it, came early. A first pass over such groups put a buffer in front
of the net's driver and so delayed the buffers below it too (that gate's
registers then reached 549.3 ps); the committed pass gives such a group a
buffer of its own. The latest registers (520 ps to 535 ps) sit in leaves
that nothing above can make earlier without moving the rest, so the
spread is now set at the late end. All figures rest on placement
parasitics at the slow corner; the routed figures come from the clean
run's routed slice.

The later step that runs the insertion rounds again at the register groups'
target (4bf3b99, tried for the top's trial v5, and kept out of the flow
while the slice's routed run stands) changes nothing in the slice: on the same placement (variant ``baltest2``) its rounds made no
change, and the tree stage again inserted 369 balance buffers and 7,667
hold buffers, registers from 484.9 ps to 535.3 ps.

Routed slice of the clean run
-----------------------------

The clean ``make signoff`` of e570227 then routed the slice of the
committed balance (tree stage as in the table above, global route with no
overflow and 56,230 cells) at ten threads::

    [INFO DRT-0199]   Number of violations = 26764.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 6422.    (iteration 1)
    [INFO DRT-0199]   Number of violations = 5585.    (iteration 2)
    [INFO DRT-0199]   Number of violations = 229.     (iteration 3)
    [INFO DRT-0199]   Number of violations = 0.       (after iteration 4 and three later passes)
    Elapsed time: 3:27:53[h:]min:sec. CPU time: user 111234.20 sys 958.79 (899%). Peak memory: 23566900KB.

``runs/rf_slice_clean_routed.png`` (``flow/scripts/placement_picture.py``)
shows the routed slice: the bank macros in the middle column, the placed
cells and the clock cells. The routed ECO stage then began its first run on
this design. On the routed slice with its extracted parasitics at both
corners it found 37 slew violations, 14 setup endpoints (worst -25.4 ps,
``u_bank_a.u_macro1/wdata_in[13]``) and 639 hold endpoints (worst
-28.1 ps, ``u_bank_b.u_macro3/wdata_in[18]``), and repaired them in its own
timing to +0.9 ps setup and the 10 ps hold margin::

    [INFO RSZ-0038] Inserted 30 buffers in 37 nets.
    [INFO RSZ-0040] Inserted 4 buffers.
    [INFO RSZ-0051] Resized 6 instances: 1 up, 0 up match, 0 down, 5 VT
    [INFO RSZ-0032] Inserted 718 hold buffers.
    [INFO FLW-0971] routed eco: 784 cells added, 3 resized or moved, 5 changed threshold voltage, 1542 nets to route again

Its detailed route of the 1,542 nets was under way when that working
session ended. The stage ran again from its start in the same clean build
(clone of 7229d5a, ten threads) and finished in 2 h 46 min, most of it in
the router, which worked over the whole slice::

    [INFO DRT-0199]   Number of violations = 4161.   (iteration 0, 40 min)
    [INFO DRT-0199]   Number of violations = 1592.   (iteration 1, 40 min)
    [INFO DRT-0199]   Number of violations = 1530.   (iteration 2, 24 min)
    [INFO DRT-0199]   Number of violations = 37.     (iteration 3)
    [INFO DRT-0199]   Number of violations = 4.      (iterations 4 and 5)
    [INFO DRT-0199]   Number of violations = 0.      (router total 2 h 30 min)

Peak memory was 25.5 GB. The stage's report
(``5_2_route_eco.rpt``), read again on the routed result with extracted
parasitics at both corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - setup worst, slow
     - -25.4 ps
     - -10.8 ps
   * - setup total, slow
     - -107.9 ps
     - -13.2 ps
   * - hold worst, fast
     - -17.0 ps
     - +4.2 ps
   * - hold total, fast
     - -216.5 ps
     - 0.0 ps
   * - setup endpoints failing
     - 14
     - 3
   * - hold endpoints failing
     - 70
     - 0
   * - slew violations
     - 139
     - 25
   * - router violations
     - 0
     - 0

The repair's own timing, on placement estimates for the nets that it made,
read +0.9 ps setup; routed, three endpoints stay 10.8 ps short, and 25 slews
remain. The hold misses at the bank macros' write data are where the
macros' 50 ps lead and hold time meet (design review R24). Finish (GDS
merge) and the three timing views followed in 25 minutes; the slice's
sign-off run of this database is in the README.
