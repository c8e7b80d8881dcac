#!/usr/bin/env python3
"""Cycle estimate of the gather rate from the issue and fetch rules of hga_tile."""

import argparse
import os
import random
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import hga_model as model  # noqa: E402

# Pipeline figures
AGING_LIMIT = 16
RESULT_CREDITS = 2
TASK_QUEUE = 8
ENTRY_BUFFER = 6
ADJ_WORDS_PER_ROW = 8

# Result credit loop, from the fire of a task's last request to the first fire that can use
# the credit its row returns, without the drain's 256/LANES cycles: the run end (17 cycles at
# 16 lanes, 16 at 32), 9 drain stages and 4 cycles to the output register and back.
RESULT_LATENCY = {16: 30, 32: 29}
# A projection row's run end follows its weight rows by 8 cycles, and its bytes are written
# from the drain's third stage
PROJECT_RESULT_LATENCY = 15


class Task:
    def __init__(self, opcode, half=0, first=0, count=0):
        self.opcode = opcode
        self.half = half
        self.first = first
        self.count = count
        self.rows = []
        self.entries = []
        self.read_done = False
        self.complete = False


def decode(descriptors, fill):
    """Turns descriptors and fill rows into tasks, loads with their rows, and ring entries."""
    tasks = []
    position = 0
    for descriptor in descriptors:
        opcode = descriptor >> 60
        half = descriptor >> 8 & 1
        if opcode == model.LOAD_FEAT:
            task = Task(opcode, half, descriptor & 0xFF, descriptor >> 16 & 0x1FF)
            task.rows = [half * 256 + task.first + i for i in range(task.count)]
        elif opcode == model.LOAD_WEIGHT:
            task = Task(opcode, 0, descriptor & 0x3F, descriptor >> 16 & 0x7F)
            task.rows = list(range(task.count))
        elif opcode == model.LOAD_ADJ:
            count = descriptor >> 16 & 0x3FF
            task = Task(opcode, 0, 0, count)
            rows = fill[position:position + -(-count // 24)]
            task.rows = [min(24, count - 24 * i) for i in range(len(rows))]
            for i in range(count):
                field = rows[i // 24][1] >> (10 * (i % 24)) & 0x3FF
                task.entries.append((field & 0xFF, field >> 8))
        elif opcode == model.VERTEX:
            task = Task(opcode, half, descriptor & 0xFF, descriptor >> 16 & 0xFF)
        elif opcode == model.PROJECT:
            task = Task(opcode, half, descriptor & 0xFF, descriptor >> 16 & 0x1FF)
        else:
            continue
        if opcode in (model.LOAD_FEAT, model.LOAD_WEIGHT, model.LOAD_ADJ):
            position += len(task.rows)
        tasks.append(task)
    return tasks


class Pipeline:
    def __init__(self, tasks, lanes, fill_rate, seed, segment_rows=2):
        self.waiting = deque(tasks)
        self.segment_rows = segment_rows
        self.issued = []
        self.lanes = lanes
        self.drain = 256 // lanes
        self.project_spacing = 32 * (2 if lanes == 16 else 1)
        self.result_latency = RESULT_LATENCY[lanes] + self.drain
        self.project_latency = PROJECT_RESULT_LATENCY + self.project_spacing + self.drain
        self.fill_rate = fill_rate
        self.rng = random.Random(seed)
        self.cycle = 0

        # Loads
        self.load = None
        self.load_rows = deque()
        self.segments = []
        self.adj_words = 0
        self.adj_pending = deque()

        # Ring
        self.ring_entries = deque()
        self.ring_written = 0
        self.ring_read = 0
        self.entry_buffer = deque()

        # Fetcher
        self.queue = deque()
        self.current = None
        self.credits = RESULT_CREDITS
        self.credit_returns = []
        self.last_end = -self.drain
        self.last_row_request = -2
        self.last_project = -self.project_spacing

        # Figures
        self.neighbors = 0
        self.conflicts = 0
        self.busy_cycles = 0
        self.first_request = None
        self.last_request = None

    # Issue in ctrl

    def can_issue(self, task):
        earlier = self.issued
        if task.opcode == model.LOAD_FEAT:
            return self.load is None and all(
                t.read_done for t in earlier
                if t.opcode in (model.VERTEX, model.PROJECT) and t.half == task.half)
        if task.opcode == model.LOAD_WEIGHT:
            return self.load is None and all(
                t.complete for t in earlier if t.opcode in (model.VERTEX, model.PROJECT))
        if task.opcode == model.LOAD_ADJ:
            used = self.ring_written - self.ring_read
            return self.load is None and used + task.count <= model.RING_ENTRIES
        blocked = self.load is not None and (
            self.load.opcode == model.LOAD_WEIGHT
            or (self.load.opcode == model.LOAD_FEAT and self.load.half == task.half))
        return not blocked and len(self.queue) < TASK_QUEUE

    def issue(self):
        if not self.waiting or not self.can_issue(self.waiting[0]):
            return
        task = self.waiting.popleft()
        self.issued.append(task)
        if task.opcode in (model.LOAD_FEAT, model.LOAD_WEIGHT, model.LOAD_ADJ):
            if task.rows:
                self.load = task
                self.load_rows = deque(task.rows)
                if task.opcode == model.LOAD_ADJ:
                    self.adj_entries = deque(task.entries)
            return
        self.queue.append(task)

    # Fill rows

    def accept_fill(self):
        load = self.load
        if load is None or not self.load_rows or self.rng.random() >= self.fill_rate:
            return
        if load.opcode == model.LOAD_FEAT:
            if len(self.segments) <= 4 * (self.segment_rows - 1):
                row = self.load_rows.popleft()
                self.segments += [[(row + s) % 8, 0] for s in range(4)]
        elif load.opcode == model.LOAD_WEIGHT:
            self.load_rows.popleft()
        elif self.adj_words == 0:
            count = self.load_rows.popleft()
            self.adj_words = ADJ_WORDS_PER_ROW
            for _ in range(count):
                self.adj_pending.append(self.adj_entries.popleft())
        self.check_load_done()

    def check_load_done(self):
        if self.load is not None and not self.load_rows and not self.segments and not self.adj_words:
            self.load = None

    # Fetcher

    def next_request(self):
        """Returns (kind, row, run end, last, takes a credit) or None."""
        task = self.current
        if task is None:
            return None
        if task.opcode == model.PROJECT:
            if self.cycle < max(self.last_project + self.project_spacing, self.last_end + self.drain):
                return None
            row = task.half * 256 + task.first + task.position
            return ("proj", row, True, task.position == task.count - 1, True)
        if task.count == 0:
            if self.cycle < self.last_end + self.drain:
                return None
            return ("empty", None, True, True, True)
        if self.cycle < self.last_row_request + (2 if self.lanes == 16 else 1):
            return None
        if not self.entry_buffer:
            return None
        if task.need_target:
            first = task.position == 0
            return ("target", task.half * 256 + task.first, False, False, first)
        last = task.position == task.count - 1
        if not last and len(self.entry_buffer) < 2:
            return None
        run_end = last or self.entry_buffer[1][1] != self.entry_buffer[0][1]
        if run_end and self.cycle < self.last_end + self.drain:
            return None
        row = task.half * 256 + self.entry_buffer[0][0]
        return ("neighbor", row, run_end, last, False)

    def start_task(self):
        if self.current is None and self.queue:
            task = self.queue.popleft()
            task.position = 0
            task.need_target = True
            self.current = task

    def fetch(self):
        self.start_task()
        request = self.next_request()
        if request is not None and request[4] and self.credits == 0:
            request = None
        banks = set()
        if request is not None and request[1] is not None:
            banks = {(request[1] + s) % 8 for s in range(4)}

        # Aged fill segments hold the request
        aged = [segment for segment in self.segments if segment[1] >= AGING_LIMIT]
        if request is not None and any(segment[0] in banks for segment in aged):
            self.conflicts += 1
            banks = set()
            request = None

        # Segment writes into free banks, one a bank
        waiting = []
        for segment in self.segments:
            if segment[0] in banks:
                waiting.append(segment)
            else:
                banks.add(segment[0])
        self.segments = waiting
        for segment in self.segments:
            segment[1] += 1
        self.check_load_done()

        ring_busy = self.read_ring()
        if not ring_busy:
            self.write_ring()
        if request is not None:
            self.make_request(request)

    def read_ring(self):
        if len(self.entry_buffer) > ENTRY_BUFFER - 3 or self.ring_read >= self.ring_written:
            return False
        word_end = (self.ring_read // 3 + 1) * 3
        take = min(word_end, self.ring_written) - self.ring_read
        for _ in range(take):
            self.entry_buffer.append(self.ring_entries.popleft())
        self.ring_read += take
        return True

    def write_ring(self):
        if not self.adj_words:
            return
        self.adj_words -= 1
        ready = min(3, len(self.adj_pending)) if self.adj_words else len(self.adj_pending)
        for _ in range(ready):
            self.ring_entries.append(self.adj_pending.popleft())
        self.ring_written += ready
        self.check_load_done()

    def make_request(self, request):
        kind, row, run_end, last, takes_credit = request
        task = self.current
        now = self.cycle
        if self.first_request is None:
            self.first_request = now
        self.last_request = now
        if takes_credit:
            self.credits -= 1
        if kind == "target":
            task.need_target = False
            self.last_row_request = now
        elif kind == "neighbor":
            self.entry_buffer.popleft()
            self.neighbors += 1
            self.last_row_request = now
            task.position += 1
            if run_end:
                self.last_end = now
                task.need_target = True
        elif kind == "empty":
            self.last_end = now
        else:
            self.last_end = now
            self.last_project = now
            task.position += 1
            self.credit_returns.append((now + self.project_latency, task if last else None))
        if last:
            task.read_done = True
            if kind != "proj":
                self.credit_returns.append((now + self.result_latency, task))
            self.current = None

    def return_credits(self):
        keep = []
        for when, task in self.credit_returns:
            if when <= self.cycle:
                self.credits += 1
                if task is not None:
                    task.complete = True
            else:
                keep.append((when, task))
        self.credit_returns = keep

    def busy(self):
        return bool(self.waiting or self.load or self.queue or self.current or self.credit_returns)

    def run(self, limit=10 ** 6):
        while self.busy() and self.cycle < limit:
            self.busy_cycles += 1
            self.return_credits()
            self.fetch()
            self.accept_fill()
            self.issue()
            self.cycle += 1
        if self.cycle >= limit:
            raise SystemExit("no progress after %d cycles" % limit)
        return self


def simulate(case, lanes, fill_rate, segment_rows=2, seed=1):
    tasks = decode(case.tasks, case.fill)
    return Pipeline(tasks, lanes, fill_rate, seed, segment_rows).run()


def mix_case(name, phases):
    case = gen_cases.Case(name)
    gen_cases.phased_traffic(case, phases)
    return case


def uniform_phases(rng, count):
    return [[[rng.randint(4, 32) for _ in range(4)] for _ in range(4)] for _ in range(count)]


class CaseFiles:
    def __init__(self, folder):
        self.tasks, self.fill = model.read_case(folder)[:2]


def estimate_cases(arguments):
    print("%-12s %5s %9s %8s %10s %9s" % ("case", "lanes", "neighbors", "busy", "rate", "conflicts"))
    for folder in arguments.case:
        case = CaseFiles(folder)
        for lanes in (32, 16):
            tile = simulate(case, lanes, arguments.fill_rate, arguments.segment_rows)
            print("%-12s %5d %9d %8d %10.4f %9d"
                  % (os.path.basename(os.path.normpath(folder)), lanes, tile.neighbors,
                     tile.busy_cycles, tile.neighbors / tile.busy_cycles, tile.conflicts))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fill-rate", type=float, default=1.0,
                        help="probability that a fill row is offered in a cycle")
    parser.add_argument("--phases", type=int, default=50, help="phases of four vertices a mix")
    parser.add_argument("--segment-rows", type=int, default=2,
                        help="feature rows the fill segment buffer holds")
    parser.add_argument("--case", action="append", default=[], metavar="FOLDER",
                        help="estimate this case folder of tests/cases instead of the mixes")
    arguments = parser.parse_args()
    if arguments.case:
        return estimate_cases(arguments)

    rng = random.Random(gen_cases.SEED)
    mixes = [
        ("uniform 4..32", mix_case("uniform", uniform_phases(rng, arguments.phases))),
        ("4 x degree 8", mix_case("eight", [[[8, 8, 8, 8]] * 4] * arguments.phases)),
        ("32, 4, 32, 4", mix_case("mixed", [[[32, 4, 32, 4]] * 4] * arguments.phases)),
    ]
    workload = gen_cases.Case("workload")
    workload.set_defaults()
    phases = [[[workload.rng.randint(4, 32) for _ in range(4)] for _ in range(4)] for _ in range(12)]
    gen_cases.phased_traffic(workload, phases)
    mixes.append(("workload case", workload))

    print("fill rate %.2f, segment buffer of %d rows, result credit loop %d cycles at 16 lanes, %d at 32"
          % (arguments.fill_rate, arguments.segment_rows, RESULT_LATENCY[16] + 16, RESULT_LATENCY[32] + 8))
    print("%-16s %5s %9s %8s %10s %10s %9s"
          % ("mix", "lanes", "neighbors", "cycles", "gather", "busy", "conflicts"))
    for name, case in mixes:
        for lanes in (32, 16):
            tile = simulate(case, lanes, arguments.fill_rate, arguments.segment_rows)
            window = tile.last_request - tile.first_request + 1
            print("%-16s %5d %9d %8d %10.3f %10.3f %9d"
                  % (name, lanes, tile.neighbors, tile.busy_cycles, tile.neighbors / window,
                     tile.neighbors / tile.busy_cycles, tile.conflicts))


if __name__ == "__main__":
    main()
