Top trial v3: present RTL and flow on the slice's clock tree views
===================================================================

What ran
--------

The top's ORFS flow from floorplan to global route, at four threads, in its
own variant (``trial``) beside the clean ``make signoff``:

* top netlist: the clean run's top synthesis (RTL 867c61d, flow e570227);
* slice abstract and views: the clean run's slice at its clock tree stage,
  written one corner a session with ``make views-rf_slice
  RF_VIEW_STAGE=4_cts`` (the five-step balance of 656287c, placement
  parasitics, root gate inputs at 550 ps);
* the top's flow of e570227: port strip with its 5,620 buffers, M8 and M9
  straps 1.4 µm every 5 µm, the five-step balance on the top's own gates
  and the slices.

The views of a slice at its clock tree stage carry about 40 ps more clock
latency than a routed slice's, so the figures judge the top's structure,
not its sign-off slack.

Floorplan and clock tree
------------------------

::

    [INFO FLW-0921] slice 105.408 x 184.140 um, log row 1.152 to 63.952 um, logic strip 19.568 um, port strip 5.760 um
    [INFO FLW-0922] channels 8.820 um, slice column to 764.172 um, north strip 34.758 um
    [INFO FLW-0947] clock balance: target raised to 846.2 ps by the latest branch
    [INFO FLW-0949] clock balance: 376 register groups, latest at 874.2 ps, brought to 849.2 ps
    [INFO FLW-0945] clock balance: 56 delay buffers bypassed, 453 buffers inserted, 381 of them for register groups
    [INFO FLW-0946] clock balance: sinks from 826.3 to 905.1 ps, registers from 832.2 to 905.1 ps
    [INFO RSZ-0032] Inserted 3498 hold buffers.

The slices ended at 826.3 ps to 832.3 ps (their registers counted by the
views' insertion delay), 14 ps to 20 ps before the target of 846.2 ps.
They were nearer before the last step: taking a group of registers off a
net high in a gate's tree lightens that net, so the branches below it come
earlier, and no insertion round follows the group pass.
The log gates' branches spread their registers from 833.7 ps to 905.1 ps.

Global route
------------

No overflow (10.1% of the routing resource used); 31,248 cells after
repair. Timing at the slow corner with global-route parasitics after the
flow's repair, read again in a session of its own:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
   * - worst setup, ``u_slice0/log_warp[1]`` to ``u_log0.u_ram.u_macro1/addr_in[1]``
     - -68.4 ps (TNS -978 ps; 17 endpoints at the end of repair)
   * - worst hold
     - +9.4 ps
   * - ``issue_ready[0]``, ``issue_ready[3]`` (output budget)
     - +38.1 ps, +238.5 ps
   * - top to ``u_slice0``: ``ctl_wake``, ``ctl_ckpt_valid``, ``inj_arm``, ``inj_disarm``
     - +217.7, +46.0, +134.5, +138.4 ps
   * - top to ``u_slice3``: ``ctl_wake``, ``inj_arm``
     - +425.7, +500.1 ps

The root gate inputs and ``issue_ready`` met against these views; the
design review's concern R23 is not seen here, and is judged again against
the routed slice's views.

The setup miss is the log address of slice 0. Its logic (the address
multiplexer after ``u_slice0/log_warp``) sits at y = 656 µm to 664 µm,
beside slice 3, while slice 0 and its log macros lie at y = 1 µm to
135 µm, so the path runs about 650 µm north and back (wire buffers of
245 ps north, five rebuffers of 320 ps south). The top is synthesized
flat, and the placer pulls the four slices' log logic towards the north
strip that feeds it. The picture ``runs/shader_rf_v3_grt.png`` (written by
``flow/scripts/placement_picture.py``) shows the top's cells gathered by the
north strip and beside slice 3 and the lower log rows nearly empty.
The log macro's clock pin arrives at 728.6 ps, ahead of the slices'
registers by more than the planned 50 ps lead.

Causes and next steps
---------------------

* Each slice's log control should sit beside its slice and log macros:
  keep the ``u_log*`` hierarchy through synthesis and give each a region
  beside its slice.
* The top's macro lead should be judged on the log macros' own paths,
  whose address comes from the slices' outputs late in the cycle.
* The balance should run its insertion again after the register groups.

Not run: the top's detailed route, extraction and sign-off on this trial.

Trials v4 and v5: log control seated, branches to the groups' target
---------------------------------------------------------------------

Both start from the trial's floorplan (the same netlist and views) and run
placement, clock tree and global route at four threads.

* v4 (db435a3): the log control registers of each slice seated beside its
  log macros before global placement (``flow/scripts/top_log_seats.tcl``,
  271 and 268 registers a slice in 23 rows each).
* v5 (v4's placement, balance of 4bf3b99): the insertion rounds run again
  at the register groups' target after the group pass.

::

    v4 [INFO FLW-0947] clock balance: target raised to 759.2 ps by the latest branch
    v4 [INFO FLW-0949] clock balance: 377 register groups, latest at 880.0 ps, brought to 855.0 ps
    v4 [INFO FLW-0946] clock balance: sinks from 733.7 to 872.6 ps, registers from 837.6 to 872.6 ps
    v5 [INFO FLW-0945] clock balance: 44 delay buffers bypassed, 2139 buffers inserted, 2034 of them for register groups
    v5 [INFO FLW-0946] clock balance: sinks from 837.3 to 872.6 ps, registers from 837.6 to 872.6 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - v3
     - v4
     - v5
   * - sinks at the clock tree stage (ps)
     - 826.3 to 905.1
     - 733.7 to 872.6
     - 837.3 to 872.6
   * - hold buffers after the tree
     - 3,498
     - 3,676
     - 5,671
   * - cells after global route
     - 31,248
     - 33,747
     - 35,644
   * - slice 0's log address (``u_log0.u_ram.u_macro1/addr_in``)
     - -68.4 ps
     - not reported
     - +246.1 ps
   * - worst setup
     - -68.4 ps (log address)
     - -356.9 ps (``issue_packet[59]`` to ``ckpt_req[5]``)
     - -359.6 ps (``issue_packet[59]`` to ``ckpt_pending[6]``)
   * - worst hold
     - +9.4 ps
     - -18.8 ps
     - -2.5 ps
   * - ``issue_ready[0]``; ``u_slice0`` ``ctl_ckpt_valid``
     - +38.1 ps; +46.0 ps
     - +190.4 ps; +0.5 ps
     - +84.3 ps; +49.5 ps

The seats took slice 0's log address from -68.4 ps to +246.1 ps. In v4
the register groups were brought 96 ps later than the branches, since one
group lay 120 ps after the latest branch; the slices, macros and free
branch then clocked up to 120 ps before the registers. v5 brings the
branches to the groups' target as well, and every sink lies within
35.3 ps at the clock tree stage, at the cost of 2,034 group buffers and
about 2,000 more hold buffers.

After global route the worst path of v5 is an issue input into the
checkpoint request logic: about 790 ps of logic and wire from
``issue_packet[59]`` to ``ckpt_pending[6]``. Its capture clock was read
then as 120 ps before the mean register clock that the input delay counts
from, and blamed on the clock tree's drift from the clock tree stage to
global route; the section Port paths and on-chip variation below shows
that most of that gap is the derate, not the tree. Four pins are over the
slew limit (worst -33.4 ps at ``_17352_/Y``).

In trial v3 the same endpoint had -20.1 ps: the seats spread the log state
that the checkpoint request reads along the slice column, far from the
issue inputs in the north strip, and lengthened its path by about 340 ps.
The seats were therefore taken out of the flow again (391f296); the log
address needs a plan that keeps the checkpoint
request's inputs together, for example seating only the log address
registers, or registering the issue input's part of the request.

Port paths and on-chip variation
--------------------------------

The v3 and v4 databases (v5's was not kept) were read again at the clock
tree stage (``set_wire_rc -clock -layer M5`` and placement parasitics, as
the balance reads them) and at global route, with each gate branch's mean
register clock arrival (late arrivals, slow corner):

.. list-table::
   :header-rows: 1

   * - Branch
     - v3 tree stage
     - v3 global route
     - v4 tree stage
     - v4 global route
   * - ``u_gate_free`` (401 to 403 registers)
     - 843.5
     - 862.0
     - 862.8
     - 876.3
   * - ``u_gate_rollback``
     - 853.9
     - 874.9
     - 848.3
     - 867.5
   * - ``u_gate_log0`` to ``u_gate_log3``
     - 846.7 to 860.8
     - 862.9 to 885.8
     - 816.3 to 849.9
     - 835.6 to 868.4
   * - registers on the root net
     - 822.5
     - 849.7
     - 824.5
     - 852.9

Every branch moved 8 ps to 28 ps later from the tree stage to global
route, the free branch no more than the rest, so the tree did not drift
apart. The gap read on the issue path is the derate of the functional
constraints (cells and nets 0.95 early and 1.05 late): the input delay
counts from a register at the mean arrival, whose clock path is taken
late, while the capture register's is taken early, and the two share no
common path that reconvergence pessimism removal would credit. In v4 the
launch reference read 883.6 ps (late) and ``ckpt_req[5]`` 765.0 ps
(early): about 841 ps and 805 ps without the derate, so about 36 ps of
skew and about 82 ps of derate. Every input and output budget of the top
loses about a tenth of the top's insertion delay (about 840 ps) in this way.
In v3 the path from ``issue_packet[59]`` to ``ckpt_req[5]`` had -13.0 ps
at global route with all its logic in the north strip (9 levels of logic
and an input hold buffer, 440 ps from the port to the D pin).

Trials v6 and v7: the log address seated
-----------------------------------------

Both start from a floorplan of the same RTL and flow (the top's synthesis
run again on the slice's tree-stage views) and run placement, clock tree
and global route at four threads.

* v6: the registers that form each log macro's address seated beside the
  macros: the write heads, the walk's read index and warp (48 registers
  for slice 0, 45 for the others, whose walk warp registers synthesis
  merged with slice 0's).
* v7: as v6 without the walk's warp, and with a buffer behind every clock
  gate whose output slew exceeds 80 ps at the clock tree stage
  (``flow/scripts/top_gate_drivers.tcl``).

v6 at global route (no overflow, 10.4% of the routing resource used;
timing at the slow corner read again in a session of its own):

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
   * - slice 0's log address (``u_log0.u_ram.u_macro1/addr_in``)
     - +47.2 ps (v3: -68.4 ps)
   * - worst setup, ``clone_1_u_gate_rollback.u_icg/ENA``
     - -115.4 ps (TNS -344 ps)
   * - issue inputs to ``ckpt_req`` and ``ckpt_pending``
     - -37.8 ps to -5.4 ps (11 endpoints)
   * - worst hold (fast corner)
     - -2.0 ps (``ckpt_pending[23]``)
   * - ``issue_ready[0]``; ``u_slice0`` ``ctl_ckpt_valid``
     - +77.3 ps; +112.3 ps
   * - clock slew
     - 349.1 ps at ``clone_1_u_gate_log0.u_icg/GCLK`` and up to 350.4 ps
       at the six pins it drives (limit 320 ps)

The tree builder cloned two gates for the seated registers. The rollback
gate's clone clocks the three walk warp registers seated beside slice 0
(the merged register of all four slices); its enable is an OR of the
slices' ``err_ue`` outputs, formed at y = 696 µm, and runs 600 µm south to
the clone. The clone of slice 0's log gate clocks its 40 head registers,
five read index registers and three macros from an ICGx1, whose output
drives the tree's first buffers, dummy loads and macro pins: hence the slew.
The clock balance brought the branches and slices to 744.1 ps and the
register groups to 795.5 ps (latest group 820.5 ps), so the top's
registers clock about 50 ps after the slices and macros (sinks 728.2 ps
to 828.5 ps); 2,530 hold buffers.

v7 at global route (no overflow; the clock gate drivers buffered
``u_gate_log1`` at 388.6 ps, ``u_gate_log2`` at 161.6 ps and the clone of
``u_gate_log0`` at 183.5 ps; branches at 743.5 ps, groups at 780.7 ps,
sinks 725.6 ps to 838.8 ps; 2,497 hold buffers):

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
   * - slice 0's log address
     - +268.1 ps
   * - worst setup, ``issue_packet[59]`` to ``ckpt_req[7]``
     - -65.4 ps (TNS -1.32 ns; ``ckpt_req``, ``ckpt_pending`` and
       ``u_log3.ckpt_valid`` from the issue inputs)
   * - worst hold
     - +5.8 ps
   * - slew
     - five data pins, worst 332.3 ps (limit 320 ps); no clock pin

The rollback gate is no longer cloned, and no clock pin is over the slew
limit. The issue inputs' drop rule (the warp's rollback flag and epoch
compared with the packet) was placed at y = 655 µm, 140 µm south of the
north strip among slice 3's rows, beside the free rollback flag and epoch
registers: the path ran there and back. Trial v8 seats each port's eight
rollback flags and eight epochs with its issue registers in the north strip
(400 registers in 14 rows).

v8 at global route (the flow of ce95322: no overflow; branches and groups
both at 851.0 ps, latest group 875.0 ps, sinks 831.8 ps to 875.3 ps;
4,010 hold buffers after the tree):

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
   * - worst setup, ``u_gate_rollback.u_icg/ENA``
     - -18.0 ps (TNS -49.9 ps, 11 endpoints)
   * - issue inputs to ``ckpt_pending``, ``ckpt_req``, ``config_data``
     - -7.3 ps to 0.0 ps
   * - slice 0's log address
     - 0.0 ps
   * - worst hold
     - +3.0 ps
   * - ``issue_ready[0]``; ``u_slice0`` ``ctl_ckpt_valid``
     - +94.4 ps; +89.9 ps
   * - slew
     - three data pins, worst 343.5 ps at ``_17329_/Y``; no clock pin

With the drop-rule state in the north strip the issue paths are within
7.3 ps, and the group target no longer lies after the branches'. The rollback
gate's enable (an OR of the four slices' ``err_ue`` outputs, combinational
into the gate) is the worst path left. This flow is the one that the clean
``make signoff`` of ce95322 runs at the top.
