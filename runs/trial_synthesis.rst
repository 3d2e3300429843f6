Trial synthesis
===============

Both levels were synthesized at full size with the project's synthesis
settings (flat, approved cell list, LVT first, inferred clock gates, slow
corner mapping) at RTL commit 95342f7, the slice with two and with three
operand collectors. The area pass that followed was measured at commit
3da3945. Counts include buffers and ties.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flops
     - Clock gates
     - Cell area (um2)
     - LVT / RVT / SLVT
     - Removed cells
   * - ``rf_slice``, two collectors, 95342f7
     - 48,658
     - 8,395
     - 33
     - 6,589
     - 20.0 / 61.6 / 18.4 %
     - 0
   * - ``rf_slice``, three collectors, 95342f7
     - 53,964
     - 9,986
     - 40
     - 7,532
     - 20.9 / 59.4 / 19.7 %
     - 0
   * - ``rf_slice``, two collectors, 3da3945
     - 41,466
     - 8,741
     - 185
     - 6,085
     -
     - 0
   * - ``shader_rf`` own logic, 95342f7
     - 19,270
     - 3,951
     - 66
     - 2,487
     - 21.9 / 67.6 / 10.4 %
     - 0

Choice of ``NUM_COLLECTORS``
----------------------------

The throughput needs at least two collectors, and the workload run gave 337
cycles per 100 instructions with three collectors against 335 with two, so
the third collector buys nothing while adding 5,300 cells. Two is also the
setting nearest the planned 26,000 cells. ``NUM_COLLECTORS`` stays at 2.

Size against the plan
---------------------

The slice comes out at 41,466 cells against the planned 26,000, and the top
at 19,270 against 15,000. The flop count alone (8,741 in the slice, 3,951 in
the top) is close to the plan's register budget, so the difference lies in
the logic around them. The first netlist held three sources of waste, which
the area pass at 3da3945 removed without a change at the ports. The
predicate file read its 640 bits through shifters (12,784 cells in a
hierarchical run, 7,644 after). The dispatch register used a mux per bit
per collector. Data registers with a reset could not be clock gated.
About 4,470 cells (11%) of the slice are now inverters after flops. The
approved flops have only an inverting output, and 1,191 of those inverters
stand between an output register and its port, so the slice's outputs are
driven by a flop through one inverter. Both sizes stay under the sign-off
size bar. The item is listed as open.

Worst paths
-----------

Without wires, the slice's register-to-register slack was +128 ps at
95342f7 and +402 ps after the area pass. The bank read, SECDED decode and
crossbar into the collector slot took 745 ps (+420 ps slack). The only
negative paths left after the area pass are the 16 write-mask nets, each of
which drives 39 macro pins unbuffered (2.75 ns slew in the synthesized
netlist, 634 ps of logic ahead of the driver). Placement buffers them. A
register stage in front of the macro write port was rejected because it
would add a cycle to every read-after-write wait.
