Top port strip, power mesh and clock balance
============================================

The routed top of RTL 85b835a left three faults at its cause in the
floorplan and the tree: 5,620 east ports met a slice pin with no buffer
between, the VDD drop was 2.13% against the top's 2.0% share with each slice
at its own sign-off power, and the tree builder's gate balance left the top's
branches far apart.
This record covers the trial top ``v2`` (flow variant ``v2``), synthesized
from RTL d02ddda with the registered log gate enables, with the flow of
3baa61b, through global route.
It reads the slice's views of the routed slice of RTL 85b835a, whose outline
and pins the present slice keeps, so its timing is an estimate until the
present slice's views exist.

Port strip
----------

The logic strip gives 5.76 µm to a port strip east of the slice column
(``TOP_LOGIC_STRIP`` 24.768 to 19.008 µm, ``TOP_PORT_STRIP`` 5.76 µm), so the
die stays 195.804 µm by 800.010 µm.
Rows continue east of the column, and ``flow/scripts/top_port_buffers.tcl``
puts one ``BUFx2`` on each east port and seats it in the row at its pin's
height before global placement::

    [INFO FLW-0932] north strip seats 336 issue registers in 12 rows
    [INFO FLW-0936] 5620 port buffers seated in the port strip

The buffers and their port-side nets are held untouched, so that the
placer's buffer removal, repair and port buffering pass them by (the port
buffering still put its 296 input and 117 output buffers on the north and
west ports only).
Only taps and the port buffers stand in the strip after placement.
``scripts/check_top_floorplan.py`` now follows each east port through its
buffer, and through any hold or repair buffer after it, to exactly one slice
pin on the same track.
It passes on the trial's global route and fails on the placement of
85b835a with 5,620 failures (``pins: disp_addr[102] does not reach exactly
one port buffer``).

Power mesh
----------

M8 and M9 carry power alone, so their straps became as dense as the
wide-metal spacing allows (1.0 µm for wires of 1 µm and more): 1.4 µm of each
rail every 5 µm instead of 1.6 µm every 10 µm, with three straps of a bump's
rail under each 16 µm pad.
Both floorplans were compared with OpenROAD's ``analyze_power_grid`` on
their floorplan databases, with each slice at 72.0 mW, each log macro at
3 mW, no standard cells, the layer resistances that sign-off uses, and
OpenROAD's own bump array at 50 µm (script ``ir_exp.tcl`` outside the
repository).
This is a comparison of the two grids, not a sign-off figure: its bumps are
not the project's bump map.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst drop
     - VDD average drop
   * - 1.6 µm every 10 µm (85b835a)
     - 28.5 mV, 4.07%
     - 3.35 mV
   * - 1.4 µm every 5 µm
     - 20.5 mV, 2.94%
     - 2.59 mV

The same ratio on sign-off's 2.13% would give about 1.5%.
The bump map in ``signoff/shader_rf.bumps.toml`` must be written again from
the new grid's floorplan before the next sign-off run.

Clock balance
-------------

The first balance at the top kept the slices' arrival and the log macros'
planned lead, raised its target to the log macros (970 ps) and left the
branches 108 ps apart.
The macros sit behind their log gates together with 616 registers each and
cannot lead, so they no longer raise the target, and the slices became
branches of their own.
The trial's tree then balanced every top branch and slice within 20 ps::

    [INFO FLW-0947] clock balance: target raised to 803.7 ps by the latest branch
    [INFO FLW-0945] clock balance: 93 delay buffers bypassed, 43 buffers inserted
    u_gate_log0.u_icg, 616 sinks at 818.9 ps (803.5 to 876.4), target 803.7 ps
    u_slice1/clk, 1 sinks at 798.8 ps (798.8 to 798.8), target 803.7 ps

The spread inside the log branches (60 ps to 73 ps) is left.
The log macros of slices 1 to 3 keep 30 ps to 53 ps of their planned 50 ps
lead, while slice 0's three log macros arrive about 115 ps after the
registers (967 ps to 970 ps with the lead counted), since no buffer above
them can go without taking registers with it.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Top
     - Overflow
     - Setup after repair
     - Hold buffers
     - Cells
   * - routed top of 85b835a, global route
     - 0
     - log gate enables, -174.3 ps after detailed route
     - 1,318 at global route
     - 26,670 routed
   * - trial ``v2``, global route
     - 0 (M3 15.8%, M7 7.2%)
     - -35.3 ps at ``issue_ready[0]``, 12 endpoints, -226 ps in all
     - 3,831 after the tree, 212 at global route
     - 31,234

The log gate enables no longer appear among the failing endpoints.
``issue_ready`` comes from a register on the slice's free branch, which the
views of 85b835a still put 115 ps after the slice's mean register clock;
the present slice's balanced tree puts that branch at its mean.

Not run: detailed route, extraction and sign-off of the trial, and the
sign-off IR drop of the new grid.

Worst point on the first mesh
-----------------------------

The top's second sign-off run on the first mesh (record Routed top and the
slice's threshold-voltage ECO, section Second top run) counted the top's own
cells and log macros on its workload and each slice at the 71.98 mW of the
slice's own run. It put the worst ``VDD`` drop, 14.9 mV, at (141.984,
92.229) inside ``u_slice0``, near the middle of slice 0 and not over a log
row. The drop therefore lay in the spreading of a slice's current from the
bumps through the M8 and M9 mesh, which the denser straps above address.
This reading rests on the location in the run's verdict line alone.
