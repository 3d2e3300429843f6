Top placement
=============

``shader_rf`` was taken through synthesis, floorplan, power grid and
placement at RTL commit be1ca61, with the four slices as hardened blocks.
No abstract of a routed slice exists yet, so the slice's LEF and its slow
and fast timing views were written from the placed slice of the Slice
placement record, one corner per session. Every figure here is therefore
an estimate that the routed slice's views will replace.

.. image:: shader_rf_place.png

Floorplan
---------

The slice is 103.68 x 184.14 um rather than the planned 90 x 182 um, so the
die is 194.076 x 800.010 um (core 191.916 x 797.850 um). Across the die from
west to east there are the log rows (three 16.72 um macros at a 23.04 um
pitch), a logic strip of 25.33 um and the slice column. Four slices with
8.82 um channels reach 764.17 um, and the north strip above them is 34.76 um.
The 332 issue registers are found by connectivity and held in the north strip
through global placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow corner, ideal clocks
     - WNS +22.4 ps, TNS 0 (``ckpt_req`` and marker pending registers)
   * - Hold, fast corner, before the tree
     - -6.5 ps
   * - Slew
     - 3 pins 16 to 20 ps over 320 ps (INVx1 from the north registers
       to ``u_slice3/issue_packet[63:61]``)
   * - Own cells
     - 19,278 synthesized, 20,574 placed including 3,119 buffers
       (2,689 um2), and 13,811 taps and endcaps
   * - Global route (own session)
     - no overflow, 9.8% of resources used
   * - Floorplan check
     - passed: 5,620 east pins aligned with their slice pins, 312 north,
       113 west, channels 8.82 um

The placer's routability mode was turned off after it looped for fifteen
minutes on its own congestion estimate while global routing showed no
overflow. Supplies of the repair buffers were unconnected after detailed
placement (6,238 pins) until the hook connected them again.

The power grid has M7 straps over the slices down to their M6 supply pins and
M8 and M9 straps fed from a bump map of 64 bumps per rail at a 50 um pitch,
with a bump of each rail over every log row and bank column. The bump map is
written as sign-off feed points. No IR analysis was run.
