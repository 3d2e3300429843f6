Integration notes
=================

``shader_rf`` is delivered as a hardened block of about 180 µm by 800 µm with
four hardened slices inside.
Its north edge faces the warp schedulers, its east edge the execution lanes,
and its west edge the safety monitor, the clock and reset sources and the scan
controller.
The behaviour at the ports is specified in the Interface chapter, and the
timing budgets at the ports are given in the Specification.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 72 18

   * - Edge
     - Ports
     - Pins
   * - North
     - ``issue_valid``, ``issue_ready``, ``issue_packet``, ``replay_*``,
       ``ckpt_req``
     - 312
   * - East
     - ``disp_*``, ``wb_alu_*`` and ``wb_ld_*`` of each slice, in line with
       that slice's own pins
     - 4 × 1,405
   * - West
     - ``clk``, ``rst_n``, ``safety_clk``, ``safety_rst_n``,
       ``safety_valid``, ``safety_ready``, ``safety_record``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 113

The slices stand from north to south in the order ``u_slice0`` to
``u_slice3``, and the east pins of each slice lie beside it.
The block uses every layer up to M9, with M8 and M9 for power, so no chip
signal is routed across it.


Slice ports
-----------

The east ports of ``rf_slice`` are the dispatch and writeback ports at slice
width, with the names and fields of the Interface chapter.
The ports below are on its west edge and connect to the top only.

.. list-table::
   :header-rows: 1
   :widths: 26 7 10 57

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - the top's registered core reset
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - the slice's chains, wired to bits [5 + 8s + 7 : 5 + 8s] of the top's
       scan ports
   * - ``issue_valid``
     - in
     - 1
     - the top's north register holds an instruction for this slice, which
       the slice issue register loads at the end of the cycle
   * - ``issue_packet``
     - in
     - 64
     - instruction packet, type 0 only
   * - ``issue_ready``
     - out
     - 1
     - high in cycle t when the top may accept an instruction at its port in
       cycle t, the slice then having room for it in its issue register or a
       collector at the end of cycle t + 1
   * - ``ctl_wake``
     - in
     - 1
     - copy of the north register's valid, which opens the root clock gate
       for the edge that loads the slice issue register
   * - ``ctl_ckpt_valid``, ``ctl_ckpt_warp``
     - in
     - 1, 3
     - pulse, a checkpoint marker of the warp was accepted, ignored while
       the slice drops the warp's instructions
   * - ``ckpt_done_valid``, ``ckpt_done_warp``, ``ckpt_done_ok``
     - out
     - 1, 3, 1
     - pulse, the warp's checkpoint check has run to its end.
       ``ckpt_done_ok`` is 0 when it found an uncorrectable row or a parity
       error, and ``err_ue`` of the warp follows in the next cycle.
   * - ``ctl_release_valid``, ``ctl_release_warp``, ``ctl_release_fatal``
     - in
     - 1, 3, 1
     - pulse, the restore walk of the warp has ended, and from the next
       cycle the slice takes the warp's instructions and reports its errors
       again.
       With ``ctl_release_fatal`` the rollback restored nothing, and the
       slice clears the check flags of the warp's rows.
   * - ``ctl_walk``
     - in
     - 1
     - high while a restore walk of this slice's log runs.
       When it is high in cycle t, ``log_valid`` is low in cycle t + 1 or
       t + 2.
   * - ``warp_busy``
     - out
     - 8
     - registered, per warp, high while the warp has writebacks outstanding,
       a write in a port register, write queue, log stage, side queue or log
       register, an instruction that has not fully dispatched, or a running
       checkpoint check.
       An instruction on ``issue_valid`` in cycle t shows from cycle t + 2.
   * - ``err_ue``
     - out
     - 8
     - per warp, pulse on the warp's first uncorrectable or parity error,
       which starts a rollback.
       Later errors of the warp are not reported until
       ``ctl_release_valid``.
   * - ``err_valid``, ``err_kind``, ``err_warp``, ``err_reg``, ``err_beat``,
       ``err_class``
     - out
     - 1, 2, 3, 4, 1, 2
     - one error detail per cycle, kind 1 corrected, 2 uncorrectable,
       3 parity.
       Details of kinds 2 and 3 are held one per warp and never lost.
       A corrected detail is sent only in a cycle without them.
   * - ``err_ce_count``
     - out
     - 2
     - number of kind 1 events in this cycle, 0 to 2
   * - ``inj_arm``, ``inj_class``, ``inj_warp``, ``inj_reg``, ``inj_beat``,
       ``inj_lane``, ``inj_bit_a``, ``inj_bit_b``, ``inj_double``
     - in
     - 1, 2, 3, 4, 1, 3, 6, 6, 1
     - pulse that arms the slice's one-shot fault with these fields from the
       next cycle on and replaces an armed one
   * - ``inj_disarm``
     - in
     - 1
     - pulse that disarms the fault from the next cycle on
   * - ``inj_done``
     - out
     - 1
     - pulse, the armed fault has fired
   * - ``log_valid``
     - out
     - 1
     - an old value for the log, at most one per cycle
   * - ``log_data``
     - out
     - 312
     - raw old row, or the old predicate groups with lane l's 4 bits and
       parity at [5l + 4 : 5l], or the old address register at [32:0], and
       zero in the higher bits.
       It holds its value while ``log_valid`` is low.
   * - ``log_warp``, ``log_reg``, ``log_beat``, ``log_class``, ``log_mask``
     - out
     - 3, 4, 1, 2, 8
     - the entry's tag, with the register, beat, class and mask of the
       writeback, and register 0 for predicate and address entries
   * - ``restore_valid``
     - in
     - 1
     - a restore beat, which the slice takes in any cycle
   * - ``restore_data``, ``restore_warp``, ``restore_reg``,
       ``restore_beat``, ``restore_class``, ``restore_mask``
     - in
     - as ``log_*``
     - the logged entry to write back

Counting the cycle in which the top accepts a packet as cycle 0, an
instruction reaches the slice on ``issue_valid``, ``issue_packet`` and
``ctl_wake`` in cycle 1, and a marker on ``ctl_ckpt_*`` in cycle 1.
A write to ``INJECT`` pulses ``inj_arm`` at the slice that it names and
``inj_disarm`` at the other three in cycle 2, or ``inj_disarm`` at all four
when its arm bit is clear.
``ctl_ckpt_valid`` for a warp must come no earlier than the ``issue_valid``
cycle of the warp's last instruction before the marker, which the top's single
north register per port ensures.


Clocks and resets
-----------------

``clk`` runs at 800 MHz, the memory fabric's LPDDR5X rate divided by eight,
and enters at the middle of the west edge.
``safety_clk`` runs at 200 MHz, asynchronous to ``clk``.
The block divides no clock, and every port is timed to the clock of its own
domain at the boundary.
In ``shift`` mode ``scan_en`` is high and both clocks run at the scan shift
rate, and in ``func`` mode ``scan_en`` is low.

``rst_n`` and ``safety_rst_n`` are active low, and each must be asserted and
released synchronously to its own clock.
At power-up both resets are applied with both clocks running, and they may be
released in either order.
Afterwards either reset may be applied alone.
The minimum widths and the first cycles after each reset are specified in the
Interface chapter.
The warp schedulers must wait for ``issue_ready`` after a core reset.


What the block assumes
----------------------

Warp schedulers
~~~~~~~~~~~~~~~

* Each scheduler keeps a one-bit epoch per warp, 0 after a core reset, sends
  it in every packet of the warp and takes ``replay_epoch`` at each replay of
  the warp.
* It issues an instruction that reads a register no earlier than the cycle
  after the writebacks of both beats of the register's producer were
  accepted, as the visibility rules of the Interface chapter require.
* It sends a checkpoint marker when the warp's ``ckpt_req`` bit is high and
  none of its own is pending, and issues nothing more for the warp until the
  bit falls.
* It sends a checkpoint marker when a warp starts a kernel, so that a later
  rollback never restores a previous kernel's values and a warp slot that
  ended as not recoverable is cleared.
* On ``replay_valid`` it restarts the warp at ``replay_tag``, or ends the warp
  when ``replay_fatal`` is high, and it counts its own marker of the warp as
  void.
* It writes ``CKPT_RESERVE`` with a value of at most 32 and uses ``INJECT``
  only for test.

Execution lanes
~~~~~~~~~~~~~~~

* The lanes take every beat on ``disp_*``, which has no back-pressure.
* They return a writeback for both beats of every dispatched instruction with
  ``disp_dest_valid``, poisoned or not, and no other writebacks.
  The result of a poisoned beat may be any value, because the rollback
  restores the register.
* They keep ``wb_*_valid`` independent of ``wb_*_ready``.

Safety monitor
~~~~~~~~~~~~~~

* The monitor takes records on ``safety_valid`` and ``safety_ready`` in the
  ``safety_clk`` domain.
* It accepts a record that is sent twice around its own reset, as given
  under resets in the Interface chapter.

Timing and power
~~~~~~~~~~~~~~~~

The chip meets the port delays, drivers and loads given under Timing budgets
in the Specification, which the block is signed off with.
The chip's bump map places bumps of each rail at a 50 µm pitch over the
block, with a bump of each rail over every log row and every bank column, and
the block's IR drop figures assume this feed.


Hand-off views
--------------

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - View
     - Content
   * - GDS
     - routed layout of ``shader_rf`` with the four slices merged, and of
       ``rf_slice``
   * - LEF
     - abstract of ``shader_rf`` for the chip floorplan, and of ``rf_slice``
       for the top
   * - Liberty
     - timing model of each level at the SS, TT and FF corners, one file
       per corner, written from the routed layout
   * - Netlist
     - final Verilog netlist of each level
   * - SPEF
     - parasitics extracted from each level's routed layout
   * - SDC
     - constraints of each level for the ``func`` and ``shift`` modes

Timing and power figures that involve the bank and log macros rest on the
kit's abstract macro models and are estimates.
