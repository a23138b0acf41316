#!/usr/bin/env python3
"""Cycle model of the processing tiles, their queues and the delay-line read ports at full load."""

import argparse
import collections
import sys

CORE_KHZ = 1_125_000
CONVERTER_KHZ = 245_760
ONE = 1 << 24
STREAMS = 4
DELAY_LINE_WORDS = 768
BANK_WORDS = 256

# stage table offsets in core cycles from the resampler output register
TILE_INPUT_STAGE = 3
WRITE_STAGE = 1
ISSUE_TO_COMPARE = 4

# lag and window of each context, NR numerologies at 122.88 MS/s
NR_CONTEXTS = [
    (4096, 288), (4096, 352), (2048, 144), (2048, 176),
    (2048, 512), (1024, 72), (1024, 88), (1024, 256),
]


def input_cycles(words, sync_latency):
    """Core cycle in which each converter word's stream-0 sample enters the resampler."""
    start = []
    previous = None
    for word in range(words):
        arrival = -(-word * CORE_KHZ // CONVERTER_KHZ) + sync_latency
        if previous is not None and arrival < previous + STREAMS:
            arrival = previous + STREAMS
        start.append(arrival)
        previous = arrival
    return start


def output_cycles(word_start, stream, rate_word):
    """Resampler output register cycle of each output sample of one stream."""
    step = rate_word if rate_word >> 24 else rate_word | ONE
    position = 2 * ONE
    cycles = []
    for start in word_start:
        if position < ONE:
            cycles.append(start + stream + 1)
            position += step - ONE
        else:
            position -= ONE
    return cycles


class Tile:
    """One processing tile serving one stream, with its stream's delay-line read port."""

    def __init__(self, contexts, queue_depth):
        self.contexts = contexts
        self.queue_depth = queue_depth
        self.next_sample = [0] * len(contexts)
        self.accepted_end = 0
        self.run = None

        # word buffer, per context and half: (batch held, cycle it is usable)
        self.buffer = [[(0, 0), (0, 0)] for _ in contexts]
        self.pending = [[None, None] for _ in contexts]
        self.reads = collections.deque()
        self.open_reads = {}

        self.updates = 0
        self.drops = 0
        self.stalls = 0
        self.max_queue = 0
        self.reads_per_batch = collections.Counter()
        self.read_count = 0
        self.first_issue = {}
        self.last_issue = {}

    def occupancy(self):
        return self.accepted_end - min(self.next_sample)

    def arrive(self, index):
        if self.occupancy() >= self.queue_depth:
            self.drops += 1
            self.restart(index + 1)
            return
        self.accepted_end = index + 1
        self.max_queue = max(self.max_queue, self.occupancy())

    def restart(self, index):
        self.next_sample = [index] * len(self.contexts)
        self.accepted_end = index
        self.run = None
        batch = index // 8
        self.buffer = [[(batch, 0), (batch, 0)] for _ in self.contexts]
        self.pending = [[None, None] for _ in self.contexts]
        self.reads.clear()
        self.open_reads.clear()

        # a restart past lane 3 never consumes the lower half, so refill it now
        if index % 8 >= 4:
            for context in range(len(self.contexts)):
                self.request_refill(context, 0, batch + 1)

    def choose_run(self):
        waiting = [(sample, context) for context, sample in enumerate(self.next_sample) if sample < self.accepted_end]
        if not waiting:
            return None
        sample, context = min(waiting)
        return context, sample // 8

    def request_refill(self, context, half, batch):
        lag, window = self.contexts[context]
        self.pending[context][half] = [batch, 3, 0]
        for offset in (lag, window, lag + window):
            word = (batch - offset // 8) % DELAY_LINE_WORDS
            entry = [context, half, batch, word, False]
            self.reads.append(entry)
            self.open_reads[(context, half, batch, word)] = entry

    def grant(self, cycle, write_bank):
        while self.reads and self.reads[0][4]:
            self.reads.popleft()
        if not self.reads:
            return
        context, half, batch, word, _ = self.reads[0]
        if word // BANK_WORDS == write_bank:
            return
        self.reads.popleft()
        del self.open_reads[(context, half, batch, word)]
        self.read_count += 1
        self.reads_per_batch[batch] += 1
        ready = cycle + 3
        self.complete(context, half, batch, ready)

        # one read fills both halves when the upper half is already free
        if half == 0 and self.next_sample[context] >= 8 * batch:
            other = self.open_reads.pop((context, 1, batch, word), None)
            if other is not None:
                other[4] = True
                self.complete(context, 1, batch, ready)

    def complete(self, context, half, batch, ready):
        pending = self.pending[context][half]
        pending[1] -= 1
        pending[2] = max(pending[2], ready)
        if pending[1] == 0:
            self.buffer[context][half] = (batch, pending[2])
            self.pending[context][half] = None

    def issue(self, cycle):
        if self.run is not None:
            context, batch = self.run
            sample = self.next_sample[context]
            if sample >= self.accepted_end or sample // 8 != batch:
                self.run = None
        if self.run is None:
            self.run = self.choose_run()
        if self.run is None:
            return

        context, batch = self.run
        sample = self.next_sample[context]
        lane = sample % 8
        held, usable = self.buffer[context][lane // 4]
        if held != batch or usable > cycle:
            self.stalls += 1
            return

        self.updates += 1
        self.next_sample[context] = sample + 1
        self.first_issue.setdefault(sample, cycle)
        self.last_issue[sample] = cycle
        if lane == 3:
            self.request_refill(context, 0, batch + 1)
        elif lane == 7:
            self.request_refill(context, 1, batch + 1)


def simulate(contexts, queue_depth, cycles, rate_word, sync_latency, warmup):
    words = cycles * CONVERTER_KHZ // CORE_KHZ
    word_start = input_cycles(words, sync_latency)
    results = []

    for stream in range(STREAMS):
        outputs = output_cycles(word_start, stream, rate_word)
        arrivals = {cycle + TILE_INPUT_STAGE: index for index, cycle in enumerate(outputs)}
        writes = {cycle + WRITE_STAGE: (index // 8) % DELAY_LINE_WORDS // BANK_WORDS
                  for index, cycle in enumerate(outputs) if index % 8 == 7}
        tile = Tile(contexts, queue_depth)
        counted = 0
        counted_reads = 0

        for cycle in range(cycles):
            before = tile.updates
            reads_before = tile.read_count
            tile.grant(cycle, writes.get(cycle))
            tile.issue(cycle)
            if cycle in arrivals:
                tile.arrive(arrivals[cycle])
            if cycle >= warmup:
                counted += tile.updates - before
                counted_reads += tile.read_count - reads_before

        # latency of samples that found the tile idle with an empty queue
        first = []
        last = []
        finished = min(tile.next_sample)
        for index, output in enumerate(outputs[:finished]):
            if index not in tile.first_issue:
                continue
            previous_done = tile.last_issue.get(index - 1, -1)
            if previous_done < output + TILE_INPUT_STAGE:
                first.append(tile.first_issue[index] - output + ISSUE_TO_COMPARE)
                last.append(tile.last_issue[index] - output + ISSUE_TO_COMPARE)

        full_batches = [count for batch, count in tile.reads_per_batch.items() if 2 <= batch < len(outputs) // 8 - 2]
        results.append({
            "tile": tile,
            "updates": counted,
            "reads": counted_reads,
            "first": first,
            "last": last,
            "batch_reads": full_batches,
            "outputs": len(outputs),
        })
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--contexts", type=int, default=8)
    parser.add_argument("--queue", type=int, default=16)
    parser.add_argument("--cycles", type=int, default=200_000)
    parser.add_argument("--rate", type=lambda text: int(text, 0), default=0x0200_0000)
    parser.add_argument("--sync-latency", type=int, default=3)
    arguments = parser.parse_args()

    contexts = [NR_CONTEXTS[h % len(NR_CONTEXTS)] for h in range(arguments.contexts)]
    warmup = arguments.cycles // 10
    results = simulate(contexts, arguments.queue, arguments.cycles, arguments.rate, arguments.sync_latency, warmup)

    window = arguments.cycles - warmup
    updates_per_cycle = sum(r["updates"] for r in results) / window
    max_queue = max(r["tile"].max_queue for r in results)
    drops = sum(r["tile"].drops for r in results)
    stalls = sum(r["tile"].stalls for r in results)
    batch_reads = [count for r in results for count in r["batch_reads"]]
    port_use = max(r["reads"] for r in results) / window
    first = [value for r in results for value in r["first"]]
    last = [value for r in results for value in r["last"]]
    samples = sum(r["outputs"] for r in results)

    print("load: %d streams, rate word 0x%08x, %d contexts per tile, queue %d, %d core cycles, %d samples"
          % (STREAMS, arguments.rate, arguments.contexts, arguments.queue, arguments.cycles, samples))
    print("queue occupancy counts a sample from the tile input register until its last update issues")
    print("FIGURE max_queue %d" % max_queue)
    print("FIGURE updates_per_cycle %.3f" % updates_per_cycle)
    print("FIGURE tile_utilization %.1f%%" % (100 * updates_per_cycle / STREAMS))
    print("FIGURE refill_reads_per_batch %d" % (max(batch_reads) if batch_reads else 0))
    print("FIGURE read_port_utilization %.1f%%" % (100 * port_use))
    if first:
        print("FIGURE compare_cycle_first_update %d" % max(first))
        print("FIGURE compare_cycle_last_update %d" % max(last))
        print("latency from the resampler output register (cycle 0): %d of %d samples found the tile idle, "
              "first update in the compare register in cycle %d to %d, last in cycle %d to %d"
              % (len(first), samples, min(first), max(first), min(last), max(last)))
    else:
        print("latency: no sample found the tile idle")
    print("FIGURE drops %d" % drops)
    print("FIGURE stalls %d" % stalls)

    if drops or stalls:
        print("FAIL: %d samples dropped, %d word-buffer stalls" % (drops, stalls))
        return 1
    print("PASS: no drop and no stall")
    return 0


if __name__ == "__main__":
    sys.exit(main())
