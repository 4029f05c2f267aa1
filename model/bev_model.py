from dataclasses import dataclass, field

CELLS = 1024
ROWS = 128
BANKS = 8
CHANNELS = 4
CAMERAS = 8
WORD_MASK = 0xFFFF


# ARITHMETIC

def shift_round_even(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def product(feature, weight):
    return shift_round_even(feature * weight, 4)


def to_signed16(word):
    word &= WORD_MASK
    return word - 0x10000 if word & 0x8000 else word


def saturate_int8(value):
    return max(-128, min(127, value))


def drain_byte(accumulator, shift):
    return saturate_int8(shift_round_even(to_signed16(accumulator), shift))


# BEAT

@dataclass
class Beat:
    feature: tuple          # four signed INT8 channels
    weight: list            # per lane, 0 to 255
    index: list             # per lane, 0 to 1023
    mask: int
    camera: int = 0
    last: bool = False


@dataclass
class PassResult:
    rows: list              # 128 rows of 8 cells of 4 signed bytes
    check_total: list
    drain_sum: list
    camera_sums: list
    mismatch: bool


# BLOCK

@dataclass
class BevSplat:
    lanes: int = 8
    tile: list = field(default_factory=lambda: [[0] * CHANNELS for _ in range(CELLS)])
    camera_sums: list = field(default_factory=lambda: [[0] * CHANNELS for _ in range(CAMERAS)])
    inject_pending: bool = False
    pass_open: bool = True
    pass_count: int = 0
    mismatch: bool = False

    def request_injection(self):
        self.inject_pending = True

    def accept(self, beat):
        if not self.pass_open:
            raise RuntimeError("beat taken while the pass is closed")

        sums = self.camera_sums[beat.camera]
        corrupt_lane = None
        if self.inject_pending and beat.mask:
            corrupt_lane = (beat.mask & -beat.mask).bit_length() - 1
            self.inject_pending = False

        for lane in range(self.lanes):
            if not beat.mask >> lane & 1:
                continue
            cell = self.tile[beat.index[lane]]
            for channel in range(CHANNELS):
                value = product(beat.feature[channel], beat.weight[lane])
                sums[channel] = (sums[channel] + value) & WORD_MASK

                # The corruption follows the checksum tap, so the sums keep the true product.
                if lane == corrupt_lane and channel == 0:
                    value ^= 1
                cell[channel] = (cell[channel] + value) & WORD_MASK

        if beat.last:
            self.pass_open = False

    def drain(self, shift):
        rows = []
        drain_sum = [0] * CHANNELS
        for row in range(ROWS):
            cells = []
            for bank in range(BANKS):
                cell = self.tile[8 * row + bank]
                for channel in range(CHANNELS):
                    drain_sum[channel] = (drain_sum[channel] + cell[channel]) & WORD_MASK
                cells.append([drain_byte(word, shift) for word in cell])
                self.tile[8 * row + bank] = [0] * CHANNELS
            rows.append(cells)

        check_total = [0] * CHANNELS
        for sums in self.camera_sums:
            for channel in range(CHANNELS):
                check_total[channel] = (check_total[channel] + sums[channel]) & WORD_MASK

        # compare and snapshot
        mismatch = check_total != drain_sum
        self.mismatch |= mismatch
        self.pass_count += 1
        result = PassResult(rows, check_total, drain_sum,
                            [list(sums) for sums in self.camera_sums], mismatch)
        self.camera_sums = [[0] * CHANNELS for _ in range(CAMERAS)]
        self.pass_open = True
        return result


# PACKING

def pack_channels(values, width):
    word = 0
    for channel, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * channel)
    return word


def pack_row(cells):
    return sum(pack_channels(cell, 8) << (32 * bank) for bank, cell in enumerate(cells))


def pack_beat(beat, lanes=8):
    # A wider mask would run into the camera field.
    if beat.mask >> lanes:
        raise ValueError(f"mask {beat.mask:#x} is wider than {lanes} lanes")
    weight = sum((beat.weight[lane] & 0xFF) << (8 * lane) for lane in range(lanes))
    index = sum((beat.index[lane] & 0x3FF) << (10 * lane) for lane in range(lanes))
    word = pack_channels(beat.feature, 8)
    word |= weight << 32
    word |= index << (32 + 8 * lanes)
    word |= beat.mask << (32 + 18 * lanes)
    word |= beat.camera << (32 + 19 * lanes)
    word |= int(beat.last) << (35 + 19 * lanes)
    return word
