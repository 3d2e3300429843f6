Stream throughput
=================

The ``stream`` run of the testbench sends two-source instructions with a
destination on all eight warps of every slice. Each instruction reads the
two results before it and writes the next of the 16 registers, and a marker
goes out whenever ``ckpt_req`` asks for one. On RTL 85b835a the run gives
309 cycles per 100 instructions against the goal of 300::

   slice 0: 352 instructions in 1086 cycles of steady state, issue_ready low in 687 cycles with a packet waiting, no packet ready in 14 cycles
   slice 0: 1388 operand, 700 old-row and 76 checkpoint check reads, 2164 of 2172 bank read slots used
   FIGURE stream_cycles_per_100_instr 309
   FIGURE stream_check_reads_per_100_instr 22

Both read ports are busy in every cycle. Each instruction needs four
operand reads and two old-row reads, and the region of 32 entries asks for
a checkpoint after about 13 instructions at the reset value of
``CKPT_RESERVE``. The check then reads the last result, which no
instruction has read yet. Six reads an instruction on two read ports are
exactly 300 cycles per 100 instructions at full use, so the check reads
alone make the difference.

Method
------

Each attempt was first counted in the reference model, over the stream
instructions of every warp: the reads that remain per 100 instructions,
and half of them as the bound at full use of both ports. It was then
measured on a patched copy of the RTL of 85b835a in the testbench, built
by Verilator 5.046 (``--binary --timing``) from the design's files and run
with ``+test=stream`` and ``+test=workload``, and in the other runs where
the rule could change their outcome. No copy was committed.

The testbench counts reads from the issued program, so for attempts 2 and
3 its old-row count does not show the reads that the copy left out. The
cycle figures are measured.

.. list-table::
   :header-rows: 1

   * - Copy
     - Reads per 100 (model)
     - Bound
     - ``stream``
     - ``workload``
     - Other runs
   * - RTL 85b835a
     - 616
     - 308
     - 309
     - 297
     - all pass
   * - 1, no check read
     - 600
     - 300
     - 302
     - 296
     -
   * - 1, no check read, three collectors
     - 600
     - 300
     - 300
     - 290
     -
   * - 2, one entry per row
     - 616
     - 308
     - 309
     - 293
     - ``overflow`` fails (51 checks)
   * - 3, one entry per row, no space request
     - 503
     - 252
     - 267
     - 293
     - ``overflow``, ``hazards`` and ``rollback`` fail
   * - region packed to 37 rows
     -
     -
     - 309
     - 297
     -

Attempt 1: checks completed by the warp's own reads
---------------------------------------------------

The check at a marker would no longer read the rows that are written and
still unread. The warp's own later operand reads or overwrites of those
rows would complete the checkpoint instead, and the top would keep the
entries of the older interval until then. To bound what any such protocol
can gain, the copy skipped every check read, which is unsafe and served
only for the measurement::

   slice 0: 352 instructions in 1063 cycles of steady state, issue_ready low in 677 cycles with a packet waiting, no packet ready in 2 cycles
   FIGURE stream_cycles_per_100_instr 302

The six reads of each instruction remain, and the slice used 99.3% of its
read slots (2,112 reads in 1,063 cycles). The same copy with three
collectors reached 300 (1,055 cycles), but in trial synthesis three
collectors added 5,306 cells and missed timing by 120 ps, as recorded in
Trial synthesis. The protocol was therefore not built.

Attempt 2: one log entry per row and interval
---------------------------------------------

A general write whose row already has an entry in the warp's current
checkpoint interval would skip its old-row read and its log entry, since
the oldest old row is all a rollback needs. The entry then restores the
whole row, because later writes of the interval may cover other lanes. The
copy kept a flag per row, cleared by a checkpoint that ends well and by a
release.

In the stream no row is written twice between checkpoints. ``ckpt_req``
rises at 25 entries, after about 13 instructions, and the stream cycles
through all 16 registers. The model counts no such write, and the copy
measured 309, the same as the RTL. The workload gained (293), from the
second write of ``r4`` in each iteration. With one entry per row a region
cannot overflow on general rows, so the ``overflow`` run, whose warps write
all 16 registers without a checkpoint and expect the overflow and a fatal
replay, fails::

   BENCH CHECK FAILED at 2420 ns in run overflow: slice 2 warp 7: expected a fatal replay

Attempt 3: longer intervals
---------------------------

With one entry per row, a region of 32 entries holds every general row of a
warp, so a longer interval costs no space. Only the predicate and address
entries can then make a region overflow. Kept apart from the region, for
example as a copy in the slice taken when a checkpoint ends, they would
leave no region able to overflow, and ``ckpt_req`` would no longer need to
ask for space. The copy turned the space request off::

   slice 0: 352 instructions in 938 cycles of steady state, issue_ready low in 513 cycles with a packet waiting, no packet ready in 62 cycles
   FIGURE stream_cycles_per_100_instr 267

After its first 16 instructions each warp of the stream rewrites rows that
are already logged, and half of its old-row reads go. The change removes
the log overflow, ``CKPT_RESERVE`` and the space request from the design.
The ``overflow``, ``hazards`` and ``rollback`` runs, which expect
``ckpt_req`` to follow the reserve and a region to overflow, fail::

   BENCH CHECK FAILED at 1331 ns in run overflow: slice 2 warp 7: ckpt_req is 0, expected 1
   BENCH CHECK FAILED at 2206 ns in run hazards: slice 0 warp 0: ckpt_req is 0, expected 1

Packing the log alone does not help. A region that held 37 rows instead of
32 (the copy raised the region size and the reserve compare to 37) left
the stream at 309 with 20 check reads per 100 instructions.

Outcome
-------

No attempt meets the goal within the design as specified. The first cannot
come under six reads an instruction, the second finds no repeated row in
the stream, and the third changes the log's overflow and reserve behaviour
that the interface specifies and the runs test. The RTL stays at 85b835a,
and the stream goal stays open with 309 and the cause above. The third
attempt is the only way found to the goal, and it changes the
architecture, so it needs its own review before any RTL is written.

The Murphi models were not run again, since no protocol change was kept.
No flow was run.
