Clean run of 0e04cf9
====================

A clean ``make signoff`` started from an empty ``build/`` at 0e04cf9 on a
host of 15 cores at 2.0 GHz, the machine of the earlier build having been
replaced. Its inputs differ from those of the clean run of eeb97ae (record
Routed ECO, third round) only in the top's RTL (9416ab7), documents and the
hand-off stages, so the slice's stages had to repeat that run.

They did, to the figure, as far as the run went: the slice's synthesis gave
44,148 cells, the floorplan check passed 23 of 23 at a starting utilization
of 51.86% on a core of 102.816 x 181.980 um, the four-state reset check of
the top passed, the top's synthesis gave 19,311 standard cells (22.3% LVT,
64.1% RVT, 13.7% SLVT, no removed cell), and the slice's detailed route
read the same violation count in every iteration::

    [INFO DRT-0199]   Number of violations = 26764.
    [INFO DRT-0199]   Number of violations = 6422.
    [INFO DRT-0199]   Number of violations = 5585.
    [INFO DRT-0199]   Number of violations = 229.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 26:23:30, elapsed time = 02:08:44, memory = 20226.85 (MB), peak = 24426.12 (MB)

Stage times
-----------

The stages took 1.6 to 2.5 times as long as on the host of the clean run of
eeb97ae, at the same thread counts. A local CI run shared the machine with
the detailed route for about 35 minutes.

.. list-table::
   :header-rows: 1

   * - Slice stage
     - This run
     - Clean run of eeb97ae
   * - synthesis
     - 3 min 50 s
     - 2 min 4 s
   * - floorplan
     - 1 min 46 s
     - 1 min 6 s
   * - placement
     - 9 min 22 s
     - 4 min 35 s
   * - clock tree
     - 8 min 47 s
     - 4 min 21 s
   * - global route
     - 31 min 4 s
     - 15 min 18 s
   * - detailed route
     - 2 h 14 min 7 s
     - 54 min 5 s
   * - routed ECO, first round
     - 1 h 50 min 35 s
     - 43 min 38 s

At these times the slice alone needs about six hours to its timing views,
and the top, which starts from them, several hours more, so one clean
``make signoff`` does not fit in a working session on this host. It goes on
from its last finished stage only where the build folder is kept.

The routed ECO's first round repeated its earlier report to the figure
(setup -25.4 to -105.9 ps at SS, hold -17.0 to +4.7 ps at FF, slews 139 to
11, 862 cells added, 1,701 nets routed again, 0 routing violations). Its
detailed route goes over the whole slice: pin access took 4 minutes and the
first iteration about 25 minutes with 6,395 violations, for a change of
1,701 nets. The second round was running when the session's work was
committed, and the slice's finish, views and sign-off, and the whole top,
were not reached. The slice's second and third rounds, finish, views and
sign-off are therefore still to be run on a build of the present flow.
