import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from bev_model import Beat  # noqa: E402
from cycle_model import CycleModel, read_bench_beats, run, run_beats  # noqa: E402

LANES = 8


def beat_source(beats):
    remaining = iter(beats)
    return lambda: next(remaining)


def cell_beat(cells, last=False, feature=(16, -16, 1, 0)):
    lanes = len(cells)
    return Beat(feature, [16] * LANES, list(cells) + [0] * (LANES - lanes), (1 << lanes) - 1, camera=3, last=last)


def run_until_drained(model, passes=1, limit=5000):
    while len(model.drain_done_cycles) < passes:
        model.step()
        assert model.cycle < limit, "the model stopped making progress"


# FIGURES
# The plan's figure at the defaults, and the table of the sixteen-bank
# derivative (8 lanes, passes of 2,048 beats, seed 1, 4 passes).

def test_defaults_keep_the_plan_figure():
    whole, inside, flush, drain, restart = run(LANES, 8, 2048, 1)
    assert (round(whole, 4), round(inside, 4), round(flush, 1), drain, restart) == (0.6311, 0.6621, 18.8, 132, 2)


@pytest.mark.parametrize("banks, depth, expected", [
    (8, 8, 0.6295),
    (16, 2, 0.5508),
    (16, 4, 0.7928),
    (16, 8, 0.8051),
])
def test_bank_count_and_queue_depth(banks, depth, expected):
    assert round(run(LANES, 4, 2048, 1, banks=banks, queue_depth=depth)[0], 4) == expected


@pytest.mark.parametrize("banks", [4, 12, 2048])
def test_bank_counts_that_do_not_split_into_drain_reads(banks):
    with pytest.raises(ValueError):
        CycleModel(LANES, beat_source([]), banks=banks)


# INDEX SPLIT, QUEUES AND DRAIN

@pytest.mark.parametrize("banks, bank, row", [(8, 5, 0x7E), (16, 5, 0x3F), (16, 13, 0x1F)])
def test_index_split(banks, bank, row):
    cell = row * banks + bank
    model = CycleModel(LANES, beat_source([cell_beat([cell], last=True)]), banks=banks, queue_depth=4)
    while not model.queues[bank]:
        model.step()
        assert model.cycle < 300
    assert model.queues[bank][0][0] == row
    assert sum(len(queue) for queue in model.queues) == 1


# The arbiter counts the pop of a cycle a cycle late, so a queue that pops holds
# at most one entry less than its depth after the edge, and room for one is left.
@pytest.mark.parametrize("depth, highest", [(2, 2), (4, 3), (8, 7)])
def test_queue_fills_to_one_less_than_its_depth(depth, highest):
    # every lane into bank 11 of sixteen, different rows
    beats = [cell_beat([16 * (8 * n + lane) % 1024 + 11 for lane in range(LANES)], last=n == 39) for n in range(40)]
    model = CycleModel(LANES, beat_source(beats), banks=16, queue_depth=depth)
    fullest = 0
    while not model.drain_done_cycles:
        model.step()
        fullest = max(fullest, len(model.queues[11]))
        assert model.cycle < 5000
    assert fullest == highest


def test_sixteen_bank_drain_reads_cells_in_order_and_clears_them():
    # one contribution in every cell, so a drain beat from the wrong half of the banks fails the tile check
    beats = [cell_beat(range(8 * n, 8 * n + 8), last=n == 127, feature=(1 + n % 100, 2, -3, 4)) for n in range(128)]
    model = CycleModel(LANES, beat_source(beats), banks=16, queue_depth=4)
    run_until_drained(model)
    assert model.reference.pass_count == 1
    assert all(cell == [0, 0, 0, 0] for row in model.tile for cell in row)


def test_sixteen_banks_take_a_beat_of_eight_banks_a_cycle():
    # lanes on banks 0 to 7, then 8 to 15: two grants a bank keep up with one beat a cycle
    beats = [cell_beat([16 * n + lane + 8 * (n % 2) for lane in range(LANES)], last=n == 59) for n in range(60)]
    model = CycleModel(LANES, beat_source(beats), banks=16, queue_depth=4)
    run_until_drained(model)
    takes = model.pass_take_cycles[0]
    assert takes[-1] - takes[0] == len(takes) - 1


# BEATS OF A BENCH RUN

def test_bench_beats_are_read_from_the_monitor_lines(tmp_path):
    weights = sum(w << 8 * lane for lane, w in enumerate([0, 255, 16, 8, 24, 128, 1, 2]))
    indices = sum(index << 10 * lane for lane, index in enumerate([0, 1023, 17, 528, 5, 6, 7, 1000]))
    log = tmp_path / "workload.log"
    log.write_text("run workload, seed 1\n"
                   f"TXN beat 57 807f01ff {weights:x} {indices:x} a5 6 1\n"
                   "TXN drain 60 0 0\n"
                   "TXN beat 58 00000000 0 0 0 0 0\n")
    first, second = read_bench_beats(log, LANES)
    assert first.feature == (-1, 1, 127, -128)
    assert first.weight == [0, 255, 16, 8, 24, 128, 1, 2]
    assert first.index == [0, 1023, 17, 528, 5, 6, 7, 1000]
    assert (first.mask, first.camera, first.last) == (0xA5, 6, True)
    assert (second.mask, second.last) == (0, False)


def test_run_beats_measures_every_pass_but_the_last():
    beats = [cell_beat([(8 * n + lane) % 1024 for lane in range(LANES)], last=n % 100 == 99) for n in range(200)]
    beats.append(cell_beat([0], last=True))
    whole, inside, flush, drain, restart, cycles = run_beats(LANES, beats, banks=16, queue_depth=4)
    assert whole == pytest.approx(200 / cycles)
    assert drain == 132


def test_run_beats_needs_a_pass_after_the_measured_ones():
    with pytest.raises(ValueError):
        run_beats(LANES, [cell_beat([1], last=True)], banks=16, queue_depth=4)
