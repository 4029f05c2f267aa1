import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from bev_model import Beat, BevSplat, drain_byte, pack_beat, pack_row, product  # noqa: E402
from make_cases import LANES  # noqa: E402

# lowest bit of index, mask and camera, and the last flag, by lane count
LAYOUTS = {
    6: (80, 140, 146, 149),
    7: (88, 158, 165, 168),
    8: (96, 176, 184, 187),
}


def one_lane_beat(feature, weight, cell, camera=0, last=False, lane=0, mask=None):
    weights = [0] * LANES
    indices = [0] * LANES
    weights[lane] = weight
    indices[lane] = cell
    return Beat(tuple(feature), weights, indices, 1 << lane if mask is None else mask, camera, last)


# PRODUCTS

@pytest.mark.parametrize("feature, weight, expected", [
    (1, 8, 0),          # +0.5 rounds to 0
    (3, 8, 2),          # +1.5 rounds to 2
    (5, 8, 2),          # +2.5 rounds to 2
    (1, 24, 2),         # +1.5 rounds to 2
    (-1, 8, 0),         # -0.5 rounds to 0
    (-3, 8, -2),        # -1.5 rounds to -2
    (-5, 8, -2),        # -2.5 rounds to -2
    (7, 9, 4),          # 3.9375
    (-7, 9, -4),
    (127, 255, 2024),   # 2024.0625
    (-128, 255, -2040),
    (-128, 0, 0),
])
def test_product_rounding(feature, weight, expected):
    assert product(feature, weight) == expected


# DRAIN BYTES

@pytest.mark.parametrize("word, shift, expected", [
    (3, 1, 2),              # +1.5
    (5, 1, 2),              # +2.5
    (0xFFFD, 1, -2),        # -1.5
    (0xFFFB, 1, -2),        # -2.5
    (0x0018, 4, 2),         # +1.5
    (0xFFE8, 4, -2),        # -1.5
    (0x0028, 4, 2),         # +2.5
    (0xFFFF, 0, -1),
    (127, 0, 127),
    (128, 0, 127),
    (0x7FFF, 0, 127),
    (0x7FFF, 15, 1),        # 0.99997
    (0x8000, 15, -1),
    (0x8000, 0, -128),
    (0xFF7F, 0, -128),      # -129
    (255, 1, 127),          # 127.5 rounds to 128, saturates
    (253, 1, 126),          # 126.5
    (0xFEFF, 1, -128),      # -128.5 rounds to -128
    (0xFEFD, 1, -128),      # -129.5 rounds to -130, saturates
])
def test_drain_rounding_and_saturation(word, shift, expected):
    assert drain_byte(word, shift) == expected


# ACCUMULATION

def test_wrap_at_two_to_the_sixteen():
    model = BevSplat(LANES)
    for _ in range(33):
        model.accept(one_lane_beat((127, -128, 0, 1), 255, 517, camera=6))

    # 33 x 2024 = 66792 and 33 x -2040 = -67320
    assert model.tile[517] == [66792 - 65536, (-67320) % 65536, 0, 33 * 16]
    assert model.camera_sums[6] == [1256, 63752, 0, 528]

    result = model.drain(0)
    assert result.rows[64][5] == [127, -128, 0, 127]
    assert result.check_total == result.drain_sum == [1256, 63752, 0, 528]
    assert not result.mismatch


@pytest.mark.parametrize("lanes, total, small", [(6, 336, 21), (7, 448, 28), (8, 576, 36)])
def test_lanes_on_one_cell_all_add(lanes, total, small):
    model = BevSplat(lanes)
    beat = Beat((16, -16, 1, 0), [16 * (lane + 1) for lane in range(lanes)], [9] * lanes, (1 << lanes) - 1,
                camera=2)
    model.accept(beat)
    assert model.tile[9] == [total, (-total) % 65536, small, 0]
    assert model.camera_sums[2] == [total, (-total) % 65536, small, 0]


def test_empty_mask_beat():
    model = BevSplat(LANES)
    model.accept(Beat((100, 100, 100, 100), [255] * LANES, list(range(LANES)), 0, camera=1, last=True))
    assert all(cell == [0, 0, 0, 0] for cell in model.tile)
    assert model.camera_sums[1] == [0, 0, 0, 0]
    assert not model.pass_open

    result = model.drain(0)
    assert result.check_total == [0, 0, 0, 0]
    assert not result.mismatch
    assert model.pass_count == 1


def test_drain_clears_and_resets_sums():
    model = BevSplat(LANES)
    model.accept(one_lane_beat((64, 0, 0, 0), 32, 1023, camera=7))
    first = model.drain(3)
    assert first.rows[127][7] == [16, 0, 0, 0]

    second = model.drain(3)
    assert second.rows[127][7] == [0, 0, 0, 0]
    assert second.camera_sums[7] == [0, 0, 0, 0]


# INJECTION

def test_injection_corrupts_one_product_after_the_checksum():
    model = BevSplat(LANES)
    model.request_injection()

    # The empty beat is skipped and lane 1 is the lowest enabled lane of the next one.
    model.accept(one_lane_beat((50, 0, 0, 0), 200, 300, mask=0))
    model.accept(Beat((3, 3, 3, 3), [0, 8, 8] + [0] * (LANES - 3), [0, 40, 41] + [0] * (LANES - 3),
                      0b0110, camera=4))
    model.accept(one_lane_beat((3, 0, 0, 0), 8, 42))
    assert not model.inject_pending

    # 3 x 8 / 16 = 1.5 rounds to 2, and bit 0 inverted gives 3 in the cell only
    assert model.tile[40] == [3, 2, 2, 2]
    assert model.tile[41] == [2, 2, 2, 2]
    assert model.tile[42] == [2, 0, 0, 0]
    assert model.camera_sums[4] == [4, 4, 4, 4]

    result = model.drain(0)
    assert result.check_total == [6, 4, 4, 4]
    assert result.drain_sum == [7, 4, 4, 4]
    assert result.mismatch and model.mismatch


def test_injection_on_negative_product():
    model = BevSplat(LANES)
    model.request_injection()
    model.request_injection()
    model.accept(one_lane_beat((-128, 0, 0, 0), 255, 2, lane=5))
    model.accept(one_lane_beat((-128, 0, 0, 0), 255, 2, lane=5))

    # -2040 is ...100000001000 in two's complement, so the corrupted product is -2039
    assert model.tile[2][0] == (-2040 - 2039) % 65536
    assert model.drain(0).mismatch


# PACKING

@pytest.mark.parametrize("lanes", sorted(LAYOUTS))
def test_beat_packing(lanes):
    index_low, mask_low, camera_low, last_bit = LAYOUTS[lanes]
    mask = 0xA5 & ((1 << lanes) - 1)
    beat = Beat((1, -1, 2, -128), [0x11 * (lane + 1) for lane in range(lanes)],
                [lane * 100 + 3 for lane in range(lanes)], mask, camera=5, last=True)
    word = pack_beat(beat, lanes)
    assert word & 0xFFFFFFFF == 0x80_02_FF_01
    assert (word >> 32) & 0xFF == 0x11
    assert (word >> (index_low - 8)) & 0xFF == 0x11 * lanes
    assert (word >> index_low) & 0x3FF == 3
    assert (word >> (mask_low - 10)) & 0x3FF == (lanes - 1) * 100 + 3
    assert (word >> mask_low) & ((1 << lanes) - 1) == mask
    assert (word >> camera_low) & 0x7 == 5
    assert word >> last_bit == 1


def test_beat_packing_rejects_a_wide_mask():
    beat = Beat((0, 0, 0, 0), [0] * 8, [0] * 8, 0x40)
    with pytest.raises(ValueError):
        pack_beat(beat, 6)
    assert pack_beat(beat, 7) >> LAYOUTS[7][1] == 0x40


def test_row_packing():
    cells = [[0] * 4 for _ in range(8)]
    cells[0] = [1, -1, 2, -128]
    cells[7][3] = 127
    assert pack_row(cells) == (0x7F << 248) | 0x80_02_FF_01


# GENERATED CASES

def test_cases_are_reproduced(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "make_cases.py"), "--out", str(tmp_path)],
                   check=True)
    names = ["model_beats.hex", "model_drain.hex", "model_sums.hex", "model_shift.hex"]
    for name in names:
        committed = (ROOT / "tests" / "cases" / name).read_bytes()
        assert (tmp_path / name).read_bytes() == committed, name


def test_cases_have_the_stated_sizes():
    def words(name):
        lines = (ROOT / "tests" / "cases" / name).read_text().splitlines()
        assert lines[0].startswith("// Generated by model/make_cases.py")
        return [line for line in lines if not line.startswith("//")]

    assert [len(word) for word in words("model_shift.hex")] == [1, 1, 1]
    assert len(words("model_beats.hex")) == 361
    assert {len(word) for word in words("model_beats.hex")} == {48}
    assert len(words("model_drain.hex")) == 3 * 128
    assert {len(word) for word in words("model_drain.hex")} == {64}
    assert len(words("model_sums.hex")) == 3 * 9
    assert {len(word) for word in words("model_sums.hex")} == {16}
    last_bit = LAYOUTS[LANES][3]
    beats = [int(word, 16) for word in words("model_beats.hex")]
    assert all(beat >> (last_bit + 1) == 0 for beat in beats)
    assert [position for position, beat in enumerate(beats) if beat >> last_bit & 1] == [299, 300, 360]
