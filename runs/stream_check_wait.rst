Check reads under operand reads on both banks
=============================================

A check read of a checkpoint goes ahead of operand reads once it has waited
three cycles (Specification, Read pipeline).
The wait count in ``rf_checkpoint`` sets that turn.
A one-line fault in the count's increment, which advances it only while the
check is already urgent, passed every bench run of 51e0144::

    rtl/rf_checkpoint.sv, line 218
    old: end else if (!check_urgent) begin
    new: end else if (!(!check_urgent)) begin

With it the count stays at zero, and a check read is granted only in a cycle
in which no operand read asks for its bank.
The earlier runs did not hold both banks busy for long while a check was
pending, because the scheduler issues nothing for a warp after its marker,
and warps that wait for their checks leave idle read slots.
The figures moved, but stayed inside every limit (table below).

The ``stream`` run now has a third section (4df213c).
Warps 1 to 7 of each slice read three sources in every instruction and write
nothing for about 2,100 cycles, so operand reads ask for both banks in every
cycle, while warp 0 writes eight registers and sends a marker.
The bench's bound on ``ckpt_req`` of a bounded warp, 1,200 cycles, then fails
with the fault::

    BENCH CHECK FAILED at 23995 ns in run stream: slice 0 warp 0: ckpt_req high for more than 1200 cycles, since cycle 17995 (marker state 2)
    ...
    slice 0 checks: ckpt_req of a bounded warp high for at most 2098 cycles at a time
    ...
    BENCH FAIL

All four slices fail the same way.
Without the fault the run passes, and its first two sections give the same
figures as before.

.. list-table::
   :header-rows: 1

   * - Run (Verilator 5.046, ``+period_ns=1.25``)
     - RTL as committed
     - RTL with the fault
   * - 14 runs of 51e0144 (twelve and the further bench)
     - all pass
     - all pass
   * - ``stream`` of 51e0144, cycles per 100 instructions
     - 406 (recent 308)
     - 413 (recent 312)
   * - ``stream`` of 51e0144, longest ``ckpt_req`` of a bounded warp
     - 471 cycles
     - 485 cycles
   * - ``stream`` of 4df213c
     - pass, 406 (recent 308), longest ``ckpt_req`` 471 cycles
     - fails, ``ckpt_req`` of warp 0 high for 2,098 cycles in every slice

The bench was built with Verilator from the files of ``design.json`` and the
bench's files, in a folder outside the checkout; the fault was applied to a
copy of ``rtl``.
A copy of the slice checker that also printed each fall of ``ckpt_req`` of
warp 0 showed the bit high for 41 cycles in the third section.
That copy is not committed.
The ``stream`` run takes 1.6 s against 1.45 s before.
The gate-level check, which also runs ``stream``, was not run on this change,
because no netlist was built in this session.
