import argparse
import bisect
import math
import random
from dataclasses import dataclass, field

from ibc_model import (CTU_SIZE, OK, check_reference, pu_count, pu_of_step, pu_rects, reference_area, transform_units,
                       unpack_command)
from workload import area_shares, make_stream

BUDGET = 1400

PAIR_GROUPS = 256
FILL_LATENCY = (64, 256)
QUEUE_UNITS = 16

# A group is readable by a fetch issued in the cycle after its W2, eight
# cycles after its own F0. The in-flight compare is keyed by row and group,
# because a row-only key stalls every unit with bv_y = 0 on its own writes.
WRITE_TO_READ = 8
ISSUE_TO_ACCEPTED = 8

# A chroma block of Hc rows takes Hc + 3 reads a column, and each read from the
# fourth on gives a result. The dummy rows of an even vertical vector take their
# issue cycle like the others.
CHROMA_LEAD_ROWS = 3
RESULT_QUEUE = 8
RESULT_LEAD = 3
RESULT_TAKEN = 4
FRONT_DELAY = 2

# A command that the bench holds back until pic_ has taken a given step is
# taken by the decoder PIC_LATENCY + HOLD_TO_TAKE cycles after that step's F0.
# The unit is pushed after one cycle for the CU command, three for each PU
# command and one for the push, and both walkers can issue from it
# PUSH_TO_ISSUE cycles after the push.
PIC_LATENCY = 9
HOLD_TO_TAKE = 2
PUSH_TO_ISSUE = 6

LUMA = 0
CHROMA = 1


@dataclass
class Step:
    x: int
    y: int
    ctu: int
    unit: int
    last_of_ctu: bool = False
    window: list = field(default_factory=list)
    writes: list = field(default_factory=list)
    far: list = field(default_factory=list)
    chroma_read: int = -1


@dataclass
class ChromaRead:
    unit: int
    near: bool
    produce: bool
    window: list = field(default_factory=list)


@dataclass
class Run:
    first: int
    per_row: int


@dataclass
class Segment:
    unit: int
    ctus: set
    groups: list = field(default_factory=list)


def decode_units(commands, holds=None):
    units = []
    ctu = 0
    index = 0
    while index < len(commands):
        fields = unpack_command(commands[index])
        fields["hold"] = holds[index] if holds else 0
        index += 1
        vectors = []
        if fields["ibc"]:
            for _ in range(pu_count(fields["part"])):
                command = unpack_command(commands[index])
                if holds and holds[index]:
                    raise ValueError(f"command {index}: only a CU command can be held")
                vectors.append((command["bv_x"], command["bv_y"]))
                index += 1
        units.append((ctu, fields, vectors))
        ctu += fields["last"]
    return units


class Workload:
    """Steps, far groups and chroma reads of one stream, in walk order."""

    def __init__(self, commands, width_ctus, height_ctus, chroma_420, holds=None):
        self.width_ctus = width_ctus
        self.height_ctus = height_ctus
        self.chroma_420 = chroma_420
        self.steps = []
        self.reads = []
        self.segments = {}
        self.previous = None
        self.holds = []
        self.decode_cycles = []
        for unit, (ctu, fields, vectors) in enumerate(decode_units(commands, holds)):
            self.holds.append(fields["hold"])
            self.decode_cycles.append(1 + 3 * len(vectors))
            self.add_unit(unit, ctu, fields, vectors)
        self.order_far_groups()

    def is_far(self, plane, row, group, ctu):
        ctu_x, ctu_y = ctu % self.width_ctus, ctu // self.width_ctus
        span = CTU_SIZE if plane == LUMA or not self.chroma_420 else CTU_SIZE // 2
        group_ctu_x, group_ctu_y = group * 4 // span, row // span
        if group_ctu_y != ctu_y:
            return True
        return not (ctu_x - 1 <= group_ctu_x <= ctu_x)

    def ctu_of(self, plane, row, group):
        span = CTU_SIZE if plane == LUMA or not self.chroma_420 else CTU_SIZE // 2
        return (row // span) * self.width_ctus + group * 4 // span

    def attach(self, step, key, plane, row, groups, error=False):
        window = []
        for group in sorted(groups):
            if error or not self.is_far(plane, row, group, step.ctu):
                window.append((plane, row, group))
                continue
            segment = self.segments.setdefault(key, Segment(step.unit, set()))
            if (plane, row, group) in segment.groups:
                continue
            segment.groups.append((plane, row, group))
            segment.ctus.add(self.ctu_of(plane, row, group))
            step.far.append((key, len(segment.groups) - 1))
        return window

    def add_unit(self, unit, ctu, fields, vectors):
        size = 8 << fields["size"]
        part = fields["part"]
        cu = ((ctu % self.width_ctus) * CTU_SIZE + fields["x"] * 8, (ctu // self.width_ctus) * CTU_SIZE + fields["y"] * 8, size, part)

        # A unit is near when a reference area meets the coding unit before it.
        # A prediction unit in error reads every group from the window.
        near = False
        errors = []
        ctu_x, ctu_y = ctu % self.width_ctus, ctu // self.width_ctus
        for rect, vector in zip(pu_rects(cu[0], cu[1], size, part), vectors):
            area = reference_area(rect, *vector, self.chroma_420)
            errors.append(check_reference(area, ctu_x, ctu_y, cu[0], cu[1], self.width_ctus, self.height_ctus) is not OK)
            if self.previous is not None:
                left, top, previous_size = self.previous
                x0, y0, x1, y1 = area
                if x0 < left + previous_size and x1 >= left and y0 < top + previous_size and y1 >= top:
                    near = True
        self.previous = (cu[0], cu[1], size)

        for tu_index, (dx, dy, tu_size) in enumerate(transform_units(size, fields["tu_depth"])):
            tu = (tu_index, cu[0] + dx, cu[1] + dy, tu_size)
            runs = {}
            for row in range(tu_size):
                for column in range(0, tu_size, 4):
                    x, y = tu[1] + column, tu[2] + row
                    step = Step(x, y, ctu, unit)
                    step.writes.append((LUMA, y, x // 4))
                    if self.chroma_420 and y % 2 == 0:
                        step.writes.append((CHROMA, y // 2, x // 8))
                    if vectors:
                        pu = pu_of_step(x, y, *cu)
                        bv_x, bv_y = vectors[pu]
                        groups = {(x + bv_x) // 4, (x + bv_x + 3) // 4}
                        step.window += self.attach(step, (unit, tu_index, LUMA, y, pu), LUMA, y + bv_y, groups,
                                                   errors[pu])
                        if self.chroma_420:
                            self.add_chroma(step, runs, unit, near, tu, cu, vectors, errors)
                    self.steps.append(step)
        self.steps[-1].last_of_ctu = bool(fields["last"])

    def new_run(self, tu, cu, section, unit, near):
        _, tu_x, tu_y, tu_size = tu
        cu_x, cu_y, size, part = cu
        top, bottom = tu_y, tu_y + tu_size
        if part == 1:
            top = max(top, cu_y + section * size // 2)
            bottom = min(bottom, cu_y + (section + 1) * size // 2)
        columns = [pu_of_step(tu_x + c, top, *cu) for c in range(0, tu_size, 4)]
        per_row = tu_size // 4
        rows = (bottom - top) // 2
        run = Run(len(self.reads), per_row)
        for row in range(rows + CHROMA_LEAD_ROWS):
            for _ in range(per_row):
                self.reads.append(ChromaRead(unit, near, row >= CHROMA_LEAD_ROWS))
        return run, top, rows, columns

    def add_chroma(self, step, runs, unit, near, tu, cu, vectors, errors):
        # a 2NxN boundary inside the transform unit restarts the vertical filter
        section = pu_of_step(tu[1], step.y, *cu) if cu[3] == 1 else 0
        if section not in runs:
            runs[section] = self.new_run(tu, cu, section, unit, near)
        run, top, rows, columns = runs[section]
        if step.y % 2:
            return
        column = (step.x - tu[1]) // 4
        output_row = (step.y - top) // 2
        step.chroma_read = run.first + (CHROMA_LEAD_ROWS + output_row) * run.per_row + column

        # the first output row also takes the lead rows; an even vector reads
        # source rows 1 to Hc, and rows 0, Hc + 1 and Hc + 2 are dummies
        pu = columns[column]
        bv_x, bv_y = vectors[pu]
        first_source = top // 2 + (bv_y >> 1) - 1
        u = step.x // 2 + (bv_x >> 1)
        samples = range(u - 1, u + 4) if bv_x & 1 else range(u, u + 2)
        groups = {sample // 4 for sample in samples}
        first = 0 if output_row == 0 else CHROMA_LEAD_ROWS + output_row
        for reader_row in range(first, CHROMA_LEAD_ROWS + output_row + 1):
            if not bv_y & 1 and (reader_row == 0 or reader_row > rows):
                continue
            key = (unit, tu[0], CHROMA, section, reader_row, pu)
            read = self.reads[run.first + reader_row * run.per_row + column]
            read.window = self.attach(step, key, CHROMA, first_source + reader_row, groups, errors[pu])

    def order_far_groups(self):
        # far groups in the order the issue stage consumes them, cut into request chunks
        self.far_order = []
        self.far_step = []
        self.far_index = {}
        self.cuts = [0]
        self.chunks = [[]]
        open_segments = set()
        for index, step in enumerate(self.steps):
            resolved = []
            for key, position in step.far:
                if key not in self.far_index:
                    self.far_index[key] = []
                    self.chunks[-1].append(key)
                    open_segments.add(key)
                self.far_index[key].append(len(self.far_order))
                resolved.append(len(self.far_order))
                self.far_order.append((key, position))
                self.far_step.append(index)
                if len(self.far_index[key]) == len(self.segments[key].groups):
                    open_segments.discard(key)
            step.far = resolved
            if not open_segments and self.chunks[-1]:
                self.cuts.append(len(self.far_order))
                self.chunks.append([])
        self.chunks.pop()
        self.chunk_unit = [self.segments[keys[0]].unit for keys in self.chunks]
        self.unit_ctus = {}
        for key, segment in self.segments.items():
            self.unit_ctus.setdefault(segment.unit, set()).update(segment.ctus)


@dataclass
class Batch:
    groups: int = 0
    closed: bool = False
    last: int = -1
    free_at: int = None


class CycleModel:
    def __init__(self, workload, seed, queue_units=QUEUE_UNITS, pair_groups=PAIR_GROUPS):
        self.work = workload
        self.rng = random.Random(seed)
        self.queue_units = queue_units
        self.pair_groups = pair_groups
        self.stalls = {"fill": 0, "far read": 0, "in flight": 0, "chroma": 0, "command": 0}
        self.requests = 0
        self.batches = []

    def accepted(self, ctus, cycle):
        return all(self.ctu_accepted.get(ctu, cycle + 1) <= cycle for ctu in ctus)

    def request(self, cycle, issue_unit):
        work = self.work
        if self.next_chunk >= len(work.chunks):
            return
        chunk = self.next_chunk
        unit = work.chunk_unit[chunk]
        if unit >= issue_unit + self.queue_units:
            return

        # batch choice at the start of each chunk
        if self.next_in_chunk == 0:
            batch = self.batches[-1] if self.batches else None
            first_of_unit = chunk == 0 or work.chunk_unit[chunk - 1] != unit
            if first_of_unit and not self.accepted(work.unit_ctus[unit], cycle):
                if batch and batch.groups:
                    batch.closed = True
                return
            size = work.cuts[chunk + 1] - work.cuts[chunk]
            if batch and not batch.closed and batch.groups + size > self.pair_groups:
                batch.closed = True
            if not batch or batch.closed:
                previous = self.batches[-2] if len(self.batches) >= 2 else None
                if previous and (previous.free_at is None or previous.free_at > cycle):
                    return
                batch = Batch()
                self.batches.append(batch)
            batch.groups += size
            batch.last = work.cuts[chunk + 1] - 1
            self.batch_of_chunk[chunk] = len(self.batches) - 1

        # in-order answers, one beat a cycle
        key = work.chunks[chunk][self.next_in_chunk]
        start = max(cycle + self.rng.randint(*FILL_LATENCY), self.fill_free)
        for beat, index in enumerate(work.far_index[key]):
            self.arrival[index] = start + beat
        self.fill_free = start + len(work.segments[key].groups)
        self.requests += 1
        self.next_in_chunk += 1
        if self.next_in_chunk == len(work.chunks[chunk]):
            self.next_chunk += 1
            self.next_in_chunk = 0

    def read_far(self, cycle, issue):
        work = self.work
        index = self.far_read
        if index >= len(work.far_order) or work.far_step[index] > issue + 1:
            return
        batch_index = self.batch_of_chunk[self.chunk_of_far[index]]
        if batch_index is None or self.arrival[index] is None:
            return
        # The reader closes the batch it reaches and reads it as the beats arrive,
        # so the batch needs no complete fill before its first read.
        batch = self.batches[batch_index]
        batch.closed = True
        if self.arrival[index] + 1 <= cycle:
            if index == batch.last:
                batch.free_at = cycle + 1
            self.far_read += 1

    def unit_ready(self, unit, cycle):
        # Push cycles are found in unit order, as far as the steps that held
        # commands wait for have issued. A unit that follows no held command is
        # taken to be queued in time, and its push is minus infinity.
        work = self.work
        while len(self.pushes) <= unit:
            index = len(self.pushes)
            take = self.pushes[-1] + 1 if self.pushes else -math.inf
            hold = work.holds[index]
            if hold:
                if len(self.issue_cycles) < hold:
                    return False
                take = max(take, self.issue_cycles[hold - 1] + PIC_LATENCY + HOLD_TO_TAKE)
            self.pushes.append(take + work.decode_cycles[index])
        return self.pushes[unit] + PUSH_TO_ISSUE <= cycle

    def read_chroma(self, cycle, front_step):
        work = self.work
        if self.reader >= len(work.reads):
            return
        read = work.reads[self.reader]
        if not self.unit_ready(read.unit, cycle):
            return

        # unit m + 1 starts once luma's next step lies in it, or before that when it is not near
        front = work.steps[front_step].unit
        if read.unit > front + 1 or (read.unit == front + 1 and read.near):
            return

        # a result is held from its read until luma takes it in F4, and its
        # entry takes a new read two cycles after that F4
        taken = bisect.bisect_left(self.taken, cycle - 1)
        if read.produce and self.produced - taken >= RESULT_QUEUE:
            return
        if any(self.readable.get(key, 0) > cycle for key in read.window):
            return
        self.read_cycle[self.reader] = cycle
        self.produced += read.produce
        self.reader += 1

    def stall_reason(self, step, cycle):
        if not self.unit_ready(step.unit, cycle):
            return "command"
        if step.far and step.far[-1] >= self.far_read:
            arrival = self.arrival[self.far_read]
            return "fill" if arrival is None or arrival + 1 > cycle else "far read"
        if any(self.readable.get(key, 0) > cycle for key in step.window):
            return "in flight"
        if step.chroma_read >= 0:
            read_cycle = self.read_cycle[step.chroma_read]
            if read_cycle is None or read_cycle + RESULT_LEAD > cycle:
                return "chroma"
        return None

    def run(self):
        work = self.work
        self.arrival = [None] * len(work.far_order)
        self.chunk_of_far = []
        for chunk, (start, end) in enumerate(zip(work.cuts, work.cuts[1:])):
            self.chunk_of_far += [chunk] * (end - start)
        self.batch_of_chunk = [None] * len(work.chunks)
        self.readable = {}
        self.ctu_accepted = {}
        self.fill_free = 0
        self.next_chunk = 0
        self.next_in_chunk = 0
        self.far_read = 0
        self.reader = 0
        self.read_cycle = [None] * len(work.reads)
        self.produced = 0
        self.taken = []
        self.pushes = []
        self.issue_cycles = []

        # The chroma reader sees the luma front of two cycles before, because
        # the walker registers it and the reader registers its decision.
        issue = 0
        cycle = 0
        fronts = [0] * FRONT_DELAY
        while issue < len(work.steps):
            step = work.steps[issue]

            self.request(cycle, step.unit)
            self.read_far(cycle, issue)
            self.read_chroma(cycle, fronts[0])
            fronts = fronts[1:] + [issue]

            reason = self.stall_reason(step, cycle)
            if reason:
                self.stalls[reason] += 1
            else:
                for key in step.writes:
                    self.readable[key] = cycle + WRITE_TO_READ
                if step.last_of_ctu:
                    self.ctu_accepted[step.ctu] = cycle + ISSUE_TO_ACCEPTED
                if step.chroma_read >= 0:
                    self.taken.append(cycle + RESULT_TAKEN)
                self.issue_cycles.append(cycle)
                issue += 1
            cycle += 1
        return cycle


def simulate(width_ctus, height_ctus, chroma_420, seed, **settings):
    commands, _ = make_stream(width_ctus, height_ctus, chroma_420, seed)
    work = Workload(commands, width_ctus, height_ctus, chroma_420)
    model = CycleModel(work, seed, **settings)
    cycles = model.run()
    return cycles, model, area_shares(commands, chroma_420, width_ctus)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, default=16, help="picture width in CTUs")
    parser.add_argument("--height", type=int, default=4, help="picture height in CTUs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--queue-units", type=int, default=QUEUE_UNITS)
    arguments = parser.parse_args()

    ctus = arguments.width * arguments.height
    print(f"{arguments.width}x{arguments.height} CTUs, fill latency {FILL_LATENCY[0]} to {FILL_LATENCY[1]} cycles, "
          f"{PAIR_GROUPS} groups a pair, {arguments.queue_units} queued units")
    print(f"{'format':8} {'cycles/CTU':>10} {'fill':>7} {'far read':>8} {'in flight':>9} {'chroma':>7} "
          f"{'requests':>8} {'batches':>7}  area direct/window/far/mixed")
    worst = 0
    for chroma_420, name in ((False, "4:4:4"), (True, "4:2:0")):
        cycles, model, shares = simulate(arguments.width, arguments.height, chroma_420, arguments.seed,
                                         queue_units=arguments.queue_units)
        mean = cycles / ctus
        worst = max(worst, mean)
        total = sum(shares.values())
        area = "/".join(f"{shares[key] / total:.2f}" for key in ("direct", "window", "far", "mixed"))
        stalls = {key: value / ctus for key, value in model.stalls.items()}
        print(f"{name:8} {mean:10.0f} {stalls['fill']:7.0f} {stalls['far read']:8.0f} {stalls['in flight']:9.1f} "
              f"{stalls['chroma']:7.0f} {model.requests:8} {len(model.batches):7}  {area}")
    verdict = "meets" if worst <= BUDGET else "misses"
    print(f"ctu_cycles {worst:.0f} against the budget of {BUDGET}: {verdict}")
    return 0 if worst <= BUDGET else 1


if __name__ == "__main__":
    raise SystemExit(main())
