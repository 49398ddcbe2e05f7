#!/usr/bin/env python3
"""Cycle model of the prediction buffer with its segment free list, readers, write queue, descriptor queue and a transform partition."""

import argparse
import collections
import itertools
import random
import sys

SEGMENTS = 128
SEGMENT_QUADS = 16
MACROS = 8
DESCRIPTORS = 64
FORWARD_CREDITS = 8
FORWARD_LATENCY = 5
RECON_FIFO = 32
RECON_LATENCY = 4
TRANSFORMS_IN_FLIGHT = 5
LEVEL_TO_REC = {4: 20, 8: 24}


class Block:
    def __init__(self, width, height, tx_size, start):
        self.width = width
        self.height = height
        self.tx_size = tx_size
        self.quads = width * height // 4
        self.start = start
        self.end = start + self.quads
        self.per_transform = tx_size * tx_size // 4


class SegmentPool:
    """Shared free list of segments and the two group maps.

    A returned segment enters the FIFO at the end of its cycle, so it can be
    allocated from the next cycle on. Every allocation and return is checked
    against the set of segments in use and the owner of each map entry.
    """

    def __init__(self, segments):
        self.segments = segments
        self.counter = 0
        self.fifo = collections.deque()
        self.returned = []
        self.maps = [[None] * segments, [None] * segments]
        self.owners = [[None] * segments, [None] * segments]
        self.in_use = set()
        self.most_in_use = 0

    def free(self):
        return self.segments - self.counter + len(self.fifo)

    def allocate(self, prediction, group):
        if self.counter < self.segments:
            segment = self.counter
            self.counter += 1
        else:
            segment = self.fifo.popleft()
        slot = group % self.segments
        if segment in self.in_use:
            raise AssertionError("segment %d allocated twice" % segment)
        if self.owners[prediction][slot] is not None:
            raise AssertionError("map entry %d of prediction %d still held by group %d"
                                 % (slot, prediction, self.owners[prediction][slot]))
        self.in_use.add(segment)
        self.maps[prediction][slot] = segment
        self.owners[prediction][slot] = group
        self.most_in_use = max(self.most_in_use, len(self.in_use))

    def segment(self, prediction, group):
        slot = group % self.segments
        if self.owners[prediction][slot] != group:
            raise AssertionError("group %d of prediction %d has no segment" % (group, prediction))
        return self.maps[prediction][slot]

    def release(self, group):
        for prediction in (0, 1):
            segment = self.segment(prediction, group)
            self.owners[prediction][group % self.segments] = None
            self.in_use.remove(segment)
            self.returned.append(segment)

    def end_cycle(self):
        self.fifo.extend(self.returned)
        self.returned = []


class Simulation:
    def __init__(self, sizes, latency, withhold=False, segments=SEGMENTS, queue_capacity=3, in_order=False,
                 stall_rate=0.0, seed=1, recon_fifo=RECON_FIFO, forward_credits=FORWARD_CREDITS):
        self.latency = latency
        self.withhold = withhold
        self.queue_capacity = queue_capacity
        self.in_order = in_order
        self.stall_rate = stall_rate
        self.recon_fifo = recon_fifo
        self.forward_credits = forward_credits
        self.rng = random.Random(seed)
        self.pool = SegmentPool(segments)
        self.storage = {}

        # Packets, positions and transform blocks
        self.blocks = []
        self.stream = []
        self.transforms = []
        start = 0
        for index, (width, height, tx_size) in enumerate(sizes):
            block = Block(width, height, tx_size, start)
            self.blocks.append(block)
            self.stream.append(("header", index, None, None))
            for prediction in (0, 1):
                for position in range(start, block.end, 2):
                    self.stream.append(("data", index, prediction, position))
            for first in range(start, block.end, block.per_transform):
                self.transforms.append((index, first, first + block.per_transform))
            start = block.end
        self.block_of_transform = [t[0] for t in self.transforms]
        self.first_transform = {}
        for k, block_index in enumerate(self.block_of_transform):
            self.first_transform.setdefault(block_index, k)

        self.cycle = 0
        self.pd_next = 0
        self.pd_stalls = 0
        self.segment_stalls = 0
        self.first_header = None
        self.headers = 0
        self.freed = 0
        self.max_descriptors = 0
        self.queue = []
        self.max_queue = 0
        self.queue_blocked = 0
        self.p1_accepted = 0
        self.fwd = 0
        self.rec = 0

        # Forward pipeline and residual stream
        self.forward_pipe = []
        self.forward_fifo = []
        self.res_last_time = {}

        # Level side and reconstruction
        self.level_transform = 0
        self.level_beat = 0
        self.level_done_time = {}
        self.levels_done_blocks = 0
        self.recon_ready = {}
        self.rec_transform = 0
        self.rec_beat = 0
        self.rec_emitted = 0
        self.recon_reads = 0
        self.rec_last_time = []
        self.idle = 0

    # Small utilities

    def descriptors(self):
        return self.headers - self.freed

    def free_descriptors(self):
        while self.freed < self.headers:
            block = self.blocks[self.freed]
            if self.fwd >= block.end and self.rec >= block.end and self.levels_done_blocks > self.freed:
                self.freed += 1
            else:
                break

    def transform_available(self, k):
        block_index = self.transforms[k][0]
        if self.withhold:
            block = self.blocks[block_index]
            k = self.first_transform[block_index] + block.quads // block.per_transform - 1
        if k not in self.res_last_time:
            return None
        return self.res_last_time[k] + 1 + self.latency

    def word(self, prediction, quad):
        segment = self.pool.segment(prediction, quad // SEGMENT_QUADS)
        return (quad + 4 * prediction) % MACROS, 2 * segment + ((quad >> 3) & 1)

    def read_pair(self, position, macros):
        for prediction in (0, 1):
            for quad in (position, position + 1):
                address = self.word(prediction, quad)
                if self.storage.get(address) != (prediction, quad):
                    raise AssertionError("read of quad %d, prediction %d finds %s"
                                         % (quad, prediction, self.storage.get(address)))
                macros.append(address[0])

    # One clock cycle

    def step(self):
        t = self.cycle
        phase = t & 1
        progress = False
        macros = []

        # Readers decide on start-of-cycle state
        read_class = None
        if phase == 0:
            pending = any(entry[1] == self.fwd for entry in self.queue)
            in_stream = self.fwd < self.blocks[-1].end
            credit = self.forward_credits - len(self.forward_pipe) * 2 - len(self.forward_fifo)
            stalled = self.stall_rate and self.rng.random() < self.stall_rate
            if in_stream and self.p1_accepted >= self.fwd + 2 and not pending and credit >= 2 and not stalled:
                read_class = (self.fwd >> 1) & 1
                self.read_pair(self.fwd, macros)
                self.forward_pipe.append((t + FORWARD_LATENCY, self.fwd))
                self.fwd += 2
                progress = True
        else:
            occupancy = self.recon_reads - self.rec_emitted
            stalled = self.stall_rate and self.rng.random() < self.stall_rate
            if self.rec + 2 <= self.fwd and occupancy + 2 <= self.recon_fifo and not stalled:
                read_class = (self.rec >> 1) & 1
                self.read_pair(self.rec, macros)
                self.recon_ready[self.rec] = t + RECON_LATENCY
                self.recon_ready[self.rec + 1] = t + RECON_LATENCY
                self.rec += 2
                self.recon_reads += 2
                if self.rec % SEGMENT_QUADS == 0:
                    self.pool.release(self.rec // SEGMENT_QUADS - 1)
                progress = True

        # Write queue writes its oldest beat of a free class
        queue_start = len(self.queue)
        candidates = self.queue[:1] if self.in_order else self.queue
        for entry in candidates:
            if read_class is None or entry[2] != read_class:
                self.queue.remove(entry)
                prediction, position, _class = entry
                for quad in (position, position + 1):
                    address = self.word(prediction, quad)
                    self.storage[address] = (prediction, quad)
                    macros.append(address[0])
                progress = True
                break
        if len(set(macros)) != len(macros):
            raise AssertionError("macro conflict in cycle %d: %s" % (t, macros))

        # Prediction port
        if self.pd_next < len(self.stream):
            kind, index, prediction, position = self.stream[self.pd_next]
            if kind == "header":
                accept = self.descriptors() < DESCRIPTORS
            else:
                room = queue_start < self.queue_capacity
                if not room:
                    self.queue_blocked += 1
                starts_group = position % SEGMENT_QUADS == 0
                segment_free = not starts_group or self.pool.free() > 0
                if room and not segment_free:
                    self.segment_stalls += 1
                accept = room and segment_free
            if accept:
                if kind == "header":
                    self.headers += 1
                    if self.first_header is None:
                        self.first_header = t
                else:
                    if starts_group:
                        self.pool.allocate(prediction, position // SEGMENT_QUADS)
                    self.queue.append((prediction, position, (position >> 1) & 1))
                    if prediction == 1:
                        self.p1_accepted = position + 2
                self.pd_next += 1
                progress = True
            elif self.first_header is not None:
                self.pd_stalls += 1
        self.max_queue = max(self.max_queue, len(self.queue))

        # Forward pipeline to the residual port, one quad per cycle
        while self.forward_pipe and self.forward_pipe[0][0] <= t:
            _ready, position = self.forward_pipe.pop(0)
            self.forward_fifo += [position, position + 1]
        if self.forward_fifo:
            position = self.forward_fifo.pop(0)
            k = self.transform_index(position)
            if position + 1 == self.transforms[k][2]:
                self.res_last_time[k] = t
            progress = True

        # Level side, one beat per cycle
        if self.level_transform < len(self.transforms):
            k = self.level_transform
            available = self.transform_available(k)
            in_flight = k - self.rec_transform
            room = self.level_beat > 0 or in_flight < TRANSFORMS_IN_FLIGHT
            if available is not None and available <= t and room:
                self.level_beat += 1
                block_index, first, end = self.transforms[k]
                if self.level_beat == end - first:
                    self.level_done_time[k] = t
                    self.level_transform += 1
                    self.level_beat = 0
                    if k + 1 == len(self.transforms) or self.transforms[k + 1][0] != block_index:
                        self.levels_done_blocks = block_index + 1
                progress = True

        # Reconstruction output, one quad per cycle
        if self.rec_transform < len(self.transforms):
            k = self.rec_transform
            block_index, first, end = self.transforms[k]
            tx_size = self.blocks[block_index].tx_size
            position = first + self.rec_beat
            start = self.level_done_time.get(k)
            if start is not None and start + LEVEL_TO_REC[tx_size] <= t and self.recon_ready.get(position, t + 1) <= t:
                del self.recon_ready[position]
                self.rec_emitted += 1
                self.rec_beat += 1
                if position + 1 == end:
                    self.rec_transform += 1
                    self.rec_beat = 0
                    if end == self.blocks[block_index].end:
                        self.rec_last_time.append(t)
                progress = True

        self.pool.end_cycle()
        self.free_descriptors()
        self.max_descriptors = max(self.max_descriptors, self.descriptors())
        self.cycle += 1
        self.idle = 0 if progress else self.idle + 1

    def transform_index(self, position):
        low, high = 0, len(self.transforms) - 1
        while low < high:
            middle = (low + high) // 2
            if self.transforms[middle][2] <= position:
                low = middle + 1
            else:
                high = middle
        return low

    def run(self, limit=2_000_000):
        while self.rec_transform < len(self.transforms):
            self.step()
            if self.idle > 5000 or self.cycle > limit:
                return False
        return True


# Scenarios

def workload_sizes(count=10):
    return [(8, 8, 4)] + [(64, 64, 8)] * count


def block64_interval(latency, **options):
    simulation = Simulation(workload_sizes(), latency, **options)
    finished = simulation.run()
    times = simulation.rec_last_time
    interval = (times[9] - times[1]) / 8 if finished else None
    return interval, simulation


def largest_full_rate_latency(ceiling=2048, **options):
    """Largest return latency whose block64_interval is 1,025, or None when even latency 0 misses it."""
    if block64_interval(0, **options)[0] > 1025:
        return None
    low, high = 0, ceiling
    while low < high:
        middle = (low + high + 1) // 2
        if block64_interval(middle, **options)[0] <= 1025:
            low = middle
        else:
            high = middle - 1
    return low


def describe(options):
    return "%d segments, reconstruction FIFO %d quads, forward credits %d" % (
        options.get("segments", SEGMENTS), options.get("recon_fifo", RECON_FIFO),
        options.get("forward_credits", FORWARD_CREDITS))


def report_block64(args):
    print("(a) ten back-to-back 64x64 blocks behind one 8x8 block, %s" % describe({}))
    for latency in (0, 128, 256, 384):
        interval, simulation = block64_interval(latency)
        print("    latency %4d: block64_interval %.3f, pd stall cycles %d (no free segment %d), "
              "largest write queue %d, most segments in use %d"
              % (latency, interval, simulation.pd_stalls, simulation.segment_stalls, simulation.max_queue,
                 simulation.pool.most_in_use))
    print("(a) largest latency that keeps block64_interval at 1,025")
    variants = [{}, {"segments": 120}, {"segments": 136}, {"segments": 144}, {"recon_fifo": 64},
                {"forward_credits": 16}]
    for options in variants:
        latency = largest_full_rate_latency(**options)
        at_384 = block64_interval(384, **options)[0]
        print("    %s: largest latency %s, interval at 384 %.3f"
              % (describe(options), "none" if latency is None else latency, at_384))


def report_b2b8(args):
    simulation = Simulation([(8, 8, 8)] * 120, 384)
    finished = simulation.run()
    print("(b) 120 back-to-back 8x8 blocks, latency 384: finished %s, largest descriptors in flight %d, "
          "pd stall cycles after the first header %d, most segments in use %d, cycles %d"
          % (finished, simulation.max_descriptors, simulation.pd_stalls, simulation.pool.most_in_use,
             simulation.cycle))


def adversarial_queue(classes, in_order, alternating):
    """Largest occupancy over every choice of reads, one beat offered per cycle (classes: per beat, None for a header).

    With alternating set, each reader owns its phase and its class flips after every read it makes, as the
    readers' positions advance by two quads; the adversary only chooses whether each reader reads. Without it,
    the read class of every cycle is chosen freely (0, 1 or none)."""
    if alternating:
        states = {((), phase, forward, recon) for phase in (0, 1) for forward in (0, 1) for recon in (0, 1)}
    else:
        states = {((), 0, 0, 0)}
    largest = 0
    for incoming in classes:
        next_states = set()
        for queue, phase, forward, recon in states:
            if alternating:
                owner = forward if phase == 0 else recon
                choices = ((owner, True), (None, False))
            else:
                choices = ((0, True), (1, True), (None, False))
            for read_class, reads in choices:
                remaining = list(queue)
                candidates = remaining[:1] if in_order else remaining
                for index, entry in enumerate(candidates):
                    if read_class is None or entry != read_class:
                        del remaining[index]
                        break
                if incoming is not None:
                    remaining.append(incoming)
                largest = max(largest, len(remaining))
                next_forward, next_recon = forward, recon
                if alternating and reads:
                    if phase == 0:
                        next_forward ^= 1
                    else:
                        next_recon ^= 1
                next_states.add((tuple(remaining), phase ^ 1, next_forward, next_recon))
        states = next_states
    return largest


def packet_classes(sizes, start=0):
    classes = []
    for width, height in sizes:
        quads = width * height // 4
        classes.append(None)
        for _prediction in (0, 1):
            classes += [(position >> 1) & 1 for position in range(start, start + quads, 2)]
        start += quads
    return classes


def report_queue(args):
    print("(c) write queue occupancy")
    rng = random.Random(args.seed)
    worst = 0
    blocked = 0
    runs = 0
    most_in_use = 0
    for stall_rate in (0.05, 0.2, 0.5, 0.8):
        for trial in range(args.trials):
            sizes = [rng.choice(((8, 8, 4), (8, 8, 8), (16, 8, 8), (8, 16, 4), (32, 32, 8), (64, 64, 8)))
                     for _ in range(12)]
            simulation = Simulation(sizes, rng.randint(0, 400), queue_capacity=10 ** 6,
                                    stall_rate=stall_rate, seed=rng.randrange(1 << 30))
            if not simulation.run():
                print("    run with stall rate %.2f did not finish" % stall_rate)
            worst = max(worst, simulation.max_queue)
            most_in_use = max(most_in_use, simulation.pool.most_in_use)
            limited = Simulation(sizes, 0, queue_capacity=3, stall_rate=stall_rate, seed=trial)
            if not limited.run():
                print("    three-entry run with stall rate %.2f did not finish" % stall_rate)
            blocked += limited.queue_blocked
            most_in_use = max(most_in_use, limited.pool.most_in_use)
            runs += 1
    print("    random reader stalls, %d runs, unbounded queue: largest occupancy %d, most segments in use %d"
          % (runs, worst, most_in_use))
    print("    same runs with three entries: cycles with the queue full at a data beat %d" % blocked)
    unbounded = Simulation(workload_sizes(4), 0, queue_capacity=10 ** 6, in_order=True, stall_rate=0.2, seed=3)
    unbounded.run()
    print("    in-order queue, random reader stalls, unbounded: largest occupancy %d" % unbounded.max_queue)
    mixes = list(itertools.product(((8, 8), (16, 8), (8, 16)), repeat=3))
    for alternating in (True, False):
        largest = 0
        largest_in_order = 0
        for mix in mixes:
            for start in range(0, 8, 2):
                classes = packet_classes(mix, start)
                largest = max(largest, adversarial_queue(classes, False, alternating))
                largest_in_order = max(largest_in_order, adversarial_queue(classes, True, alternating))
        print("    every read pattern (%s), %d packet mixes x 4 offsets: largest occupancy %d, in-order %d"
              % ("readers alternate classes" if alternating else "free read class", len(mixes), largest,
                 largest_in_order))
    for capacity in (2, 3, 4):
        interval, simulation = block64_interval(0, queue_capacity=capacity)
        print("    workload at latency 0, %d entries: block64_interval %.3f, pd stall cycles %d, largest occupancy %d"
              % (capacity, interval, simulation.pd_stalls, simulation.max_queue))


def report_withhold(args):
    print("(d) withholding partition")
    cases = {
        "8x8 then three 64x64, then small": [(8, 8, 8)] + [(64, 64, 8)] * 3 + [(8, 8, 4), (16, 8, 8)] * 3,
        "one 8x8 then three 64x64 with 4x4 transforms": [(8, 8, 4)] + [(64, 64, 4)] * 3,
        "64x64, 32x64 and 64x32 mixed with small blocks": [(16, 8, 8), (64, 64, 8), (8, 8, 4), (64, 32, 4),
                                                           (64, 64, 4), (32, 64, 8), (64, 64, 8)],
    }
    for name, sizes in cases.items():
        for latency in (0, 384):
            simulation = Simulation(sizes, latency, withhold=True)
            finished = simulation.run()
            print("    %s, latency %d: finished %s in %d cycles, most segments in use %d"
                  % (name, latency, finished, simulation.cycle, simulation.pool.most_in_use))
    for latency in (0, 384):
        results = []
        most_in_use = 0
        for count in range(SEGMENTS):
            simulation = Simulation([(8, 8, 8)] * count + [(64, 64, 8)] * 2, latency, withhold=True)
            results.append(simulation.run())
            most_in_use = max(most_in_use, simulation.pool.most_in_use)
        print("    two 64x64 behind 0 to %d 8x8 blocks (every group offset), latency %d: %d of %d finished, "
              "most segments in use %d" % (SEGMENTS - 1, latency, sum(results), len(results), most_in_use))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", choices=("a", "b", "c", "d", "all"), default="all")
    parser.add_argument("--trials", type=int, default=20)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    reports = {"a": report_block64, "b": report_b2b8, "c": report_queue, "d": report_withhold}
    for part, function in reports.items():
        if args.part in (part, "all"):
            function(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
