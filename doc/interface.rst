Interface
=========

``shader_rf`` takes instructions, checkpoint markers and configuration writes
from the warp schedulers, sends operand beats to the execution lanes and takes
their results back, and reports errors to the safety monitor.
Every port other than the two clocks is synchronous to ``clk``, except those
of the safety domain (``safety_rst_n``, the safety report, and bit 4 of
``scan_in`` and ``scan_out``), which are synchronous to ``safety_clk``.
Cycle numbers count ``clk`` cycles unless ``safety_clk`` is named.
A port that exists once per slice appears four times at the top, and slice
s's bits of such a port of slice width W are [W·s + W − 1 : W·s].
Warp numbers in packets and on per-slice ports are local to the slice (0 to
7), and the core warp number is 8s + w.
On every valid/ready port a transfer takes place in a cycle in which valid and
ready are both high, and valid never depends on ready.
The pin edges are listed in the Integration notes.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, synchronous to ``clk``
   * - ``safety_clk``
     - in
     - 1
     - safety monitor clock, asynchronous to ``clk``
   * - ``safety_rst_n``
     - in
     - 1
     - safety reset, active low, synchronous to ``safety_clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in ``func`` mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 37
     - chains [3:0] of the top on ``clk``, [4] of the top on
       ``safety_clk``, [5 + 8s + 7 : 5 + 8s] of slice s
   * - ``issue_valid``
     - in
     - 4
     - packet valid, one bit per slice
   * - ``issue_ready``
     - out
     - 4
     - packet ready, one bit per slice
   * - ``issue_packet``
     - in
     - 256
     - packet of slice s at [64s + 63 : 64s]
   * - ``ckpt_req``
     - out
     - 32
     - checkpoint request, bit 8s + w
   * - ``replay_valid``
     - out
     - 1
     - one-cycle pulse, a rollback has finished
   * - ``replay_slice``
     - out
     - 2
     - slice of the rolled-back warp
   * - ``replay_warp``
     - out
     - 3
     - warp within the slice
   * - ``replay_tag``
     - out
     - 8
     - restart tag of the warp's last completed checkpoint, 0 if none since
       reset
   * - ``replay_epoch``
     - out
     - 1
     - the warp's new epoch
   * - ``replay_fatal``
     - out
     - 1
     - the warp is not recoverable and was not restored
   * - ``disp_*``
     - out
     - 4 × slice width
     - dispatch port of each slice (`Dispatch`_)
   * - ``wb_alu_*``, ``wb_ld_*``
     - in, ready out
     - 4 × slice width
     - writeback ports of each slice (`Writeback`_)
   * - ``safety_valid``
     - out
     - 1
     - record valid, registered on ``safety_clk``
   * - ``safety_ready``
     - in
     - 1
     - record ready
   * - ``safety_record``
     - out
     - 32
     - error record (`Safety report`_)

Every output is driven by a register through at most one inverter, because
the approved flops have only an inverting output, and through buffers.
The exception is ``issue_ready``, which the top also clears with its own core
reset register from the first cycle of its reset (`Resets`_).
Bits [5 + 8s + 7 : 5 + 8s] of ``scan_in`` and ``scan_out`` are wired to the
chains of slice s, and ``scan_out[4:0]`` is low until the top's chains are
stitched in the layout.


Issue
-----

A packet is accepted on port s in a cycle in which ``issue_valid[s]`` and
``issue_ready[s]`` are high.
This holds for packets of every type.
``issue_ready[s]`` is low during the core reset and the slice's row
initialisation, and while slice s has no room for another instruction in its
issue register or its operand collectors.
It is also low while a warp of the slice has 248 or more writebacks
outstanding, and it follows the count four cycles after the acceptance of an
instruction and three cycles after the acceptance of a writeback that
changes it.
A warp's outstanding writebacks are two for each of its accepted instructions
with ``dest_valid``, less one for each of its writebacks of any class and two
for each such instruction that the slice drops, and never fall below zero.

.. list-table:: Fields of every packet
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:62
     - type: 0 instruction, 1 checkpoint marker, 2 configuration write,
       3 reserved
   * - 61
     - epoch of the warp, not used by configuration writes
   * - 60:58
     - warp

.. list-table:: Instruction (type 0)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 57:56
     - ``nsrc``, number of source registers, 0 to 3
   * - 55:52
     - ``src0``
   * - 51:48
     - ``src1``
   * - 47:44
     - ``src2``
   * - 43
     - ``dest_valid``, the instruction writes a destination in both beats
   * - 42:41
     - ``dest_class``: 0 general, 1 predicate, 2 address, 3 reserved, legal,
       whose writebacks have no effect
   * - 40:37
     - ``dest_reg``
   * - 36:29
     - ``tag``, returned on dispatch
   * - 28:0
     - reserved

A checkpoint marker (type 1) carries its restart tag in bits 57:50.
A configuration write (type 2) carries the register address in bits 57:50 and
the data in bits 31:0.
Reserved bits are sent as zero and ignored.

Each warp has a one-bit epoch and a rollback flag.
An instruction or marker of warp w is dropped, that is accepted without
effect, while w's rollback flag is set or when its epoch bit differs from w's
epoch.
The flag is set at the end of the cycle in which a rollback of w starts and
cleared at its replay, and a packet accepted in that cycle is dropped as well.
Configuration writes are never dropped.
A packet of type 3 is accepted and discarded.


Dispatch
--------

Each slice sends at most one operand beat per cycle on its dispatch port,
which has no back-pressure.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Slice port
     - Width
     - Content
   * - ``disp_valid``
     - 1
     - a beat is on the port in this cycle
   * - ``disp_data``
     - 768
     - word of slot k and lane l at [256k + 32l + 31 : 256k + 32l], slot k
       holding source k, slots ``nsrc`` and above zero
   * - ``disp_warp``
     - 3
     - warp
   * - ``disp_beat``
     - 1
     - beat
   * - ``disp_tag``
     - 8
     - the instruction's tag
   * - ``disp_dest_valid``
     - 1
     - the instruction's ``dest_valid``
   * - ``disp_dest_class``
     - 2
     - the instruction's ``dest_class``
   * - ``disp_dest_reg``
     - 4
     - the instruction's ``dest_reg``
   * - ``disp_pred``
     - 32
     - predicate bits of lane l's thread at [4l + 3 : 4l]
   * - ``disp_addr``
     - 32
     - the warp's address register
   * - ``disp_poison``
     - 1
     - the beat carries an uncorrectable or parity error, or belongs to a
       warp in rollback (`Rollback and replay`_)

Operands are delivered corrected.
For one warp, both beats of an instruction leave before any beat of a later
instruction, beat 0 first.
Beats of different warps may interleave in any order.
While ``disp_valid`` is low, every other ``disp_*`` output holds the value of
the last beat, except during a core reset.

An instruction accepted at the top in cycle 0 puts its beat 0 on ``disp_*``
in cycle 5 when its slice is otherwise idle and no two of its sources have
equal reg[0].
This also holds for the first instruction after an idle period.
No beat ever leaves before cycle 5.
The values that a beat sees when its registers are being written are given in
`Concurrent requests`_.


Writeback
---------

Each slice has two writeback ports, ``wb_alu_*`` and ``wb_ld_*``, with the
same fields.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Slice port
     - Dir
     - Width
     - Content
   * - ``wb_alu_valid``
     - in
     - 1
     - a writeback is offered
   * - ``wb_alu_ready``
     - out
     - 1
     - the slice takes it, registered
   * - ``wb_alu_warp``
     - in
     - 3
     - warp
   * - ``wb_alu_reg``
     - in
     - 4
     - register, used by class 0
   * - ``wb_alu_beat``
     - in
     - 1
     - beat
   * - ``wb_alu_class``
     - in
     - 2
     - 0 general, 1 predicate, 2 address, 3 reserved
   * - ``wb_alu_mask``
     - in
     - 8
     - lane mask
   * - ``wb_alu_data``
     - in
     - 256
     - word of lane l at [32l + 31 : 32l]

An accepted writeback of warp w, register r, beat b and mask m has this
effect:

* Class 0 writes the lanes in m of register r, beat b.
* Class 1 sets the predicate bits of thread (b, l) to data bits
  [32l + 3 : 32l] for each lane l in m.
* Class 2 sets the address register to lane 0's word when b is 0 and m[0] is
  set, and has no effect otherwise.
* Class 3 has no effect.

Lanes outside the mask keep their values.
Each writeback of class 0, even with an empty mask, each of class 1, and each
of class 2 that takes effect makes one log entry in w's region.
Every writeback of w, whatever its class, ends one of w's outstanding writes.

``wb_alu_ready`` and ``wb_ld_ready`` are registered.
They are low during the core reset and the slice's row initialisation, while
the slice's clock is stopped, and while the slice's write queues or log queue
lack room.
A writeback offered while the slice's clock is stopped wakes the slice, and
ready rises in the next cycle.
The execution lanes return a writeback for both beats of every dispatched
instruction with ``dest_valid``, poisoned or not, and no other writebacks.


Configuration registers
-----------------------

The registers are written by configuration packets and cannot be read.

.. list-table::
   :header-rows: 1
   :widths: 8 18 58 16

   * - Address
     - Name
     - Fields
     - Reset
   * - 0x00
     - ``CKPT_RESERVE``
     - [5:0] reserve, 0 to 32: a warp requests a checkpoint while fewer of
       its log entries than this are free
     - 8
   * - 0x01
     - ``INJECT``
     - [31] arm (0 disarms), [30:29] class (0 data, 1 predicate,
       2 address), [28:27] slice, [26:24] warp, [23:20] register, [19] beat,
       [18:16] lane, [15:10] bit_a, [9:4] bit_b, [3] double (1 flips bit_a
       and bit_b, 0 bit_a alone)
     - disarmed
   * - 0x02
     - ``COUNTER_CLEAR``
     - any write clears the error counters
     -
   * - other
     -
     - writes are ignored
     -

A ``CKPT_RESERVE`` above 32 keeps every bit of ``ckpt_req`` high.
Counting the cycle in which a configuration write is accepted as cycle 0, it
takes effect as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Register
     - Effect
   * - ``CKPT_RESERVE``
     - The new value is used from cycle 2, so ``ckpt_req`` follows it from
       cycle 3.
   * - ``INJECT``
     - The fault is armed or disarmed from cycle 3.
       A predicate or address writeback sees the new setting when it is
       accepted in cycle 2 or later, and the old one otherwise.
       A general writeback accepted in cycle 1 or later sees the new
       setting, and whether one accepted earlier that still waits in a write
       queue sees the old or the new setting is free.
   * - ``COUNTER_CLEAR``
     - The counters are cleared at the end of cycle 2, and events of cycle 2
       and later count from zero.
       A replay is an event of the cycle of its ``replay_valid`` pulse.


Checkpoints
-----------

The log region of a warp holds 32 entries.
It is empty after reset and after each completed checkpoint or rollback.
A write that finds the region full overwrites its oldest entry, marks the
warp not recoverable and produces a record of kind 6.

``ckpt_req`` is a registered output.
Bit 8s + w is high in cycle t + 1 when w's checkpoint is pending at the end
of cycle t, or when in cycle t fewer than ``CKPT_RESERVE`` of w's 32 entries
are free.
An entry counts from the cycle after the slice writes it to the log, so it
shows on ``ckpt_req`` two cycles after that write.
The scheduler sends a marker for w when it sees the bit high and has no marker
of its own pending, and when it starts a new warp in the slot, to set the
warp's first restart tag.
After any marker it issues nothing more for w until it has seen the bit high
and then low again, or until a ``replay_valid`` of w.
The bit is high from the cycle after the marker's acceptance, so its fall
answers every marker, also one sent while the bit was low.

A marker of w accepted in cycle A makes w's checkpoint pending from the end of
cycle A with the marker's restart tag, so ``ckpt_req[8s + w]`` is high from
cycle A + 1.
A second marker while one is pending replaces the tag.
The checkpoint is checked once every instruction of w accepted before the
marker has left on ``disp_*`` and w has no write in flight.
An instruction with ``dest_valid`` has two writes, one per beat.
A write is in flight from the acceptance of its instruction until its
writeback has been taken into the register file and the log.
The check reads every row of w that was written since the last checkpoint and
not read clean since, and the parity of w's predicates and address register.
A single-bit error found by the check is corrected in place and counts as
clean.

When the check is clean, the checkpoint completes.
The warp's region is emptied, the restart tag is recorded, the warp's
not-recoverable mark is cleared and the checkpoint is no longer pending.
``ckpt_req[8s + w]`` then falls one cycle later, or two cycles later when the
region was also short of free entries.
When the check finds an uncorrectable or parity error, the checkpoint is
dropped and a rollback of w starts.


Rollback and replay
-------------------

A rollback of warp w starts when an operand read or a checkpoint check finds
an uncorrectable error in one of w's rows, or when a dispatched beat or a
check finds a parity error in w's predicates or address register.
It produces a record of kind 2 or 3, sets w's rollback flag and cancels w's
pending checkpoint.
The beat that carries the error leaves with ``disp_poison``, except that an
instruction of which no beat has left may be dropped instead, which is free.
From then until the replay, every beat of w that leaves carries
``disp_poison``, every instruction of w of which no beat has left is dropped,
and further uncorrectable or parity errors of w produce no record and no
second rollback.
The writes of the dropped instructions are no longer in flight.

Rollbacks are carried out one at a time, in the order in which they enter
the sequencer's queue.
One request enters per cycle, the one of the lowest core warp number among
those waiting.
The rollback of w waits until w has no write in flight, restores every logged
entry of w from the newest to the oldest, empties w's region and then pulses
``replay_valid`` with w's slice and warp, the restart tag of w's last
completed checkpoint and w's new epoch, and produces a record of kind 4.
After the pulse every register of w, general, predicate and address, holds
its value at w's last completed checkpoint, or its reset value if there was
none.

A non-fatal replay marks w as replayed, and the first log entry of w after it
clears the mark.
The rollback is fatal when w is marked not recoverable once its writes have
drained, or when it started while w was marked as replayed.
Such a rollback restores nothing.
A log entry of w that fails its tag parity during the restore also makes the
rollback fatal, and neither that entry nor any older one is restored.
A fatal rollback empties w's region, pulses ``replay_valid`` with
``replay_fatal`` high and produces a record of kind 5.
The warp then stays marked not recoverable until its next completed
checkpoint, and the scheduler ends it.
A fatal rollback also clears the check flags of w's rows, so that the
uncorrectable row that ended the warp is not checked again, and sets w's
predicates and address register to zero, their reset value, so that a parity
error that ended the warp does not end the next one.
After the pulse the scheduler may start a new warp in the slot with the new
epoch.
Its first packet is a marker, and it writes each general register before it
reads it, since the rows hold what the last warp left.
The marker's checkpoint then checks only rows that the new warp wrote, and
its completion clears the not-recoverable mark.

The edge that raises ``replay_valid`` flips w's epoch and clears its rollback
flag, so from the cycle of the pulse on, packets of w with the new epoch are
accepted and packets with the old epoch are dropped.
The scheduler restarts w at ``replay_tag`` with ``replay_epoch``.
A marker of w that the scheduler counted as pending is void after the pulse.
Epochs are 0 after reset.


Error injection
---------------

A write to ``INJECT`` with the arm bit set arms one fault for the core and
replaces any armed one, and a write with the arm bit clear disarms it.
The fault fires at the first writeback to its target that sees it armed,
inverts the chosen bits in the value as stored and produces a record of
kind 7 with the slice, warp, register, beat and class of the ``INJECT`` write
that armed it, whatever was written to ``INJECT`` since.
A fault fires once.

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - Class
     - Target and bits
     - Fires at
   * - data
     - lane's 39-bit codeword of (warp, register, beat), bits 0 to 31 data
       and 32 to 38 check bits
     - a class 0 writeback to (warp, register, beat) whose mask holds the
       lane
   * - predicate
     - thread (beat, lane) of the warp, bits 0 to 3 predicate and 4 parity
     - a class 1 writeback to (warp, beat) whose mask holds the lane
   * - address
     - the warp's address register, bits 0 to 31 data and 32 parity
     - a class 2 writeback of the warp that takes effect

Which writebacks see a new ``INJECT`` setting is given under configuration
registers.
Restores and corrections in place never fire a fault.
A bit number beyond the target's width flips nothing, and a double fault with
equal bit numbers flips that bit once.
In both cases the fault still fires and is recorded.


Safety report
-------------

A record is taken in a ``safety_clk`` cycle in which ``safety_valid`` and
``safety_ready`` are high.
Once ``safety_valid`` is high, it stays high with ``safety_record`` unchanged
until the record is taken or a reset takes it low.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:29
     - kind
   * - 28:27
     - slice
   * - 26:24
     - warp
   * - 23:20
     - register
   * - 19
     - beat
   * - 18:17
     - class
   * - 16
     - zero
   * - 15:0
     - count, the kind's counter after this event

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Kind
     - Event
     - Register, beat and class
   * - 1
     - corrected error, one per operand or check read with one or more
       corrected lanes and no uncorrectable lane
     - the row's, class 0
   * - 2
     - uncorrectable error
     - the row's, class 0
   * - 3
     - parity error
     - register 0.
       Found on a dispatched beat, that beat, with class 1 when its
       predicate group fails and 2 otherwise.
       Found by a checkpoint check, class 1 when either predicate group fails
       and 2 otherwise, with beat 1 only when the group of beat 1 alone fails.
   * - 4
     - rollback done
     - zero
   * - 5
     - not recoverable
     - zero
   * - 6
     - log overflow
     - the overflowing entry's, register 0 for predicate and address entries
   * - 7
     - injection done
     - as written to ``INJECT`` by the write that armed the fault

Each kind has a 16-bit counter that saturates and is cleared by reset and by
``COUNTER_CLEAR``.
The records of one cycle's events are ordered as follows: the sequencer's
record of kind 4 or 5, the error details of slices 0 to 3, the overflow
records of slices 0 to 3, and the injection records of slices 0 to 3.
This order gives the counts.
Records of one source leave in the order of their events, and the order
between sources is free.
A record's count is the kind's counter before that cycle plus the events of
that kind in this order up to and including the record's own.
Kind 1 counts every corrected read, also those whose record is not sent.

A slice sends one error detail per cycle, and uncorrectable and parity
details go first and are never lost in the slice.
A kind 1 record is therefore lost when another detail of its slice is sent in
its cycle, and when a slice corrects two reads in one cycle.
Each record source has a holding register for one record, and the holding
registers are drained round robin into an 8-entry queue in the core domain,
one record per cycle.
A record is lost when its holding register still holds a record that is not
drained in the same cycle, or when the queue is full at its turn.
A lost record is still counted.


Resets
------

Each reset must be held low for at least 20 ns, which is 16 cycles of
``clk`` or 4 cycles of ``safety_clk``, with both clocks running.
At power-up both resets must be applied, and they may be released in either
order.
After that either reset may be applied alone.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Effect
   * - ``rst_n`` low
     - Counting the first cycle with ``rst_n`` low as cycle 0,
       ``issue_ready`` is low from cycle 1, ``replay_valid``, ``ckpt_req``
       and ``wb_*_ready`` from cycle 2, and ``disp_valid`` from cycle 3.
       A packet accepted in cycle 0 and writebacks accepted in cycles 0 and
       1 are lost with the rest of the core state.
       The error queue and counters are cleared.
       The top's reset register falls at the end of cycle 0, and the two
       flops of the synchronizer that carries it to ``safety_clk`` and then
       the record receiver take it at the next three rising edges of
       ``safety_clk``, or at the next four when the synchronizer's first
       flop does not take the change at the first edge.
       ``safety_valid`` is therefore low from the third or fourth rising
       edge of ``safety_clk`` after the end of cycle 0, at most 20 ns later,
       and stays low while the reset lasts.
       Until that edge a record that was crossing when the reset began may
       still be raised on ``safety_valid`` and taken.
   * - first cycles after ``rst_n`` rises
     - Each slice initialises its rows, and ``issue_ready`` and
       ``wb_*_ready`` stay low for at least 128 cycles.
       Every register, predicate and address register is then 0 with clean
       check bits and parity.
       Regions are empty, epochs, restart tags and counters are 0, no warp is
       marked not recoverable, the injection is disarmed and
       ``CKPT_RESERVE`` is 8.
       A packet or writeback offered in the first cycle waits for ready.
       The top's reset register rises at the end of the first cycle with
       ``rst_n`` high, and the safety side of the record crossing leaves
       reset at the second rising edge of ``safety_clk`` after it, or at the
       third when the synchronizer's first flop does not take the change at
       the first edge.
   * - ``safety_rst_n`` low
     - Counting the first ``safety_clk`` cycle with ``safety_rst_n`` low as
       cycle 0, ``safety_valid`` is low from cycle 1, also after power-up,
       whatever state the registers start in.
       The core runs on, and records keep queueing.
   * - first cycles after ``safety_rst_n`` rises
     - The record that was being transferred when the reset began is sent
       again, then the queue follows in order.
       A record that the monitor took just before the reset may thus be seen
       twice, with the same count.
       ``safety_ready`` may be high in the first cycle.


Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A read and a write of one general row
     - An instruction accepted in cycle I sees every writeback to the row
       accepted in cycle I − 1 or earlier, and no writeback accepted in or
       after the cycle in which the beat leaves.
       Whether it sees a writeback accepted in between is free, and each lane
       then has one of the values it held.
   * - A beat and a write of its warp's predicates or address register
     - A beat on ``disp_*`` in cycle D includes every such writeback accepted
       in cycle D − 3 or earlier and none accepted later.
   * - Two writebacks to one row or register
     - They take effect in the order of acceptance, and in one cycle the ALU
       writeback first, so the load data wins in lanes that both masks hold.
       Each makes the log entry that its class requires, in the same order.
   * - A correction in place and a writeback of one row
     - The correction never replaces data written after the read that found
       the error.
   * - Configuration writes on several ports in one cycle
     - They take effect in port order, so the highest port wins on one
       register.
   * - A configuration write and the events it governs
     - As given under configuration registers.
   * - A checkpoint and a rollback of one warp
     - A marker accepted while the warp's rollback flag is set is dropped.
       A rollback cancels a checkpoint that has not completed.
       The check cannot meet an operand read of the warp, because it waits
       until every earlier instruction has left.
   * - A restore and writebacks
     - The restored warp has no write in flight, so writebacks can only be of
       other warps and touch other rows.
       Both take effect, and writebacks may wait for ready while restores are
       written.
       An instruction of the warp accepted in or after the cycle of the
       ``replay_valid`` pulse sees the restored values.
   * - Rollbacks of several warps
     - They run one at a time in the order of the sequencer's queue, as given
       under rollback and replay.
   * - An injection and a write of its target
     - The first writeback in acceptance order that sees the fault armed
       fires it, the ALU's before the load's in one cycle.
       A later writeback to the same lane replaces the flipped value.
   * - An ``INJECT`` write while a fault is armed
     - The new write replaces or disarms the armed fault.
   * - A log write into a full region
     - The oldest entry is overwritten and the warp is marked not
       recoverable, even when a checkpoint of the warp is pending.
   * - Error events and a full record queue or holding register
     - The new record is lost and counted.
   * - ``safety_rst_n`` during a record transfer
     - The record is sent again after the reset.
   * - ``rst_n`` during any transfer
     - The transfer and all core state are lost, as given under resets.
