import argparse
import random
import sys
from collections import deque

from bev_model import BANKS, CHANNELS, ROWS, Beat, BevSplat, product

QUEUE_DEPTH = 8
GRANTS_PER_BANK = 2
BEAT_BUFFER_DEPTH = 2
INPUT_BUFFER_DEPTH = 2
DRAIN_FIFO_DEPTH = 5
CLEAR_CYCLES = 128
REQUIRED_THROUGHPUT = 0.55


class Slot:
    def __init__(self, beat):
        self.beat = beat
        self.pending = beat.mask


# Every attribute holds a register's value during the current cycle, and step()
# computes the next values from those alone, so one call is one clock edge.
class CycleModel:

    def __init__(self, lanes, source, shift=4):
        self.lanes = lanes
        self.source = source
        self.shift = shift
        self.reference = BevSplat(lanes)
        self.cycle = 0

        # input and multipliers
        self.up_ready = False
        self.accepting = True
        self.input_buffer = deque()
        self.m1 = None
        self.m2 = None

        # scatter
        self.beat_buffer = deque()
        self.slot = None
        self.last_left_slot = False
        self.queues = [deque() for _ in range(BANKS)]

        # bank pipelines X1, X2, R0 to R3
        self.bank_stages = [[None] * 6 for _ in range(BANKS)]
        self.tile = [[[0] * CHANNELS for _ in range(BANKS)] for _ in range(ROWS)]

        # pass control and drain
        self.clear_count = CLEAR_CYCLES
        self.drain_start = False
        self.drain_busy = False
        self.next_read_row = 0
        self.drain_stages = [None, None, None]     # macro output, read data, shifted
        self.drain_fifo = deque()
        self.rows_summed = 0
        self.sums_final = False
        self.drain_done = False
        self.compare_done = False
        self.drained_rows = []

        # event cycles
        self.pass_take_cycles = [[]]
        self.drain_start_cycles = []
        self.drain_done_cycles = []

    # STEP

    def banks_idle(self):
        return all(stage is None for stages in self.bank_stages for stage in stages[1:])

    def step(self):
        beat_taken = self.up_ready
        taken_beat = self.source() if beat_taken else None

        # multiplier stages and beat buffer
        m2_moves = self.m2 is not None and len(self.beat_buffer) < BEAT_BUFFER_DEPTH
        m1_moves = self.m1 is not None and (self.m2 is None or m2_moves)
        input_pops = len(self.input_buffer) > 0 and (self.m1 is None or m1_moves)

        # arbitration on the slot
        grants = [[] for _ in range(BANKS)]
        if self.slot is not None:
            for lane in range(self.lanes):
                if not self.slot.pending >> lane & 1:
                    continue
                bank = self.slot.beat.index[lane] & 7
                # The arbiter sees a pop one cycle late, so room is counted
                # from the occupancy register alone.
                room = QUEUE_DEPTH - len(self.queues[bank])
                if len(grants[bank]) < min(GRANTS_PER_BANK, room):
                    grants[bank].append(lane)
        granted_mask = sum(1 << lane for bank in grants for lane in bank)
        slot_frees = self.slot is None or (self.slot.pending & ~granted_mask) == 0

        # drain start condition
        start_drain = (self.last_left_slot
                       and all(len(queue) == 0 for queue in self.queues)
                       and all(stages[0] is None for stages in self.bank_stages)
                       and self.banks_idle())

        # bank pipelines and write
        for bank in range(BANKS):
            stages = self.bank_stages[bank]
            written = stages[5]
            if written is not None:
                row, products = written
                cell = self.tile[row][bank]
                for channel in range(CHANNELS):
                    cell[channel] = (cell[channel] + products[channel]) & 0xFFFF
            popped = self.queues[bank].popleft() if self.queues[bank] else None
            self.bank_stages[bank] = [popped] + stages[:5]

        # queue writes
        if self.slot is not None:
            beat = self.slot.beat
            for bank in range(BANKS):
                for lane in grants[bank]:
                    products = [product(beat.feature[channel], beat.weight[lane])
                                for channel in range(CHANNELS)]
                    self.queues[bank].append((beat.index[lane] >> 3, products))
                assert len(self.queues[bank]) <= QUEUE_DEPTH
            self.slot.pending &= ~granted_mask

        # slot reload
        if slot_frees:
            if self.slot is not None and self.slot.beat.last:
                self.last_left_slot = True
            self.slot = Slot(self.beat_buffer.popleft()) if self.beat_buffer else None

        if m2_moves:
            self.beat_buffer.append(self.m2)
        if m2_moves or self.m2 is None:
            self.m2 = self.m1 if m1_moves else None
        if m1_moves or self.m1 is None:
            self.m1 = self.input_buffer.popleft() if input_pops else None

        # input buffer
        if beat_taken:
            self.input_buffer.append(taken_beat)
            self.reference.accept(taken_beat)
            self.pass_take_cycles[-1].append(self.cycle)
            if taken_beat.last:
                self.accepting = False
        assert len(self.input_buffer) <= INPUT_BUFFER_DEPTH

        # drain, compare and restart
        self.step_drain()
        if self.compare_done:
            self.accepting = True
            self.pass_take_cycles.append([])
        if self.drain_done:
            self.drain_done_cycles.append(self.cycle)
        self.compare_done = self.drain_done
        self.drain_done = self.sums_final
        self.sums_final = self.drain_busy and self.rows_summed == ROWS
        if self.sums_final:
            self.drain_busy = False
        if self.drain_start:
            self.drain_start_cycles.append(self.cycle)
            self.drain_start = False
            self.drain_busy = True
            self.next_read_row = 0
            self.rows_summed = 0
        if start_drain:
            self.drain_start = True
            self.last_left_slot = False

        # reset clearing
        if self.clear_count:
            self.clear_count -= 1

        self.up_ready = self.accepting and self.clear_count == 0 \
            and len(self.input_buffer) < INPUT_BUFFER_DEPTH
        self.cycle += 1

    def step_drain(self):
        popped = self.drain_fifo.popleft() if self.drain_fifo else None
        if popped is not None:
            self.drained_rows.append(popped)
            if len(self.drained_rows) == ROWS:
                self.check_tile()

        # A read is issued only against a free FIFO entry. The pop of this
        # cycle is seen as a credit one cycle later.
        in_flight = sum(stage is not None for stage in self.drain_stages)
        occupied = len(self.drain_fifo) + (popped is not None) + in_flight
        read_row = None
        if self.drain_busy and self.next_read_row < ROWS and occupied < DRAIN_FIFO_DEPTH:
            read_row = self.next_read_row
            self.next_read_row += 1

        shifted = self.drain_stages[2]
        if shifted is not None:
            self.drain_fifo.append(shifted)
        if self.drain_stages[1] is not None:
            self.rows_summed += 1
        macro_output = None
        if read_row is not None:
            macro_output = self.tile[read_row]
            self.tile[read_row] = [[0] * CHANNELS for _ in range(BANKS)]
        self.drain_stages = [macro_output] + self.drain_stages[:2]
        assert len(self.drain_fifo) <= DRAIN_FIFO_DEPTH

    def check_tile(self):
        expected = [self.reference.tile[8 * row:8 * row + 8] for row in range(ROWS)]
        if self.drained_rows != expected:
            raise AssertionError(f"drained tile differs from the reference at cycle {self.cycle}")
        self.reference.drain(self.shift)
        self.drained_rows = []


# WORKLOAD

def workload_source(lanes, pass_beats, rng):
    count = 0

    def next_beat():
        nonlocal count
        count += 1
        return Beat(feature=tuple(rng.randrange(-128, 128) for _ in range(CHANNELS)),
                    weight=[rng.randrange(256) for _ in range(lanes)],
                    index=[rng.randrange(1024) for _ in range(lanes)],
                    mask=(1 << lanes) - 1,
                    camera=rng.randrange(8),
                    last=count % pass_beats == 0)
    return next_beat


def run(lanes, passes, pass_beats, seed):
    rng = random.Random(seed)
    model = CycleModel(lanes, workload_source(lanes, pass_beats, rng))
    while len(model.pass_take_cycles) <= passes or not model.pass_take_cycles[passes]:
        model.step()
        if model.cycle > passes * pass_beats * 4 + 1000:
            raise RuntimeError("the model stopped making progress")

    # Whole passes run from a pass's first beat to the next pass's first beat.
    first = model.pass_take_cycles[0][0]
    following = model.pass_take_cycles[passes][0]
    whole = passes * pass_beats / (following - first)

    takes = model.pass_take_cycles[:passes]
    inside = sum(len(cycles) / (cycles[-1] - cycles[0] + 1) for cycles in takes) / passes

    # mean cycles from the last beat to drain start, through the drain, and to the next beat
    flush = sum(model.drain_start_cycles[n] - takes[n][-1] for n in range(passes)) / passes
    drain = sum(model.drain_done_cycles[n] - model.drain_start_cycles[n] for n in range(passes)) / passes
    restart = sum(model.pass_take_cycles[n + 1][0] - model.drain_done_cycles[n]
                  for n in range(passes)) / passes
    return whole, inside, flush, drain, restart


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="+", default=[6, 7, 8])
    parser.add_argument("--passes", type=int, default=8)
    parser.add_argument("--pass-beats", type=int, default=2048)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    print(f"{'LANES':>5} {'lane_throughput':>15} {'inside a pass':>14} {'flush':>7} {'drain':>7} {'restart':>8}")
    short = False
    for lanes in arguments.lanes:
        whole, inside, flush, drain, restart = run(lanes, arguments.passes,
                                                   arguments.pass_beats, arguments.seed)
        print(f"{lanes:>5} {whole:>15.4f} {inside:>14.4f} {flush:>7.1f} {drain:>7.1f} {restart:>8.1f}")
        short |= whole < REQUIRED_THROUGHPUT
    if short:
        print(f"lane_throughput under {REQUIRED_THROUGHPUT}")
        sys.exit(1)


if __name__ == "__main__":
    main()
