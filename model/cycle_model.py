import argparse
import random
import sys
from collections import deque
from pathlib import Path

from bev_model import BANKS, CELLS, CHANNELS, ROWS, Beat, BevSplat, product

QUEUE_DEPTH = 8
GRANTS_PER_BANK = 2
BEAT_BUFFER_DEPTH = 2
INPUT_BUFFER_DEPTH = 2
DRAIN_FIFO_DEPTH = 5
CLEAR_CYCLES = 128
REQUIRED_THROUGHPUT = 0.55
CELLS_PER_DRAIN_READ = 8


class Slot:
    def __init__(self, beat):
        self.beat = beat
        self.pending = beat.mask


# Every attribute holds a register's value during the current cycle, and step()
# computes the next values from those alone, so one call is one clock edge.
class CycleModel:

    def __init__(self, lanes, source, shift=4, banks=BANKS, queue_depth=QUEUE_DEPTH):
        if banks & (banks - 1) or banks % CELLS_PER_DRAIN_READ or banks > CELLS:
            raise ValueError(f"{banks} banks do not split the tile into whole drain reads")
        self.lanes = lanes
        self.source = source
        self.shift = shift
        self.banks = banks
        self.bank_bits = banks.bit_length() - 1
        self.queue_depth = queue_depth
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
        self.queues = [deque() for _ in range(banks)]

        # bank pipelines X1, X2, R0 to R3
        self.bank_stages = [[None] * 6 for _ in range(banks)]
        self.tile = [[[0] * CHANNELS for _ in range(banks)] for _ in range(CELLS // banks)]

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
        grants = [[] for _ in range(self.banks)]
        if self.slot is not None:
            for lane in range(self.lanes):
                if not self.slot.pending >> lane & 1:
                    continue
                bank = self.slot.beat.index[lane] & (self.banks - 1)
                # The arbiter sees a pop one cycle late, so room is counted
                # from the occupancy register alone.
                room = self.queue_depth - len(self.queues[bank])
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
        for bank in range(self.banks):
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
            for bank in range(self.banks):
                for lane in grants[bank]:
                    products = [product(beat.feature[channel], beat.weight[lane])
                                for channel in range(CHANNELS)]
                    self.queues[bank].append((beat.index[lane] >> self.bank_bits, products))
                assert len(self.queues[bank]) <= self.queue_depth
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
        # Read k takes eight banks of one row: with sixteen banks, row k/2 of
        # banks 0 to 7 for even k and of banks 8 to 15 for odd k.
        macro_output = None
        if read_row is not None:
            reads_per_row = self.banks // CELLS_PER_DRAIN_READ
            row = self.tile[read_row // reads_per_row]
            first = read_row % reads_per_row * CELLS_PER_DRAIN_READ
            macro_output = row[first:first + CELLS_PER_DRAIN_READ]
            row[first:first + CELLS_PER_DRAIN_READ] = [[0] * CHANNELS for _ in range(CELLS_PER_DRAIN_READ)]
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


def measure(model, passes, cycle_limit):
    while len(model.pass_take_cycles) <= passes or not model.pass_take_cycles[passes]:
        model.step()
        if model.cycle > cycle_limit:
            raise RuntimeError("the model stopped making progress")

    # Whole passes run from a pass's first beat to the next pass's first beat.
    takes = model.pass_take_cycles[:passes]
    first = takes[0][0]
    following = model.pass_take_cycles[passes][0]
    whole = sum(len(cycles) for cycles in takes) / (following - first)

    inside = sum(len(cycles) / (cycles[-1] - cycles[0] + 1) for cycles in takes) / passes

    # mean cycles from the last beat to drain start, through the drain, and to the next beat
    flush = sum(model.drain_start_cycles[n] - takes[n][-1] for n in range(passes)) / passes
    drain = sum(model.drain_done_cycles[n] - model.drain_start_cycles[n] for n in range(passes)) / passes
    restart = sum(model.pass_take_cycles[n + 1][0] - model.drain_done_cycles[n]
                  for n in range(passes)) / passes
    return whole, inside, flush, drain, restart, following - first


def run(lanes, passes, pass_beats, seed, banks=BANKS, queue_depth=QUEUE_DEPTH):
    rng = random.Random(seed)
    model = CycleModel(lanes, workload_source(lanes, pass_beats, rng), banks=banks, queue_depth=queue_depth)
    return measure(model, passes, passes * pass_beats * 4 + 1000)[:5]


# BENCH BEATS
# The beats that a testbench run took, as the transaction monitor prints them:
# TXN beat CYCLE FEATURE WEIGHTS INDICES MASK CAMERA LAST, with hex fields.

def read_bench_beats(path, lanes):
    beats = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[:2] != ["TXN", "beat"]:
            continue
        feature, weights, indices, mask, camera = (int(field, 16) for field in fields[3:8])
        beats.append(Beat(feature=tuple((feature >> 8 * channel & 0xFF ^ 0x80) - 0x80 for channel in range(CHANNELS)),
                          weight=[weights >> 8 * lane & 0xFF for lane in range(lanes)],
                          index=[indices >> 10 * lane & 0x3FF for lane in range(lanes)],
                          mask=mask,
                          camera=camera,
                          last=fields[8] == "1"))
    return beats


# Every pass that the next pass follows is measured, so the last pass only
# marks where the one before it ends.
def run_beats(lanes, beats, banks=BANKS, queue_depth=QUEUE_DEPTH):
    passes = sum(beat.last for beat in beats) - 1
    if passes < 1 or not beats[-1].last:
        raise ValueError("the beats must end with a pass and hold at least two")
    source = iter(beats)
    model = CycleModel(lanes, lambda: next(source), banks=banks, queue_depth=queue_depth)
    return measure(model, passes, len(beats) * 4 + 1000)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="+", default=[6, 7, 8])
    parser.add_argument("--passes", type=int, default=8)
    parser.add_argument("--pass-beats", type=int, default=2048)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--banks", type=int, default=BANKS)
    parser.add_argument("--queue-depth", type=int, default=QUEUE_DEPTH)
    parser.add_argument("--beats", type=Path, help="simulator log with the beats of a workload run")
    arguments = parser.parse_args()

    if arguments.beats:
        lanes = arguments.lanes[-1]
        beats = read_bench_beats(arguments.beats, lanes)
        whole, inside, flush, drain, restart, cycles = run_beats(lanes, beats, arguments.banks, arguments.queue_depth)
        print(f"{'BANKS':>5} {'QUEUE':>5} {'beats':>6} {'cycles':>7} {'lane_throughput':>15} {'inside a pass':>14} "
              f"{'flush':>7} {'drain':>7} {'restart':>8}")
        print(f"{arguments.banks:>5} {arguments.queue_depth:>5} {len(beats):>6} {cycles:>7} {whole:>15.4f} "
              f"{inside:>14.4f} {flush:>7.1f} {drain:>7.1f} {restart:>8.1f}")
        if whole < REQUIRED_THROUGHPUT:
            print(f"lane_throughput under {REQUIRED_THROUGHPUT}")
            sys.exit(1)
        return

    print(f"{'LANES':>5} {'lane_throughput':>15} {'inside a pass':>14} {'flush':>7} {'drain':>7} {'restart':>8}")
    short = False
    for lanes in arguments.lanes:
        whole, inside, flush, drain, restart = run(lanes, arguments.passes, arguments.pass_beats, arguments.seed,
                                                   arguments.banks, arguments.queue_depth)
        print(f"{lanes:>5} {whole:>15.4f} {inside:>14.4f} {flush:>7.1f} {drain:>7.1f} {restart:>8.1f}")
        short |= whole < REQUIRED_THROUGHPUT
    if short:
        print(f"lane_throughput under {REQUIRED_THROUGHPUT}")
        sys.exit(1)


if __name__ == "__main__":
    main()
