#!/usr/bin/env python3
import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import make_cases as cases  # noqa: E402
import rf_model as model  # noqa: E402

NAME = "queue_order"
COMMAND = "python3 tb/queue_order_case.py"
WALKER = 1
WRITER = 3

# A low reserve lets the walker's region hold a long run of one bank. ROOM entries fit in a
# region before ckpt_req asks for a checkpoint.
RESERVE = 2
ROOM = model.LOG_ENTRIES - RESERVE
RUN_ROWS = (ROOM - 2) // 2

# cycles from the walker's signal after its last write to the store that finds the error, from
# the writer's split write to its next write, and from the store to the writes that meet one row
STORE_DELAY = 30
SPLIT_GAP = 40
WRITE_LEAD = 11


def walk(slice_programs, event):
    """The walker writes RUN_ROWS even registers whose beat 1 returns on the load port well after
    every beat 0, so its region holds a run of bank 0 rows, then a run of bank 1 rows, then the
    row that takes a double error. The store that finds the error comes STORE_DELAY cycles after
    the walker's signal. The walk restores the newest entry first, so bank 1 takes a restore in
    each cycle of the run while bank 0 is free. The region stays within the reserve."""
    walker = slice_programs[WALKER]
    walker.drain()
    walker.wait_signal(event)
    walker.marker()
    for index in range(RUN_ROWS):
        op = walker.instruction([], model.CLASS_GENERAL, 2 * (index % 8), cases.PORT_ALU, 1)
        op.split = True
        op.unmarked = True
    walker.drain()
    cases.spaced_inject(walker, event, model.CLASS_GENERAL, register=9, beat=1,
                        lane=walker.slice_index, bit_a=3, bit_b=27, double=True)
    walker.delay(10)
    walker.instruction([3], model.CLASS_GENERAL, 9, cases.PORT_ALU, 2).unmarked = True
    walker.drain()
    walker.signal(event + 1)
    walker.delay(STORE_DELAY)
    walker.instruction([9, 1], None)
    walker.drain()
    walker.wait_replay()
    walker.delay(40)
    walker.signal(event + 2)


def writes(slice_programs, event, older_port, same_register):
    """Writes of the writer during the run of bank 1 restores, the older on one port and the
    younger head on the other.

    Without same_register the region is filled to one entry less than ROOM. The first write is
    split, so its beat 0 takes the last entry long before the run and its beat 1 reaches the
    older port alone as the run starts, where it waits for bank 1. Beat 0 of the second
    write queues behind it. The younger head is beat 0 of the third write, in the free bank 0,
    of the same warp and beat as the second but another register, so it goes first. Its log
    entry takes the region below the reserve, which shows on ckpt_req within the bench's limit
    of its acceptance. Had it waited for the older head, no entry of the writer would reach the
    log before the end of the run, and no other log entry splits the run.

    With same_register the older port's queue holds beat 1 of register 12, which waits for bank
    1, and beat 0 of register 14, and the younger head writes that row again. It must wait
    behind the older write, so the read after the writes finds the younger write's result."""
    writer = slice_programs[WRITER]
    younger_port = 1 - older_port
    writer.drain()
    writer.wait_signal(event - 1)
    writer.marker()
    if same_register:
        writer.signal(event)
        writer.wait_signal(event + 1)
        writer.delay(STORE_DELAY + WRITE_LEAD)
        writer.instruction([], model.CLASS_GENERAL, 12, older_port, 1).unmarked = True
        writer.instruction([], model.CLASS_GENERAL, 14, older_port, 1).unmarked = True
        writer.instruction([], model.CLASS_GENERAL, 14, younger_port, 1).unmarked = True
        sources = [12, 14]
    else:
        for register in range((ROOM - 1) // 2):
            writer.instruction([], model.CLASS_GENERAL, register, cases.PORT_ALU, 1).unmarked = True
        writer.instruction([], model.CLASS_ADDRESS, 0, cases.PORT_LOAD, 1, (0x01, 0x00)).unmarked = True
        writer.drain()
        writer.delay(8)
        writer.expect_ckpt_req(0)
        writer.signal(event)
        writer.wait_signal(event + 1)
        first = writer.instruction([], model.CLASS_GENERAL, 12, younger_port, 1)
        first.split = True
        first.unmarked = True
        writer.delay(SPLIT_GAP)
        writer.instruction([], model.CLASS_GENERAL, 13, older_port, 1).unmarked = True
        younger = writer.instruction([], model.CLASS_GENERAL, 10, younger_port, 1)
        younger.unmarked = True
        younger.reserve_edge = True
        sources = [10, 12, 13]
    writer.drain()
    writer.instruction(sources, None)
    writer.delay(40)
    writer.expect_ckpt_req(0 if same_register else 1)
    writer.marker()
    writer.wait_signal(event + 2)


def queue_order_case():
    """Write queue heads during a walk in each slice: a younger head that goes first while the
    oldest waits for its bank, and one that waits behind an older write of its row, each with
    the older writes on either port. The writer follows only its own markers, so that its
    region fills as the case says."""
    case = cases.Case(NAME, 97)
    case.range_mode = cases.RANGE_LIGHT
    phase = case.phases[0]
    for slice_programs in phase.warps:
        slice_programs[WRITER].flags |= cases.WARP_IGNORE_CKPT_REQ
    for program in phase.all_warps():
        cases.seed_registers(program)
        program.sync()
    phase.warps[0][0].config(model.CONFIG_CKPT_RESERVE, RESERVE)
    for program in phase.all_warps():
        program.sync()
    event = 1
    for same_register in (False, True):
        for older_port in (cases.PORT_ALU, cases.PORT_LOAD):
            for slice_programs in phase.warps:
                walk(slice_programs, event)
                writes(slice_programs, event, older_port, same_register)
                event += 3
    for program in phase.all_warps():
        program.sync()
    phase.warps[0][0].config(model.CONFIG_CKPT_RESERVE, 8)
    for program in phase.all_warps():
        program.sync()
        program.readback()
    return case


def main():
    parser = argparse.ArgumentParser(description="write the queue order case of the testbench")
    parser.add_argument("--case", choices=[NAME], default=NAME)
    parser.add_argument("--directory", default=os.path.join(ROOT, "tests", "cases"))
    arguments = parser.parse_args()
    cases.COMMAND = COMMAND
    case = queue_order_case()
    case.build()
    cases.write_case(case, arguments.directory)
    return 0


if __name__ == "__main__":
    sys.exit(main())
