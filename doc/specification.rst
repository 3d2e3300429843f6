Specification
=============

Malchow-RF is the register file of one shader core in an automotive GPU.
It holds the general, predicate and address registers of 32 warps, protects
the general registers with a SECDED code and the others with parity, collects
source operands for the execution lanes, and restores a warp from its last
checkpoint when an error cannot be corrected.
The block is built in ASAP7 with the yield-approved cell list and runs at
800 MHz.
It consists of four copies of one hardened slice, ``rf_slice``, and the top
level ``shader_rf``, which holds the checkpoint log and the shared control.
The ports and configuration registers are specified in the Interface chapter,
and the notes for chip integration are in the Integration notes.


Organisation
------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Name and planned size
   * - Top level
     - ``shader_rf``, about 19,400 synthesized cells of its own and 12 log
       macros
   * - Slice
     - ``rf_slice``, about 44,000 synthesized cells and 10 bank macros,
       placed as the plain instances ``u_slice0`` to ``u_slice3``
   * - Whole core
     - about 196,000 synthesized cells and 52 macros
   * - Bank macro
     - ``fakeregfile_128x64``, 1R1W with a bit write mask and separate read
       and write clocks
   * - Log macro
     - ``fakeram_256x128``, single port
   * - Clocks
     - ``clk`` for the core and ``safety_clk`` for the safety monitor,
       asynchronous to each other
   * - Resets
     - ``rst_n`` and ``safety_rst_n``, active low, each synchronous to its
       own clock
   * - Modes
     - ``func`` and ``shift``
   * - Parameter
     - ``NUM_COLLECTORS``, operand collectors per slice, 2 by default and
       legal from 1 to 3, never overridden by the top

Before trial synthesis the plan counted 26,000 cells a slice and 15,000 at the top.
Trial synthesis at full size with ``NUM_COLLECTORS`` at 2, the lowest setting
that can keep both banks busy (see `Throughput`_), gave 48,658 cells a slice and 19,270 at the
top, and an area pass then brought the slice to 41,466 cells (record Trial
synthesis).
The slice's netlist of the frozen RTL has 44,148 cells, the figure
``synth_cells`` in the run table of the records, which the sign-off run with
``--record`` on the routed slice of the clean run of 0e04cf9 wrote (stage at
787278f, record Clean run of 0e04cf9, section Slice sign-off).
The plan above is corrected to these counts.
The flop counts (8,741 in the slice after the area pass, 3,951 at the top)
match the planned registers, and the difference lies in the logic
around them: the SECDED decoders of 16 lanes on two banks, the bank-to-slot
crossbar, and about 4,470 inverters after flops, because the approved flops
have only an inverting output (record Trial synthesis).

Memories, clock gates and synchronizers sit behind wrappers: ``rf_bank`` (one
bank of five bank macros), ``rf_log_ram`` (one slice's log of three log
macros), ``rf_clock_gate`` and ``rf_sync`` (two flops).


Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - Timing corner
     - SS, 0.63 V, 100 °C with 5% OCV, hold also at FF
   * - ``clk``
     - 1.25 ns (800 MHz), setup uncertainty 35 ps
   * - ``safety_clk``
     - 5.0 ns (200 MHz), setup uncertainty 150 ps
   * - Scan shift
     - 10 ns on both clocks
   * - Hold uncertainty
     - 10 ps
   * - Core clock skew
     - 100 ps across the hierarchy
   * - Slice utilization
     - 52% at the start of placement
   * - Channels between slices
     - at most 12 µm wide
   * - Idle standard-cell power
     - at most 15% of full load
   * - Static IR drop
     - 2.5% per rail over both levels
   * - SLVT cells
     - at most 35% of instances
   * - Removed cells
     - none at any level

The port delays are given in `Timing budgets`_.


Slice
-----

A slice serves 8 lanes.
A warp of 16 threads runs in two beats of 8 threads, and thread 8b + l runs
in beat b on lane l.
A slice holds 8 warps of 16 general registers of 32 bits per thread.

Storage and code
~~~~~~~~~~~~~~~~

A row holds one beat of one register, which is 8 lane codewords of 39 bits or
312 bits.
The codeword of lane l occupies row bits 39l + 38 to 39l, and row bits 319 to
312 are spare and written as zero.
Each bank consists of five bank macros, and macro m holds row bits 64m + 63 to
64m.
The bank of a row is reg[0] XOR beat, and its address inside the bank is
{warp[2:0], reg[3:0]}, 128 rows.
The two beats of a register therefore lie in different banks, and every
two-beat read or write puts exactly one access on each bank, whatever the
register numbers.
The lane mask of a write drives the macro write mask over the lane's 39 bits,
so a partial write leaves the other lanes untouched.

A codeword holds data bits 31 to 0 and check bits 38 to 32 (c[6:0]).
The code is the (39,32) Hsiao SECDED code.
The column of data bit i is the i-th 7-bit value of weight three in increasing
order: 7, 11, 13, 14, 19, 21, 22, 25, 26, 28, 35, 37, 38, 41, 42, 44, 49, 50,
52, 56, 67, 69, 70, 73, 74, 76, 81, 82, 84, 88, 97 and 98.
The column of check bit j is 1 << j, and c[j] is the XOR of the data bits
whose column has bit j set.
The syndrome is the recomputed check bits XOR the stored ones.
A zero syndrome is clean, a syndrome equal to a column marks a single error in
that bit, which is corrected, and any other syndrome is uncorrectable.
The all-zero word is a codeword.
After a core reset the slice writes it into all 128 rows of both banks
together, which takes 128 cycles, so that a row never written decodes clean.

Predicate and address registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each thread has 4 predicate bits and each warp one 32-bit address register.
Both are flops, with one even parity bit per thread's predicate group and one
per address register.
They need no bank read, so a predicate or address writeback is written from
its port register at the end of the cycle after its acceptance, ahead of any
queued general write, and its old value enters the side log queue in the same
cycle.
When both ports write one predicate group or one address register in the
same cycle, the load's log entry holds the value after the ALU write, so that
a restore from the newest entry to the oldest returns the old value.
The registers are read when a beat is chosen for dispatch, so the value on a
beat does not depend on the write queues.

Read pipeline
~~~~~~~~~~~~~

Each bank has one read port, shared by operand reads, the old-row reads of
writes and the reads of checkpoint checks.
In every cycle the arbiter grants one read per bank, in this order: the
old-row read of a write, a check read that has waited three cycles, the
operand read of the oldest collector or else of the issue register, and any
other check read.
The macro captures the read address at a clock edge, and within the next cycle
its data is decoded (syndrome, single-bit correction and double-bit detection
for each lane) and steered through the bank-to-slot crossbar into an operand
collector slot.
This decode and crossbar cycle is the slice's critical stage.

There is no bypass.
A read waits while its row has a write in a port register, a write queue, the
restore register or a correction register, so no stale row reaches a
collector.
A read with corrected lanes and no uncorrectable lane loads the bank's
correction register, which writes the corrected lanes back in the next cycle
in which no restore takes the bank's write port.
General writes to that bank wait for it.
Lanes that a general write or a restore covers between the read and the write
are left out, and a correction makes no log entry because the register's
value does not change.
A corrected read that finds the correction register still busy is not written
back, and its row stays flagged for the next checkpoint check.

No legal traffic reaches the removal of lanes from a correction.
A general write of the row would have to reach the bank in the cycle in which
the read's data is decoded, so it would already sit in a port register or a
queue when the read is requested, and the read waits for it.
A restore belongs to a warp in rollback, whose walk starts only when the warp
has no read left, so it never covers the row of a read or of a waiting
correction.
Legal traffic does bring a newer write of the row to a waiting correction.
While a walk restores a run of rows of one bank, the correction waits, the
reading instruction's own result reaches the queue behind it, and the
correction is written first.

Operand collectors
~~~~~~~~~~~~~~~~~~

An instruction waits in the slice issue register until a collector is free,
and it requests its first reads from there in the cycle in which it moves.
Each of the ``NUM_COLLECTORS`` collectors holds one instruction in three
operand slots of two beats, 1,536 flops.
A beat leaves on the 768-bit dispatch port once all of its source beats are
present, with a sideband of warp, beat, tag, destination, the beat's
predicates, the address register and a poison bit.
A collector does not dispatch while an older collector holds an instruction
of the same warp.
Among the ready beats a second beat goes first, and otherwise the beat of the
oldest instruction.

Write pipeline
~~~~~~~~~~~~~~

Each writeback port has a port register at the east edge.
A general writeback moves from there into the port's two-entry queue, and a
predicate or address writeback is written into the flops from there.
The arbiter grants at most one old-row read per slice per cycle, because the
log takes one entry per cycle.
The oldest queue head goes first.
When it waits for its bank's write port, the head of the other queue goes
first if its own bank is free and the oldest head's queue holds no write to
its row.
It waits for no other reason.
A grant also needs the bank's write port, which takes a restore first and a
correction second, and a free slot on the log bus.
The old row is read and the new codeword written with the lane mask at the
same clock edge, and the macro returns the old data.
The old row goes unchanged, as the raw codeword, through the log register to
``log_*``, four cycles after the writeback's acceptance at the earliest.
Predicate and address entries wait in a four-entry side queue, and when a
general entry and a side entry both wait, they take turns on the log bus.
The rule that leaves the log macro free for a restore walk is given with
``ctl_walk`` in the Integration notes.

Each port's ready is a register on the free branch.
It is high in cycle t + 1 only when the port's queue occupancy after cycle t,
plus one for a general writeback accepted in cycle t, is at most 1, when the
side queue's occupancy after cycle t, plus the predicate and address entries
of the writebacks accepted in cycle t, is at most 2, when the slice's work
condition of the clock gate (see `Clock structure`_) held in cycle t and when
the rows are initialised.

Each warp has an 8-bit count of outstanding writebacks.
It rises by 2 one cycle after an instruction with ``dest_valid`` loads into
the issue register, falls by 1 when a writeback of any class leaves its port register,
and falls by 2 when an instruction with ``dest_valid`` is dropped.
``issue_ready`` falls at a count of 248, so that the instructions already on
their way cannot overflow the counter.
``warp_busy`` is registered from this count and the slice's write, log, issue
and collector state.

Latency
~~~~~~~

Counted from the cycle in which an instruction is accepted at the top's issue
port, the path to the first operand beat passes five registers:

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Cycle
     - Level
     - Stage
   * - 0
     - top
     - north issue register loaded, configuration packets taken out
   * - 1
     - slice
     - slice issue register at the west edge loaded
   * - 2
     - slice
     - instruction moved to a collector, bank arbitration, read address
       captured by the macro
   * - 3
     - slice
     - macro read, SECDED decode, crossbar, collector slot register loaded
   * - 4
     - slice
     - dispatch register loaded
   * - 5
     - slice
     - first operand beat on ``disp_*``

Each register is loaded at the end of its cycle.
Five cycles is the limit, so no register may be added to this path.
Back-pressure on issue therefore uses the ready signal without a skid stage,
and a sleeping slice is woken from the top's north register one cycle ahead
(see `Clock structure`_).
Two sources with equal reg[0] share a bank on beat 0 and take one more cycle.

Throughput
~~~~~~~~~~

A two-source instruction with a destination needs four operand row reads (two
sources of two beats) and two old-row reads, six reads on the slice's two read
ports.
One such instruction every three cycles thus uses every read slot, and the
target holds only if both banks are busy in every cycle.
The bank mapping puts three of the six reads on each bank.
The limit of one old-row read per cycle allows the two that each instruction
needs in three cycles.
The collectors, the writeback queues and the arbiter must offer each bank a
read in every cycle, which needs at least two collectors, so
``NUM_COLLECTORS`` is 2 or 3 in the released design.
Checkpoint checks of rows that were written and not read since take read slots
too, and the measured figures include them.

The requirement's case, two-source instructions with writeback and operands
spread evenly over both banks, is the ``stream`` run.
Its warps first run instructions that read the results of 15 and 16
instructions before them.
Checkpoints are at most 16 instructions apart, so each check finds nearly
every result since the last checkpoint unread and reads it, which is the
worst case of the requirement for the read ports.
The worst slice's cycles per 100 instructions in the steady state of this
section are the figure ``stream_cycles_per_100_instr``, which must not exceed
300.
The design misses this limit by 35%.
With checks that start round robin (RTL of 0269682) the run measured 406, with
788 reads per 100 instructions (400 operand, 200 old-row and 188 check reads)
and 97% of the bank read slots used.
Each result is read once more by its check, so an instruction needs eight
reads, which take four cycles on the two read ports.

The run's second section reads the two results just before each instruction,
so a check finds only the last result unread.
It gives the figure ``stream_recent_cycles_per_100_instr``, 308 on the same
RTL, with 616 reads per 100 instructions and every bank read slot used.
A warp's 32-entry region takes a checkpoint about every 13 two-source
instructions at the reset value of ``CKPT_RESERVE``.
The check reads, 16 per 100 instructions, make the difference to 300.
Without them the stream would still need six reads an instruction, which is
the limit at full use of both read ports.
Fewer reads need a log that keeps one entry per row and checkpoint
interval, and the stream gains from it only with intervals longer than its
16 registers, which the region's overflow and reserve rules do not allow.
Three attempts on copies of the RTL missed the limit or broke the specified
log behaviour (record Stream throughput, design review R16).
The late-read section and the scheduler that it needs are described in the
record Late-read stream and checkpoint start order.

The ``workload`` run, a filter loop with loads, stores and loop tests,
reports the figure ``slice_cycles_per_100_instr`` against the same limit, and
the same run measured 297.
It meets the limit only because its stores and loop tests read two sources
and write no general row, which leaves 564 reads per 100 instructions, and
because the stores that close each loop read the last destinations, so its
checks read nothing.
Without the loop test the workload measured 304 (record Workload
throughput).

Top
---

Issue ingress
~~~~~~~~~~~~~

Each slice has its own issue port on the north edge, a valid/ready port with a
64-bit packet.
A packet is an instruction, a checkpoint marker or a configuration write.
The north register of each port holds the packet for one cycle.
Configuration writes are decoded there and never reach a slice.
The same stage keeps each warp's epoch bit and rollback flag.
A packet of type 0 or 1 is dropped when, in the cycle of its acceptance, its
warp's flag is set, its epoch differs, or the slice's ``err_ue`` bit of the
warp is high.
Instructions that pass go to their slice, and markers go to the checkpoint
control.

Checkpoint log
~~~~~~~~~~~~~~

Each slice's log is three log macros used as one memory of 256 entries of 384
bits.
Each warp owns an eighth of the entries as a circular region, kept as a head
pointer and a count of used entries.
The memory has a single port.
A log write from the slice always takes it, and a walk reads in the cycles
without a log write.

.. list-table:: Log entry
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - 311:0
     - old value, as on ``log_data``
   * - 314:312
     - warp
   * - 318:315
     - register
   * - 319
     - beat
   * - 321:320
     - class
   * - 329:322
     - lane mask
   * - 330
     - even parity of bits 329:312
   * - 383:331
     - zero

A checkpoint marker is accepted at once into a per-warp pending bit, so it
never holds the issue port.
It reaches the slice and the log control on ``ctl_ckpt_*`` in the next cycle,
where it arms the warp's commit with its restart tag.
A second marker pulses ``ctl_ckpt_*`` again with its own tag.
In the slice the marker sets the warp's pending check, unless the warp's
instructions are being dropped.
The check starts when nothing of the warp counts in ``warp_busy``, which
includes every instruction of the warp that has not fully dispatched, so a
later replay cannot lose an instruction without a destination.
The slice checks one warp at a time.
Checks start round robin, at the first ready pending warp after the one
last started, so a ready warp waits behind at most seven other checks.
The check reads every row of the warp that was written since the last
checkpoint and not read clean since, with one flag per row that general
writes and restores set, and it checks the parity of the warp's predicates
and address register.
A pending or running check of a warp that another error drops ends without
``ckpt_done``.

The top commits the checkpoint when ``ckpt_done_ok`` is high, the marker is
armed and the warp's ``err_ue`` is low in the same cycle.
The commit sets the used count to 0 and keeps the head, records the restart
tag and clears the not-recoverable mark.
A log write of the warp in the commit cycle stays in the region.
A done report clears the pending bit, except in a cycle in which a newer
marker of the warp sits in the north register, because the report then
belongs to the older marker.
A report with ``ckpt_done_ok`` low only clears the pending bit, and the
rollback starts from ``err_ue``, which clears the pending bit and disarms the
marker, also a marker that sits in the north register in that cycle.
An error written before a checkpoint thus turns it into a rollback and is
never locked in.
The register file never refuses a packet for lack of log space.
It requests checkpoints through ``ckpt_req`` instead, and a region that still
overflows overwrites its oldest entry and marks the warp not recoverable.

Rollback sequencer
~~~~~~~~~~~~~~~~~~

One sequencer serves the core and rolls back one warp at a time.
An ``err_ue`` of a warp whose flag is clear sets the flag and raises a
request, and an ``err_ue`` of a warp whose flag is already set is ignored.
The request is registered on the free branch for one cycle before it reaches
the sequencer (see `Rollback branch enable`_).
Requests wait in a 32-bit vector and enter a queue one per cycle, the lowest
core warp number first, so that errors of several slices in one cycle are
served in that order too.
The slice poisons the affected beat and drops the warp's undispatched
instructions, and the flag drops the warp's later packets.
The sequencer waits until the warp's ``warp_busy`` bit is low, walks its
region from the newest entry to the oldest and sends each old value on the
slice's restore bus.
It then releases the slice, empties the region and sends ``replay_*`` with a
new epoch for the warp.
Counting the cycle of ``err_ue`` as cycle e and the first cycle in which the
sequencer finds ``warp_busy`` low as cycle B, a rollback proceeds as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Cycle
     - Event
   * - e
     - ``err_ue``, the flag is set at the end of the cycle
   * - e + 1
     - the request in ``rollback_arrival`` and the sequencer's branch open
   * - e + 4
     - ``warp_busy`` sampled for the first time, when the sequencer is idle
   * - B + 1
     - walk start
   * - B + 2
     - first log read at the earliest, in a cycle without ``log_valid``
   * - r + 2
     - restore beat on ``restore_*`` for a log read in cycle r
   * - last beat + 1
     - ``ctl_release``, or B + 3 when the region is empty or the rollback is
       fatal at its start
   * - ``ctl_release`` + 1
     - ``replay_valid``, whose rising edge flips the epoch and clears the flag

The log control keeps a not-recoverable mark and a replayed mark per warp and
decides at the walk start whether the rollback is fatal.
A walk read whose tag parity fails makes the rollback fatal and suppresses
its beat and every later one, because a corrupt tag would restore the wrong
register.
The slice writes a general entry raw under its lane mask, sets the lanes in
the mask of a predicate entry to the logged groups with their logged parity,
and writes an address entry only when its beat is 0 and mask[0] is set.
Restores make no log entry, set the row's flag for the next check, and take
the bank's write port ahead of corrections and writes.
A fatal rollback restores nothing, and its ``ctl_release_fatal`` clears the
check flags of the warp's rows in the slice and sets its predicates and
address register to zero, so that a new warp in the slot is not ended by the
row or parity error that ended the last one.
The clear wins over a restore that lands at the same edge.
The not-recoverable mark stays until the new warp's first checkpoint
completes.

Error log and safety report
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The error log collects error details from the slices and events of the top,
counts each kind in a saturating counter and queues records for the safety
monitor in the order and with the losses given in the Interface chapter.
A slice reports one error detail per cycle and gives the exact number of
corrected reads in every cycle, so the counter of corrected errors stays
exact when details are lost under load.
Records cross to ``safety_clk`` by a request and acknowledge handshake on held
data, with ``rf_sync`` on the request and on the acknowledge.
Each reset is synchronized into the other domain and holds that side of the
handshake in reset, so neither side sees a false transfer.
While the safety side is in reset, the sender withdraws its request and keeps
the record, so a record taken just before a safety reset is sent again.

Error injection
~~~~~~~~~~~~~~~

The fault model is that of *Evaluation of Transient Fault Effect in the
Register Files of Graphics Processing Units*.
Its fault injector upsets one bit of the data, predicate or address registers
(section 4.1), and its injection algorithm applies the flip in a cycle in
which the target is being written, so that the write itself cannot mask it
(section 4.2).
The configuration register ``INJECT`` arms one such fault, of one or two bits.
A data fault is applied to the new codeword at the old-row read of the first
matching general write, so the bits are inverted as the codeword is stored.
A predicate or address fault is applied to the flops and their parity as they
are written from the port register, and when both ports hit the target in one
cycle, the ALU's write takes the fault.
The injection is one-shot and produces an error record.
The top keeps a copy of each slice's armed fields, and a second copy one
cycle behind it, which the record takes when the slice's ``inj_done``
arrives a cycle after the firing, so a later ``INJECT`` write does not change
the record.
The testbench classifies every injection run as masked, silent or hang in the
sense of section 5.2 of the same document.
A directed run passes only with a masked outcome, with the error corrected in
place or rolled back and the results correct.

Two flipped bits in one predicate group or in the address register leave its
parity unchanged, so such a fault is silent when its value is used.
This is the only silent case of the design.
Two flipped bits in a data codeword are always found, since the code detects
every double error.

Error injection results
~~~~~~~~~~~~~~~~~~~~~~~

The ``inject_campaign`` run first places eleven directed injections:

* two single errors in data rows, one in a data bit and one in a check bit,
  each corrected by its first read, which writes the row back, so that the
  second read and the next checkpoint find the row clean and no second
  corrected record follows,
* a double error, a predicate parity error and an address parity error, each
  written just before a checkpoint marker, so that the marker's check finds it
  and rolls the warp back,
* in slice 0, a double error that a store reads behind a long load, so that
  the warp's rollback waits for the load, and a double error in another warp
  of the slice while that rollback waits,
* in slice 1, a double error that a store reads behind a long load, and a
  double error that the load's own writeback fires while its warp waits to
  roll back, which the walk then erases,
* double errors in two warps that have overflowed their regions.
  One is checkpointed after the overflow and rolls back.
  The other is not, ends as not recoverable, and the scheduler runs its work
  again as a new warp in the slot.

It then places 36 injections, 47 in all, that seed 211 spreads over register
class, slice, warp, register, beat, lane and bit positions.
The class is data with a weight of one half and predicate or address with a
quarter each, an injection flips two bits with a weight of four in ten, and
some bit numbers lie beyond the target.
Each is armed at a point of its warp's traffic chosen by the seed, and the
target is then written and either read, overwritten, left to further traffic
or left to the next checkpoint's check.
No two injections of the seeded part hit the same row or register.

The case generator classifies every injection with the reference model, by
the records that it produces: corrected (kind 1 only), rolled back (kind 2 or
3, then kind 4), not recoverable (kind 5), and otherwise masked or silent.
An injection without an error record is silent when, armed alone, it changes a
dispatched operand or a final register value against a model run with every
injection disarmed, and masked otherwise.
The generator stops when any injection other than the known case comes out
silent.
The testbench compares every dispatched beat and every final register with
the model, and fails when an injection's outcome differs from the model's or
when any watchdog finds a hang.

The counts below are those of the ``inject_campaign`` run of ``signoff run
signoff/shader_rf.toml --only lock,design,bench`` at commit 6b7681a, which
match what ``python3 model/make_cases.py --case inject_campaign --summary``
prints.

.. list-table:: Outcomes of ``inject_campaign``, 47 injections
   :header-rows: 1
   :widths: 16 12 12 12 10 12 14 12

   * - Class
     - Injections
     - Corrected
     - Rolled back
     - Masked
     - Silent
     - Not recoverable
     - Hang
   * - data
     - 30
     - 11
     - 9
     - 9
     - 0
     - 1
     - 0
   * - predicate
     - 13
     - 0
     - 8
     - 3
     - 2
     - 0
     - 0
   * - address
     - 4
     - 0
     - 2
     - 0
     - 2
     - 0
     - 0

The masked injections are faults whose bit numbers lie beyond the target, data
faults overwritten before they are read, and the fault that the walk erases.
The not recoverable one is the directed injection into the warp that overflowed
its region without a checkpoint.
The four silent injections are the known case: two bits of the predicate group
of slice 0, warp 1, beat 0, lane 2 (bits 1 and 3) and of slice 1, warp 0,
beat 0, lane 7 (bits 2 and 3), and two bits of the address register of slice
2, warp 3 (bits 21 and 12) and of slice 1, warp 3 (bits 21 and 17).

``make campaign`` runs a longer campaign outside CI, with the seeded part
alone for each of ``CAMPAIGN_SEEDS`` seeds (20 by default) as a bench run of
its own, and adds up the outcomes.
The table below comes from ``python3 scripts/campaign.py --seeds 100`` (seeds
1001 to 1100) at commit 4c6a638, in which every run passed.

.. list-table:: Outcomes of the longer campaign, 3,600 injections
   :header-rows: 1
   :widths: 16 12 12 12 10 12 14 12

   * - Class
     - Injections
     - Corrected
     - Rolled back
     - Masked
     - Silent
     - Not recoverable
     - Hang
   * - data
     - 1,900
     - 886
     - 557
     - 457
     - 0
     - 0
     - 0
   * - predicate
     - 875
     - 0
     - 562
     - 171
     - 142
     - 0
     - 0
   * - address
     - 825
     - 0
     - 506
     - 30
     - 289
     - 0
     - 0

Every silent injection of it flips two bits inside one predicate group or the
address register.
An injection whose two bit numbers are equal flips that bit once and is found
like a single flip.


Clocks, resets, test and power
------------------------------

Clock structure
~~~~~~~~~~~~~~~

The core clock enters at the middle of the top's west edge, and a trunk in the
top's logic strip carries it to each slice's clock pin on the slice's west
edge.
Each slice has one root clock gate at its clock entry.
The gate is open in a cycle in which ``ctl_wake``, ``ctl_ckpt_valid``,
``ctl_release_valid``, ``inj_arm``, ``inj_disarm``, ``restore_valid`` or a
writeback ready is high, during the core reset, and in the cycle after one in
which the slice held any work (an instruction, a read, a beat, a write, a log
entry, a check, an error report or an outstanding writeback), a control input
above was high or a writeback valid was high.
The work condition reaches the enable through a register on the free branch,
because the gate sits at the root of the tree and its enable has the whole
insertion delay less than a cycle.
The gate thus closes one cycle after the slice's work ends, and a writeback
that waits while the gate is closed opens it in the next cycle.
The slice's own issue valid register would open the gate a cycle late, so the
top's north issue register drives ``ctl_wake`` one cycle before the slice's
issue register loads.
The writeback ready registers and the gate's enable register run on the
free branch.
A high ready holds the gate open, so the edge that accepts a writeback always
reaches the gated registers, and a writeback is never caught by a free
register and missed by a gated one.
The free branch starts with an always-enabled clock gate of the same cell as
the root gate, so that the registers of one port see the same insertion delay
on either branch.

The top is built the same way.
Its free branch starts with an always-enabled gate and clocks the issue
ports, the ``ckpt_req`` registers, the log enable registers ``log_wake``,
the rollback registers ``rollback_arrival`` and ``rollback_wake``, the core
reset register and the synchronizer that carries the safety reset into the
core domain.
Its gated branches clock the configuration logic, the rollback sequencer, the
error log with the record sender, and the log control of each slice, and each
of them is open during the core reset, a log branch from the second cycle of
the reset on.
The enable of a slice's log branch is a register, given in
`Log branch enable`_.
Inner enables come from synthesis clock gating of every register group of
at least four flops with one enable.
The root gates stop each slice's whole tree between kernels, which is how the
idle power target is met.
The testbench's ``idle`` run draws 3.0% of the standard-cell power of its
``workload`` run, 2.54 of 84.1 mW, against 15%.
Both figures come from ``scripts/idle_power.py`` at the typical corner on the
routed netlists of RTL 85b835a and flow fcde062 (record Routed top and the
slice's threshold-voltage ECO), and cover the standard cells of the top and
the four slices with the macros left out, so they are not comparable with
the power of a level's sign-off run.
The inner gates therefore serve active power alone, and they are kept as
synthesis draws them, since fewer gates would not move the
idle figure and each ungated register would need a hold multiplexer in a
slice whose outline is frozen.
The slice's netlist after the area pass at 3da3945 held 185 clock gates in
all (record Trial synthesis).
Every register of a slice sits below the root gate or the free gate and
below at most one inner gate, and the tree is balanced on the registers
behind each gate, not on the gates (see `Skew budget`_).

``safety_clk`` enters on the west edge and clocks only the safety side of the
record crossing.

Log branch enable
~~~~~~~~~~~~~~~~~

Each log gate takes its enable straight from the register ``log_wake`` of
its slice, which runs on the free branch.
The register is high in cycle t + 1 when in cycle t the core reset is
applied, a ``warp_busy`` bit of the slice is high, a warp of the slice has a
checkpoint pending at the top or its rollback flag set, or the slice's issue
port offers a marker (``issue_valid`` high with packet type 1, whether or not
it is accepted).
The branch thus closes one cycle after the last of these falls.

The enable is a register because a slice output leaves a slice's insertion
delay after the slice's clock pin, while the log gate is clocked near the
root of the top's tree, and the wire runs from the slice's west edge to the
log macros.
An OR of the slice's outputs in the same cycle would have less than half
a cycle (record Registered log enables and the safety reset at power-up).
Seating the gate beside the slice does not help, because the clock tree
builder clones the gate next to its registers (record Routed top and the
slice's threshold-voltage ECO).
The register gives the slice's outputs a whole cycle and the issue port its
usual budget, and its output drives only the gate.

Every event that changes the state of the log control in cycle t has a term
of the register high in cycle t − 1:

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - Event in cycle t
     - Term in cycle t − 1
     - Reason
   * - ``log_valid``, a log write, and the overflow record in the cycle
       after it
     - ``warp_busy`` of the entry's warp
     - A general entry leaves the write queue at its old-row grant two
       cycles before ``log_valid``, and a predicate or address entry is in
       the side queue two cycles before.
       Both count among the writes in flight that ``warp_busy`` registers,
       so the bit is high in cycles t − 1 and t, which also covers the
       overflow record.
       An instruction raises ``warp_busy`` two cycles after its acceptance,
       and its first log entry comes at least four cycles after its
       writeback's acceptance.
   * - ``err_ue``
     - ``warp_busy`` of the warp
     - The error comes from a read decoded two cycles before, for an
       instruction in a collector or for a running check, or from a beat or
       a check that ended one cycle before.
       In cycle t − 2 the instruction has not fully dispatched or the check
       is running, which ``warp_busy`` registers for cycle t − 1.
       A warp whose instructions are being dropped reports no error.
   * - ``ctl_ckpt_valid``, a marker
     - the marker at the port
     - The marker is accepted in cycle t − 1.
   * - ``ckpt_done_valid`` of a warp whose marker is armed, a commit or a
       disarm
     - the warp's pending checkpoint
     - The pending bit is set at the end of the marker's acceptance, a cycle
       before the log control arms the marker, and both are cleared by the
       same ``err_ue`` or done report.
       A done report of a warp whose marker is not armed changes nothing.
   * - walk start, walk reads, restore beats, walk end and the release
     - the warp's rollback flag
     - The flag is set at the end of the ``err_ue`` cycle e, the walk starts
       at B + 1, at least e + 5, and the flag is cleared at the edge that
       ends the cycle of the release.
   * - core reset
     - ``core_rst_n`` low
     - The log control is reset from the second cycle of the core reset on.

An assertion in ``shader_rf`` checks in every bench run that ``log_wake`` is
high in every cycle with one of these events.
The ``log_wake`` run of the testbench puts each of them first after an idle
period, while the slice sleeps and its log branch is closed.

The issue port reaches the register through logic, so the floorplan seats it
in the north strip with the issue registers.
Its output then crosses to the log gate as ``ctl_wake`` crosses to a slice's
root gate, with the budget given in `Timing budgets`_.

Rollback branch enable
~~~~~~~~~~~~~~~~~~~~~~

The rollback gate takes its enable from the register ``rollback_wake`` on
the free branch, for the reason given for the log gates.
In cycle t + 1 it is high when in cycle t a warp raises ``err_ue`` with its
rollback flag clear, and ``rollback_arrival`` holds those warps.
The sequencer takes its requests from ``rollback_arrival``, and its branch
stays open while it is busy, so the gate opens in every cycle in which a
request arrives or the sequencer works.
An OR of the slices' ``err_ue`` outputs straight into the gate missed setup
at the top, and the path no longer appears among the top's worst paths at
global route of RTL 9416ab7 (record Rollback gate enable, design review R29).
The cost is one cycle of rollback latency, which the table in
`Rollback sequencer`_ counts.
The checkpoint protocol model lets the sequencer take a queued request any
number of steps after the error report, so it covers the added cycle
unchanged, and ``make model`` passed on RTL 9416ab7 (record Rollback gate
enable).

Skew budget
~~~~~~~~~~~

The 100 ps of skew across the hierarchy is split as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Part
     - Budget
     - Checked by
   * - Inside a slice, with every port register, valid and data alike,
       within 25 ps of the slice's mean arrival
     - 50 ps
     - no check alone
   * - Between the slices' clock pins and the top's flops, after the top's
       tree balances the slices' insertion delay
     - 40 ps
     - no check alone
   * - Error of the slice's timing views
     - 10 ps
     - no check
   * - Every register of the core, across the hierarchy
     - 100 ps
     - flat timing script

The split by level is a budget that no check measures by itself.
The flat timing script (``scripts/flat_timing.py``) takes each register's
clock arrival midway between its early and late arrival, at the slow and the
fast corner, and fails when the spread over every register of the top and
the four slices (``core_skew_ps``) exceeds 100 ps.
It also reports the spread over the registers on the top's port paths
(``core_port_skew_ps``) and prints the spread of each slice and of the top's
own registers, all without a limit.
Sign-off's clocks check holds the registers on the port paths of each level
within 62.5 ps (5% of the period) of that level's mean arrival at every
corner, a wider window than the slice's 25 ps.
In the slice's sign-off of the clean run of 0e04cf9, the 2,522 port
registers lie within 36.3 ps of the mean at SS, 32.5 ps at TT and 31.2 ps at
FF, which passes sign-off and misses the 25 ps of this budget.
The last flat figures are those of the routed top and slices of flow
fcde062, built before the balance on register arrival described below,
186.8 ps at SS and 140.3 ps at FF (record Routed top and the slice's
threshold-voltage ECO, section Project checks on the routed netlists).
No flat figure of the present flow exists.

The slice's timing views are written from the routed slice, one corner per
session and without ``set_driving_cell``, because a driving cell on the clock
port would be counted into every arc.

Both trees are built by the flow's tree builder, which balances clock gates
against each other with chains of delay buffers and so brings the gates, not
the registers behind them, to a common delay.
A script then balances each gate's branch on the mean clock arrival of its
own registers, in six steps, each of which reads the arrivals again after
every round of changes, since a bypass hangs the buffer's loads on the net
above it and a buffer's step depends on its load:

#. Delay buffers above a late branch are bypassed, nearest the root first,
   while every branch below the buffer is late by more than 0.6 of its step.
#. The target is raised to the latest register branch left.
#. A macro clock pin still late is hung, through a ``BUFx12``, on a net
   higher in its gate's tree.
#. An early branch gets buffers in front of its entry pin, half its lack a
   round, while it is early by more than half a step. The step is that of
   its last buffer as measured, 20 ps at first for a ``BUFx2`` in front of a
   gate's 2.1 fF clock pin. A buffer goes in front of a gate only while every
   branch below the gate is early by as much, since a buffer in front of the
   root gate delays the inner gates too. A macro's 25 fF pin gets a
   ``BUFx12``.
#. The registers on each clock net are then a group of their own. An early
   group on a net that clocks only registers gets a ``BUFx2`` in front of the
   net's driver, and an early group on a net high in a gate's tree, beside
   the buffers below it, gets a buffer of its own that takes just its
   registers off the net.
#. The macro clock pins are brought onto their lead once more on
   global-route wires, in up to six rounds, each of which routes the
   changed nets again. A late pin first loses the balance's delay buffers
   that clock only it, nearest the pin first, and otherwise hangs higher in
   its gate's tree through a ``BUFx12`` seated beside its new driver, so
   that one strong buffer drives the long wire. An early pin gets
   ``BUFx12`` buffers in front of it. The placement estimate draws a clock
   wire straight over the macro column, which blocks M1 to M4, while the
   router takes it round the column: in the slice of the clean run of
   cf5b300, which had no such step, macro clock pins arrived up to 147 ps
   later on global-route wires than the balance saw them, and the hold
   buffers on the macros' write data then broke setup by 281.9 ps once
   routed (record Macro clock pins on global-route wires).

The groups are brought to within 25 ps of the latest group, or to the
target if that is later.
Taking a group off a net lightens it, so the branches below come earlier.
Where the groups' target is later than the branches', the slices and macros
clock before the registers.
The flow does not run the insertion rounds again at the groups' target,
because the balance script is an input of the slice's signed-off run.
The records Top trial v3 and Slice clock tree hold the trials of that step.

At the top, the tree builder clones a clock gate whose registers lie far
apart, and the clone keeps the gate's ``ICGx1``.
One such clone drove the first buffers, dummy loads and three macro clock
pins, and its output slew reached 349 ps at global route (record Top trial
v3).
Before the balance, every clock gate whose output slew exceeds 80 ps at the
tree stage therefore gets a ``BUFx12`` beside it that takes all its loads
(``flow/scripts/top_gate_drivers.tcl``).

A branch is the registers behind one gate, one macro clock pin, or at the
top one slice, whose registers sit the middle of its view's shortest and
longest clock tree paths after its clock pin.
The target starts at the mean register clock (the slices' at the top) and is
raised to the latest register branch left after the bypass, since a branch
can gain delay without limit but lose no more than its delay buffers.
The top balances only its own gates and the slices.
A macro's clock pin is planned 50 ps ahead of the target, the hold time of
both macros' Liberty views, so that the macros' inputs need no more hold
delay than a flop's and the bank's read data leaves earlier for the decode
stage.
A macro whose pin shares all its buffers with registers keeps less lead.
Slice 0's log macros at the top share their log gate with 616 registers
and can arrive after them (record Top port strip, power mesh and clock
balance).
The skew targets count registers, and the macros' clock pins are reported
apart.

At the clock tree stage of the slice placed in the clean run of bb185f2
(RTL 85b835a), with the balance script of 656287c, at the slow corner with
placement parasitics, the balance puts the registers from 484.9 ps to
535.3 ps (50.4 ps) and the bank macros' clock pins, their lead counted, from
484.3 ps to 500.6 ps, with 369 buffers inserted (record Slice clock tree,
section Arrivals read again after each change).
Hold repair after the tree then inserts 7,667 buffers.
Its worst endpoints are registers behind inputs whose minimum delay budget
is zero from the mean register clock (``restore_*``) and scan inputs.
The later clean runs built the same slice again.
That of 490ea4d gave the same design through global route (record Routed ECO
in two rounds), and those of eeb97ae and 0e04cf9 repeated it to the figure
(records Routed ECO, third round and Clean run of 0e04cf9).
In the sign-off run of the routed slice of the clean run of 0e04cf9, its
registers clock at a mean of 466.6 ps after its clock pin at SS, 344.1 ps at
TT and 275.2 ps at FF.

Resets
~~~~~~

Both resets are synchronous, and the top registers each of them once on its
own clock.
The registered ``rst_n`` resets the top's core domain and drives the
``rst_n`` of every slice, which registers it once more at its clock entry.
Each reset is carried into the other clock domain through ``rf_sync``.

The safety side of the record crossing is also held by the ``safety_rst_n``
pin itself, so ``safety_valid`` is low from the first ``safety_clk`` edge of
a safety reset.
Registers power up in any state.
Without the pin's own hold, a registered safety reset and a synchronized
core reset that power up released, with the request synchronizer powered up
high, would let the receiver take a record at the first edge of the power-up
reset and raise ``safety_valid`` for one cycle (record Registered log enables
and the safety reset at power-up).
The widths and the effect of each reset at the ports are specified in the
Interface chapter.

Scan
~~~~

Full scan uses ``SDFHx1`` flops, whose chains invert, and ``ICGx1`` clock
gates with their test enable on ``scan_en``.
Each chain stays in one clock domain.
A slice has 8 chains and the top 5 (4 on ``clk`` and 1 on ``safety_clk``).
The scan ports are declared in the RTL at both levels.
The top wires bits [5 + 8s + 7 : 5 + 8s] of its scan ports to the chains of
slice s, and every scan output is tied low in the RTL until the chains are
stitched after placement.
In ``shift`` mode ``scan_en`` is high.

``scan_en`` changes only between two rising edges of ``clk`` that are one
shift period (10 ns, eight core clock periods) apart, and never on an edge,
so a new value has one shift period to reach every register before the edge
that samples it.
``scan_en`` is an input and reaches only the ``SE`` pins and the clock gates'
test enables, through buffers and no register.

Sign-off holds ``scan_en`` by case analysis in each mode, low in ``func`` and
high in ``shift``, so no path from it is timed there.
The flow's own timing (``RF_FLOW_TIMING``) leaves ``scan_en`` free, so that
hold repair also covers the shift paths.
The flow's functional constraints therefore give the paths from ``scan_en``
a multicycle path of 8 core cycles for setup (``constraints/*.func.sdc``).
The setting of 7 for hold that goes with it moves the hold check back to the
launching edge, so these paths keep the normal hold check at the same edge.
At the top the flow leaves out the paths from ``scan_en`` to the
``safety_clk`` registers, because the port's delays count from ``clk``,
which is asynchronous to ``safety_clk``.
The block itself cannot check this rule. The scan shift simulation
(``scripts/scan_flush.py``) asserts it on its own stimulus and stops when
``scan_en`` changes on a rising edge of ``clk`` or between two rising edges
less than 10 ns apart.

Cell list and threshold voltages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The yield-approved cell list is made by a script from the installed Liberty
files at build time.
It removes every cell below unit drive, every nine-input complex gate and all
full-adder, half-adder and majority cells.
Fill, tap and decap cells drive nothing and are kept.
Hold, clock, tie and ECO buffers come from the approved list.
Clock gates, clock buffers and flops start in LVT.
The clock gate wrapper instantiates the LVT ``ICGx1``, which is also the
cell of synthesis clock gating, and the tree builder, the balance script and
the top's gate drivers insert LVT buffers.
The flow's timing repair before the threshold-voltage ECO is not held from
clock gates and can step a gate's flavour.
The top's log gate ``u_gate_log0.u_icg`` was an SLVT ``ICGx1`` at the top's
global route in the routed pass (record Routed pass) and in the routed top of
flow fcde062 (record Routed top and the slice's threshold-voltage ECO).
The routed ECO keeps every sequential cell, clock gates among them, and the
threshold-voltage ECO keeps the flavour of clock gates and clock buffers.
Flops are stepped like any cell on a data path by timing repair and by the
threshold-voltage ECO.


Floorplan
---------

Slice floorplan
~~~~~~~~~~~~~~~

The slice's ten bank macros of 8.36 µm by 33.6 µm take 2,809 µm².
The core is one bank column tall with a 7 µm channel above and below, 182 µm
(181.980 µm on the row grid).
Its width holds the area of the synthesized cells, each flop counted as its
scan twin, and of the macros at the starting utilization of 52%, and it is
rounded up to the common grid of sites and M5 tracks, 102.816 µm.
The floorplan check of the clean run of 0e04cf9 reads a starting utilization
of 51.86% on that core (record Clean run of 0e04cf9), which puts the cells at
about 6,894 µm², so the core is (6,894 + 2,809) / 0.52 / 181.98 ≈ 102.5 µm
wide before rounding.
The outline, 105.408 µm by 184.140 µm with the pin margins, was frozen with
the RTL, and the flow holds later netlists to it.
The long sides face east and west.

The two banks stand back to back in the middle of the slice, each a column of
five macros 168 µm tall, which leaves 7 µm above and below and about 42 µm of
rows on either side.
Bank A is placed R0 with its pins facing west, toward its decoder, the log
capture and restore logic and the west edge.
Bank B is mirrored (MY), so its pins face east, toward the crossbar, the
collectors and the port registers.
The buses that cross the bank columns use M5 and M6 over the macros, where M6
offers about 2,600 tracks over the 168 µm.
The slice routes on M1 to M6.

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - Edge
     - Slice pins
     - Count
   * - East
     - ``disp_*`` (768 data bits and 85 sideband bits), ``wb_alu_*`` and
       ``wb_ld_*`` (276 each)
     - 1,405
   * - West
     - ``issue_*``, ``ctl_*``, ``ckpt_done_*``, ``warp_busy``, ``err_*``,
       ``inj_*``, ``log_*``, ``restore_*``, ``scan_*``, ``clk``, ``rst_n``
     - 823

Pins are placed on M4 and M6 at every third track.
A 182 µm edge has about 3,790 M4 and 2,840 M6 tracks, which gives about 2,200
places, or about 2,100 outside the M6 supply straps.
The east edge is therefore two thirds full and the west edge less than half.
Every slice output comes from a register, with at most one inverter (the
approved scan flop has only an inverting output) and the port buffer between
them.
Timing repair can add a buffer more on an output.
How many outputs of the routed slice have a repair buffer is not recorded.

Top floorplan
~~~~~~~~~~~~~

The four slices stand in one column at the east edge, with only the port
strip east of them, ``u_slice0`` at the south end and plain channels of at
most 12 µm (8.82 µm) between them, so each slice's east edge faces the
execution lanes.
West of each slice its three log macros stand side by side, mirrored so that
their pins face east, and the top's logic strip runs between the log macros
and the slices.
A strip along the north edge holds the issue registers and the configuration
decoder, and each issue port's rollback flags and epochs, which its drop rule
reads with the packet's warp bits.
Each slice's log control (``u_log0`` to ``u_log3``, about 270 registers
each) joins the slice's west outputs to its log macros.
The top is synthesized flat, and global placement draws the four log
controls towards the north strip, which also feeds them.
The registers that form the log macros' address (each warp's write head and
the walk's read index) are therefore seated before global placement in the
logic strip at the height of their own log macros, and released after it
(``flow/scripts/top_log_seats.tcl``), so that the address multiplexer lies
between the slice and its log macros.
Left free, it was placed by the north strip, and slice 0's log address ran
about 650 µm north and back (record Top trial v3).
The other log registers stay free, because seating them moves the fill counts
and the checkpoint request logic that an issue input reaches in the same
cycle away from the north strip.
The walk's warp register stays free too, because it is clocked by the
rollback gate, and seating it makes the tree builder clone that gate beside
slice 0, far from the gate's enable logic.

The die is 195.804 µm by 800.010 µm, frozen with the RTL.
From west to east the width is the log row (3 × 16.72 µm at a pitch of
23.04 µm, 62.8 µm), the logic strip (19.6 µm), the slice (105.4 µm), a port strip
of 5.8 µm and the core margins.
The port strip holds one ``BUFx2`` for each of the 5,620 east ports, seated
by script in the row at its pin's height, so that no slice pin is driven by
or drives a die port directly.
The height is four slices and three channels, 4 × 184.14 µm + 3 × 8.82 µm
= 763.0 µm, and about 34.8 µm for the north strip
(``flow/scripts/top_die_size.tcl``).
The log macros are 84 µm tall and fit beside their slice.
The top's own logic fills these strips only sparsely, so the die size is
set by the slices and the log macros.
Its synthesis in the clean run of 0e04cf9 gave 19,311 cells (record Clean
run of 0e04cf9), and trial synthesis gave 2,487 µm² (record Trial
synthesis).
The north edge carries 312 pins, the east edge 4 × 1,405 and the west edge
113, which leaves the north edge about 2,190 places on M5 and M7 at every
third track.
The top routes on M1 to M7 and uses only M7 over the slices.
M8 and M9 carry power.
Global routing at the top weighs each layer's resistance in its layer
assignment, so that long wires such as each slice's ``issue_ready`` chain up
the logic strip (about 710 µm from ``u_slice0``, an output with no register
at the top) take M7 where it is free.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

A slice has M1 rails, M2 follow pins and M5 and M6 straps, with its supply
pins on M6.
The top has M8 and M9 straps fed from a bump array, with stacked vias through
M7 to the slices' M6 pins, the log macros and the top's rows.
Below them the top's rows have M1 and M2 rails and M5 and M6 straps at a
5.4 µm pitch, M7 straps of 0.544 µm every 10.8 µm cross the whole die, and
M5 straps every 1.8 µm reach the log macros' M4 supply bars
(``flow/scripts/top_pdn.tcl``, and the Integration notes' table of the top
power grid).
Each rail has its own bumps at a 50 µm pitch, with a bump of each rail over
every log row and every bank column.
M8 and M9 carry nothing else, so their straps are as dense as the wide-metal
spacing allows, 1.4 µm of each rail every 5 µm with the two rails 2.5 µm
apart.
A ``VDD`` strap runs under the centre of each bump column, so three ``VDD``
straps lie under each 16 µm ``VDD`` pad, and four ``VSS`` straps, which stand
halfway between the ``VDD`` straps, under each ``VSS`` pad.
No sign-off run has measured the top's drop on this mesh.
The last routed top used a sparser mesh, and its sign-off figure is in the
record Routed top and the slice's threshold-voltage ECO.
Scaled by a comparison of the two meshes on their floorplans, made without
the project's bump map, that figure gives an estimate of about 1.5% for this
mesh (record Top port strip, power mesh and clock balance).

The drops of the two levels add, so the 2.5% limit is shared between them.
The slice gets 0.5% and the top 2.0%.
The split was estimated before any run, with the macro power at full load
given at the end of this section.
The top carries the current of every slice and of the log macros, whose three
macros of 3 mW over 50.2 µm × 84 µm give about 2.1 W/mm² over each log row.
On that estimate a slice fed from via stacks at a 50 µm pitch needs only
about 0.2%, while a top share of 1.5% would not be met over a log row
(design review R12).
The IR analysis feeds the top on the M9 straps under each bump, at the
pad's centre and 6 µm above and below it.
The slice's own drop is to be measured from the points where the top's via
stacks land on its M6 pins.
The slice's sign-off runs feed it along all its M6 pin straps instead
(design review R26), and on that feed the slice's sign-off run of the clean
run of 0e04cf9 measured 0.42% on ``VDD`` and 0.37% on ``VSS``.
Macro power for the estimate is 1.5 mW per bank macro and 3 mW per log macro
at full load.
Sign-off's IR analysis instead runs at the power of its own power check on
each level's workload at the typical corner, and its configuration adds these
two figures to each macro's power from the kit's view.
On that basis the signed-off slice of the clean run of 0e04cf9 drew
72.2 mW, and the slice of the routed pass drew 72.0 mW with 58.2 mW of it in
the bank macros (record Routed pass), so the drops that sign-off measures
rest on other power figures than this estimate.


Timing budgets
--------------

Each internal budget is the period less the external delay and the setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Path
     - External
     - Internal
   * - ``issue_*`` to the top's north register
     - 625 ps input delay
     - 1,250 − 625 − 35 = 590 ps
   * - ``wb_*`` to the slice's east register
     - 560 ps input delay
     - 1,250 − 560 − 35 = 655 ps, about 30 ps of it at the top
   * - Slice register to ``disp_*``
     - 500 ps output delay
     - 1,250 − 500 − 35 = 715 ps, about 30 ps of it at the top
   * - ``safety_ready``, ``safety_rst_n`` and ``scan_in[4]`` to the
       ``safety_clk`` registers
     - 2.0 ns input delay on ``safety_clk``
     - 5,000 − 2,000 − 150 = 2,850 ps
   * - ``safety_clk`` registers to ``safety_valid``, ``safety_record`` and
       ``scan_out[4]``
     - 2.0 ns output delay on ``safety_clk``
     - 5,000 − 2,000 − 150 = 2,850 ps
   * - Top north register to slice issue register
     - none
     - one cycle over up to 650 µm
   * - Slice ``log_*`` register to the log macro
     - none
     - one cycle
   * - Top north register to a slice's root gate enable (``ctl_wake``)
     - none
     - one cycle less the gate's clock lead of about 435 ps on the mean
       register clock (an estimate) and the gate's setup, about 700 ps, of
       which the top keeps 550 ps (see `Slice port budgets`_)
   * - ``issue_*`` and slice outputs to the top's log enable register
     - 625 ps input delay at ``issue_*``
     - 590 ps from ``issue_*``, as for the north register, and one cycle over
       up to 650 µm from a slice
   * - Top log enable register to a log gate's enable (``log_wake``)
     - none
     - one cycle less the gate's setup and the delay from the gate's clock to
       the top's registers, about 700 ps, since the gate is clocked with the
       slices' clock pins in the first routed top and the tree puts the
       registers a slice's insertion delay later

The other inputs (``rst_n``, ``scan_en`` and the scan inputs of the core
chains) have the writeback port's 560 ps, and the other outputs (the
writeback readies, ``issue_ready``, ``replay_*``, ``ckpt_req`` and the scan
outputs of the core chains) the dispatch port's 500 ps, all on ``clk``.
Chain 4 is the safety chain, so its scan ports are timed on ``safety_clk``.
In ``shift`` mode every port has 2.0 ns.
Ports are driven by a ``BUFx4`` cell and loaded with 4 fF.
Flat timing across both levels is checked by a project script.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice is timed on its own with delays at its pins that leave the top its
share of each path.
Every delay counts from the mean clock arrival at the slice's registers.
On the east edge the top's share is a port buffer and a short wire to the die
edge, planned at 30 ps.
On the west edge the launching or capturing register sits in the top's north
strip, up to 650 µm away, or in the logic strip beside the slice.
The root clock gate is the exception, because its clock arrives at the root
of the tree, about 435 ps before the mean register clock of the balanced
tree, so the inputs that open it have less time.
Of the cycle less this lead and the gate's setup, the top keeps 550 ps and
the slice 150 ps for the enable's OR.
The balance raises the mean register clock by about 40 ps over the tree
builder's, which the gate's enable loses, so the top's share is 550 ps and
not the 600 ps of the first tree.
Both figures are estimates, and no run record holds them.
The lead is the mean register clock less the gate's own clock arrival, and
in the sign-off run of the routed slice of the clean run of 0e04cf9 the mean
register clock is 466.6 ps after the clock pin at SS, which bounds the lead
from above.
The rise of about 40 ps agrees with the placed trees of the record Slice
clock tree, section Balance on register arrival, where the tree builder's
sinks have a median of 467.8 ps and the balanced sinks lie from 486.7 ps to
535.2 ps, about 511 ps at the middle.
Whether the top meets 550 ps is not yet shown.
The first routed top was timed against 600 ps, and its slack on these inputs
comes from a hand-off run that no run record keeps (Integration notes,
section Clock gates, and design review R23).

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Slice ports
     - Slice share
     - Delay at the slice pin
   * - ``wb_alu_*`` and ``wb_ld_*`` inputs
     - 625 ps
     - 560 + 30 = 590 ps input
   * - ``disp_*``, ``wb_alu_ready``, ``wb_ld_ready``
     - 685 ps
     - 500 + 30 = 530 ps output
   * - ``issue_*``, ``ctl_ckpt_warp``, ``inj_*`` data from the north strip
     - 465 ps
     - 750 ps input
   * - ``ctl_wake``, ``ctl_ckpt_valid``, ``inj_arm``, ``inj_disarm`` to the
       root gate
     - 150 ps
     - 550 ps input
   * - ``restore_*``, ``ctl_release_*``, ``ctl_walk``, ``rst_n`` from the
       logic strip
     - 815 ps
     - 400 ps input
   * - ``scan_en``, ``scan_in``
     - 355 ps
     - 860 ps input
   * - West outputs (``issue_ready``, ``log_*``, ``err_*``,
       ``ckpt_done_*``, ``warp_busy``, ``inj_done``, ``scan_out``)
     - 315 ps
     - 900 ps output

``issue_ready`` passes through the top to a north pin with a 500 ps output
delay, so the top has 400 ps from the slice pin to its own pin: 1,250 ps
less the 35 ps uncertainty, the 500 ps outside and the slice's 315 ps.
In ``shift`` mode the top's ports have 2.0 ns outside, and the slice's
2.5 ns, which leaves up to 500 ps for the top's wires between them.

Routed ECO
~~~~~~~~~~

The last hold, slew and small setup misses after detailed routing are
repaired on the routed database of each level in three rounds
(``flow/common/routed_eco.tcl``).
Each round is a flow stage of its own, ``route_eco``, ``route_eco_2`` and
``route_eco_3``, between detailed routing and the finish stage, so that a
stopped round leaves the earlier rounds' results in place.
A round reads the routed database and its extracted parasitics for the slow
and the fast corner, and reads the SDC again for the port budgets of the
built tree.
At the slice, a round first reads the clock tree on the routed parasitics
(``flow/common/routed_eco_clock.tcl``).
A subtree below a buffer whose every leaf, a net of registers beside the
tree builder's dummy loads, is clocked more than 50 ps after the mean
register clock, and which clocks a register on a port path, is hung higher
in its gate's tree through a ``BUFx12`` seated beside the new driver, which
drives the long wire alone; a hung subtree that a later round finds more
than 10 ps early gets a chain of ``BUFx12`` in front of it.
The tree builder seats some leaves on the far side of the macro column from
the rest of their gate's tree, and the placement estimates by which the tree
stage balances the registers draw that wire straight over the column: in the
slice of RTL 0269682, three port registers on such a leaf were clocked
122.8 ps after the mean register clock on global-route wires and 107.8 ps
after the port registers' mean at sign-off, against the 62.5 ps window.
Registers never leave their gate's tree.
The round then repairs slew and capacitance, then setup, then hold, all from
the approved cell list, and gives any output that the repair leaves over its
capacitance limit the next stronger cell of its function and threshold
voltage.
The slew margin is 20% and the capacitance margin 10%, because the nets that
the repair makes or changes are timed by placement estimates.
Cells are only added or resized and never removed, and sequential cells
(registers, latches and clock gates) keep their size, so that the clock tree
changes only where the first step hangs or delays a subtree.
Only new and resized cells move in legalization, each with a site clear on
either side.
The wires of every net that the repair touched are removed, and those nets
are routed again incrementally, together with any net on a pin that the
router finds without an access point (DRT-1231).
The round then places fill, writes its database and extracts its parasitics
for the next round, and it fails without a result while a routing violation
remains.

The first round reads the detailed route's database with parasitics
extracted in a session of their own.
Each later round reads the round before's database, with its fill removed in
a session of its own, and that round's parasitics, and it changes nothing
when its timing finds no miss left.
Before its repair, the third round puts a ``BUFx12f_ASAP7_75t_SL`` beside the
driver of every net that still has a pin over its slew limit
(``flow/common/routed_eco_driver_buffers.tcl``).
Such a net crosses the bank columns from a driver already at its largest
size, and the repair cannot place a repeater over the macros, so the buffer
at the driver takes the wire.
The hook fails when the number of pins it reads from the slew report differs
from the timer's count.
The third round writes ``5_route.odb``, from which the finish stage goes on,
so the detailed route's own database stays as it is.
Each round reports the worst and total setup and hold slack at each corner,
the failing endpoints, the slew and capacitance violations, the clock
subtrees hung and delay buffers added, the cells added and resized and the
nets routed again, before and after, in
``5_2_route_eco_1.rpt``, ``5_2_route_eco.rpt`` and ``5_2_route_eco_3.rpt``.

In the clean run of 0e04cf9 the slice's three rounds read, each on its own
extraction after its route (record Clean run of 0e04cf9):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Routed slice
     - Round 1
     - Round 2
     - Round 3
   * - Worst setup slack, slow corner
     - −105.9 ps
     - −5.5 ps
     - +0.8 ps
   * - Worst hold slack, fast corner
     - +4.7 ps
     - +6.6 ps
     - +6.5 ps
   * - Slew violations
     - 11
     - 1
     - 0
   * - Nets routed again
     - 1,701
     - 88
     - 5

The slice's sign-off run of the result then measured setup +11.1 ps at SS
and hold +7.6 ps at FF with no pin over the slew limit.
The margins and the rounds were set by the slice's earlier routed runs,
which the records Slice clock tree, Routed ECO in two rounds and Routed ECO,
third round hold.

Verification
------------

A Python reference model gives the expected result of every run.
Two small Murphi models check the checkpoint, log and rollback protocol and
the slice's read and write pipeline cycle by cycle.
The protocol model has two warps, a log region of two entries with overflow
and one-entry buffers on every link, and checks unexpected messages, stale
packets, the register values after a replay and that every checkpoint and
rollback completes.
It leaves out beats, lane masks, predicates, the address register, faults at
rest and several slices.
The pipeline model follows the implemented slice cycle by cycle, from the
writeback ports to the log bus.
It has beats 0 and 1 of one register as two rows of one lane and one bit in
banks 0 and 1, and a third row in bank 0 that only the restore beats of a
walk write.
Both port registers and their two-entry queues, the order register, the
arbiter with its rule for the other queue's head, the write port priority,
the old-row read and write at one edge, the log register, the four-entry
side queue with its turns on the log bus, the ready rule of each port, the
operand reads and their corrections are modelled as in the RTL.
Every write inverts its register, so a lost, doubled or reordered write
changes a value.
The model checks that an operand read returns the row with every writeback
accepted before its instruction moved into the collector, or its
correction, and that the rows match a shadow model whenever the pipeline is
empty.
It checks that the writes of one row land and reach the log in acceptance
order, each with the old row as it stood, and that side and general entries
each reach the log bus in order and take turns.
It also checks that no queue overflows, that the arbiter grants as
`Write pipeline`_ states, that no legal traffic takes a lane out of a
correction, and that every cycle without input moves some entry on, so the
pipeline drains once input stops.
It leaves out lane masks, the address register, check reads, uncorrectable
errors, poison, fatal walks, predicate restores, reset, row initialisation,
the clock gate, the north and issue registers with ``issue_ready`` and a
second collector, and these rest on the testbench alone.
An instruction has one source.
Faults at rest hit the traffic row in bank 0 only, and walks restore into
bank 0, so bank 1 is never blocked, and its cases mirror those of bank 0.
``make model`` (rumur 2025.02.02, four threads) explored 1,043,534 states
and fired 12,574,623 rules in 70 s without an error, so the model found no
fault in the implemented pipeline, and the protocol model 5,560,380 states
in 60 s, in the run of the commit that added this model.
A copy whose arbiter lets the other queue's head pass a write of its own
row failed the arbiter check after 231,034 states, and with the stated rule
widened alike it failed after 94,766 states on a write landed out of
acceptance order.
One self-checking testbench of ``shader_rf`` tests every slice where it
stands and compares every dispatched beat, every register at the end of a run
and every safety record with the model.
Its runs are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - ``workload``
     - a filter loop on all warps with loads, stores, loop tests,
       checkpoints, long load latencies, accumulate patterns and even
       destinations, giving the figure ``slice_cycles_per_100_instr`` and
       the activity for power
   * - ``random``
     - random traffic with bank conflicts, checkpoints, partial lane masks,
       both writeback ports valid in every cycle and predicates used right
       after they are written
   * - ``idle``
     - idle periods with the clock running, writebacks returning after issue
       stops and the first issue after an idle period, giving idle power.
       After the idle window, a store without a destination issued to a
       sleeping slice, and a core reset while every slice sleeps, followed by
       a readback of the cleared rows
   * - ``inject_data``
     - single-bit and double-bit faults in general registers, among them a
       register written, checkpointed and then read, a fault with a marker in
       flight and packets issued after the error, and a walk under full write
       traffic from the other warps.
       Then ``INJECT`` written again in the cycle in which the writeback that
       fires the armed fault is taken, or up to three cycles later, for
       another slice, the same slice or a disarm, while the kind 7 record
       must name the fault that fired
   * - ``inject_parity``
     - the same for predicate bits and their parity, and for the address
       register.
       Then in each slice a warp past its log region that a predicate or
       address parity error ends with a fatal replay, followed in its slot by
       a new warp whose marker must complete and whose instructions must
       leave unpoisoned
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic at the minimum width, with an access in
       the first cycle after it ends, and partial writes to fresh rows.
       The lanes hold back new writebacks for four cycles before the reset,
       and predicate writebacks taken in its first cycles must be lost,
       which the readback after it checks
   * - ``reset_safety``
     - ``safety_rst_n`` alone in mid-traffic of error records at the minimum
       width, with an access in the first cycle after it ends
   * - ``overflow``
     - a warp that is not checkpointed until its log region overflows, then
       an error in that warp.
       Beside it, a warp ended by a fatal replay is followed in its slot by a
       new warp that starts with a marker and later rolls back and completes
   * - ``hazards``
     - reads right after writes of the same rows, predicate and address
       writes followed at once by instructions that use them, repeated
       markers, reserved packets, instructions without a destination,
       changes of ``CKPT_RESERVE`` checked on ``ckpt_req``, and counted
       corrections around ``COUNTER_CLEAR`` and a disarm.
       Then an instruction that adds to a register holding a single-bit
       fault, on every warp, under traffic that keeps both banks and both
       write queues busy.
       Address writes of one warp that meet on both ports in one cycle, and a
       predicate entry that meets a flood of general entries at the log and
       must show on ``ckpt_req`` within 10 cycles of its writeback's
       acceptance, since the two kinds take turns.
       Then three walks in each slice that restore runs of rows of one bank.
       During them a correction waits while the reading instruction's own
       result arrives and the row is read again, and beat 1 of a row is read
       in all three operand slots while its write waits at the head of a
       queue or behind another write
   * - ``rollback``
     - rollbacks of warps with predicate and address entries under write
       traffic from the other warps, with a marker and stale packets in
       flight, and an error right after a checkpoint.
       Then corrections that wait while another warp's restores take the
       bank's write port, and instructions dropped in a collector and in the
       issue register.
       At the end, a marker sent while ``ckpt_req`` is low, the next
       instruction only after the marker's answer on ``ckpt_req``, and a
       rollback that must not run that instruction twice
   * - ``stream``
     - two-source instructions with a destination and distinct registers on
       every warp, with markers when ``ckpt_req`` asks or before the region
       would overflow.
       The results are first read 15 and 16 instructions later, which gives
       the requirement's throughput figure ``stream_cycles_per_100_instr``,
       and then by the next two instructions, which gives
       ``stream_recent_cycles_per_100_instr`` (see `Throughput`_).
       In a third section warp 0 writes eight registers and sends a marker
       while the other warps read three sources in every instruction and
       write nothing, so operand reads ask for both banks in every cycle for
       about 2,100 cycles and the check reads of warp 0 are granted only
       after three cycles of waiting (see `Read pipeline`_).
       Every warp's ``ckpt_req`` must fall within 1,200 cycles of its rise
   * - ``inject_campaign``
     - directed injections and a campaign of injections chosen by seed, each
       classified against the reference model (see `Error injection
       results`_)
   * - ``log_wake``
     - slice by slice, each log event first after an idle period with the
       slice asleep and its log branch closed: a marker whose check reads
       rows, a marker right after 24 log entries whose rows were all read,
       so that its check completes at once and ``ckpt_req`` after the next
       write shows whether the region was emptied, a general, a predicate and
       an address write, the write that takes a double error and the store
       that finds it, whose walk runs while the slice has nothing else to do
   * - ``queue_order``
     - slice by slice, writes of one warp on both writeback ports while a
       walk restores a run of 15 rows into bank 1, with ``CKPT_RESERVE`` at 2
       so that the region can hold the run.
       A younger queue head in bank 0, of the same warp and beat as a write
       in the other queue but of another register, must go first while the
       oldest head waits for bank 1, and its log entry, which takes the
       region below the reserve, must show on ``ckpt_req`` within 10 cycles
       of its writeback's acceptance.
       A younger head that writes the row of the other queue's second write
       must wait behind it, which a read right after the writes checks.
       Each case runs with the older writes on either port

Sign-off's bench check takes at most twelve runs, so the sign-off
configuration of each level gives ``log_wake`` and ``queue_order`` as a
further bench of the same top, which its coverage and mutant checks run.
The gate-level check and a release do not run them.

The bench reads the arbiter rule of `Write pipeline`_ as follows.
When the oldest queue head waits for its bank's write port, the head of the
other queue is granted if its bank is free and the oldest head's queue holds
no write to its row.
A head that waited longer than that rule allows would delay its log entry
and its row, and ``queue_order`` checks the log entry on ``ckpt_req``.

Project scripts cover a scan shift simulation through every chain, a
four-state simulation in which no control output is unknown after reset, flat
timing and flat skew across both levels, the threshold-voltage mix and
removed-cell count of every routed netlist, and the idle power ratio.
Sign-off runs at both levels as configured in ``signoff/``.
Its gate-level check runs the twelve testbench runs, ``inject_campaign``
among them, on the synthesized and the final netlist.
The further bench (``log_wake``, ``queue_order``) runs on RTL only.
The runs read their case files from ``tests/cases``, which
``model/make_cases.py`` writes, and the plusarg ``+cases`` names another
directory, as ``make campaign`` does for its seeds.
``tb/queue_order_case.py`` writes the ``queue_order`` case with the same
generator and reference model.

Mutants
~~~~~~~

Sign-off's mutant check counts a mutant as caught when a run of the bench or
of the further bench fails or hangs.
Its run at commit e95dd75 caught 30 of 30 mutants and 20 of 20 in control
logic at the slice, and 29 of 30 and 19 of 20 at the top, against bars of 26
and 14.
The twelve runs alone, which is what a release counts, catch 29 of 30 and
20 of 20 at the slice and the same as above at the top.
Three mutants had survived the twelve runs and ``log_wake``.

.. list-table::
   :header-rows: 1
   :widths: 46 12 42

   * - Mutant
     - Draw
     - Outcome
   * - ``rf_write_path.sv`` line 272, ``reg_a == reg_b`` stuck at 1 where the
       load head is compared with the second write of the ALU queue
     - slice
     - caught by ``queue_order``
   * - ``rf_pred_file.sv`` line 123, ``!reset`` stuck at 1 in ``ld_hit`` of
       one predicate group
     - top
     - equivalent under every legal reset
   * - ``shader_rf.sv`` line 249, ``~core_rst_n`` stuck at 1 in ``log_wake``
     - top
     - survives, changes only the log branch enable

With the first mutant the load head waits while the ALU queue holds any
write of its warp and beat, not only a write of its row.
It then cannot go first while the oldest head waits for a restore, its log
entry waits for the end of the restore run, and ``ckpt_req`` misses the
bench's limit of 10 cycles in every slice of ``queue_order``.

The second mutant lets a load predicate writeback that sits in the port
register in the first cycle of the slice's reset write its lanes into the
group, which the design clears instead.
The ``reset_core`` run brings this case to the even slices, the same case on
the ALU port to the odd ones, and an address write of warp 0 on the other
port to every slice, and no output can show it, for these reasons.

* The slice registers its reset from the top's registered ``rst_n``, which
  the Interface chapter holds low for at least 20 ns, so the slice's reset is
  high in at least 16 consecutive cycles.
* The reset clears the port register's valid bit at the end of its first
  cycle, so in the second cycle no write reaches the group, and the group is
  cleared at the end of that cycle.
  The root gate is open in every cycle of the reset, so that edge reaches
  the group.
* In the second cycle the group reaches only the dispatch register, the
  parity events, the checkpoint check and the side log queue.
  The reset has cleared the collectors, the check and the port register at
  the end of the first cycle, so none of them loads a value or raises a
  request in that cycle, and no clock gate enable reads the group.

Only a reset of a single cycle would keep the value, and no legal input
gives one.
Sign-off's proof allows any input, so it cannot replace the mutant.
The same holds for a mutant that removes the reset from the ALU, load or
restore write of any predicate group or address register, such as
``abandon[0]`` stuck at 0 in ``alu_select`` of warp 0's address register.
The fatal release that also clears them meets no ALU or load write of its
warp, because the rollback waits until the warp has no write in flight and
the warp's next instruction is accepted no earlier than the replay pulse,
one cycle after the release.
It meets a restore only when a log entry fails its tag parity, which no port
can cause.

The third mutant holds ``log_wake`` high in every cycle from the first
clock edge, so each log branch stays open while its slice is idle, where
`Log branch enable`_ closes it.
The log control changes state only with the events of the table in that
section, and each of them finds the branch open in the design as well, which
the assertion in ``shader_rf`` checks in every run.
Outside the first cycle of a core reset the extra edges therefore change no
register of the log control and no log macro, and in that cycle they reset
the log control one cycle early, while ``ckpt_req`` and the rollback
sequencer are already held by the reset.
No port shows the mutant, and the testbench observes only the ports, as
sign-off requires of a bench.
Because the enable that it changes is specified, the mutant is not
equivalent, and it stays a survivor.
Its cost is the clock power of the four log branches between kernels, which
has not been measured.

A mutant that loads the dispatch register's ``parity_event_warp`` in every
cycle, not only with a beat, changes no output either.
Every reader of the register qualifies it with ``parity_event_valid``, which
is high only in the cycle after a beat, when both designs hold that beat's
warp.
Sign-off's proof does not finish on the top within its time limit, so such a
mutant stays a survivor there.

A mutant that lets the wait count of a checkpoint check advance only while
the check is already urgent (``rf_checkpoint.sv``, the increment of
``wait_count``) leaves every check read behind every operand read.
The third section of ``stream`` fails with it, since ``ckpt_req`` of warp 0
stays high for 2,098 cycles in every slice against the bench's limit of
1,200 (record Check reads under operand reads on both banks).
