import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

CTRL = 0x004
IRQ_STATUS = 0x00C
DRAIN_SUM_LO = 0x020
DRAIN_SUM_HI = 0x024
SAT_COUNT = 0x028
INJECT = 1 << 8
TILE_BEATS = 128
CELLS_PER_BEAT = 8


@dataclass
class Transactions:
    beats: list = field(default_factory=list)         # (cycle, fields, last)
    drains: list = field(default_factory=list)        # (cycle, data, last)
    reads: list = field(default_factory=list)         # (cycle, address, data, response)
    writes: list = field(default_factory=list)        # (cycle, address, data, strobes, response)
    bench_passed: bool = False
    cut_at_reset: bool = False


def read_log(path, until_reset):
    record = Transactions()
    core_resets = 0
    for line in Path(path).read_text(errors="replace").splitlines():
        if line.startswith("BENCH PASS"):
            record.bench_passed = True
        if line.startswith("BENCH FAIL"):
            record.bench_passed = False
        fields = line.split()
        if fields[:1] != ["TXN"] or record.cut_at_reset:
            continue
        kind, values = fields[1], fields[2:]
        if kind == "reset" and values[0] == "core":
            core_resets += 1
            # The first core reset is the power-on reset.
            if until_reset is not None and core_resets > until_reset:
                record.cut_at_reset = True
        elif kind == "beat":
            record.beats.append((int(values[0]), tuple(values[1:6]), values[6] == "1"))
        elif kind == "drain":
            record.drains.append((int(values[0]), int(values[1], 16), values[2] == "1"))
        elif kind == "read":
            record.reads.append((int(values[0]), int(values[1], 16), int(values[2], 16), int(values[3])))
        elif kind == "write":
            record.writes.append((int(values[0]), int(values[1], 16), int(values[2], 16), int(values[3], 16),
                                  int(values[4])))
    if until_reset is not None and not record.cut_at_reset:
        sys.exit(f"compare_txn: {path} has fewer than {until_reset} core resets after power-on")
    return record


# INJECTION REQUESTS WHILE BEATS ARE TAKEN
# A request applies to the first beat with lanes taken after it, so when it is
# written while a pass streams, the cell that it corrupts depends on how many
# beats the design has taken by then. Channel 0 of that cell differs between
# the designs, and so do DRAIN_SUM and perhaps SAT_COUNT of the pass, which the
# bench then reads or skips by its own reckoning. These are left out up to the
# next write to IRQ_STATUS, which ends the bench's check of the pass.

@dataclass
class Window:
    write_cycle: int
    tile_start: int
    excluded_reads: set


def injection_windows(record):
    passes = []
    first = None
    for cycle, _, last in record.beats:
        first = cycle if first is None else first
        if last:
            passes.append((first, cycle))
            first = None

    windows = []
    for cycle, address, data, strobes, _ in record.writes:
        if address & ~3 != CTRL or not strobes & 2 or not data & INJECT:
            continue
        streaming = [span for span in passes if span[0] < cycle < span[1]]
        if not streaming:
            continue
        last_beat = streaming[0][1]
        tile_start = next((n for n, drain in enumerate(record.drains) if drain[0] > last_beat), None)
        end = next((later[0] for later in record.writes if later[0] > cycle and later[1] & ~3 == IRQ_STATUS), None)
        excluded = {n for n, read in enumerate(record.reads)
                    if cycle < read[0] and (end is None or read[0] < end)
                    and read[1] & ~3 in (DRAIN_SUM_LO, DRAIN_SUM_HI, SAT_COUNT)}
        windows.append(Window(cycle, tile_start, excluded))
    return windows


def cells(data):
    return [data >> 32 * cell & 0xFFFFFFFF for cell in range(CELLS_PER_BEAT)]


# COMPARE

def compare(ref, new, prefix):
    problems = []

    def differ(what, index, ref_value, new_value):
        problems.append(f"{what} {index} differs: ref {ref_value} new {new_value}")

    # stimulus, of which a run cut at a reset holds a different number of beats
    if not prefix and len(ref.beats) != len(new.beats):
        problems.append(f"beats taken: ref {len(ref.beats)} new {len(new.beats)}")
    for n in range(min(len(ref.beats), len(new.beats))):
        if ref.beats[n][1:] != new.beats[n][1:]:
            differ("beat", n, ref.beats[n][1:], new.beats[n][1:])
            break

    # injection windows
    ref_windows = injection_windows(ref)
    new_windows = injection_windows(new)
    tile_beats = set()
    tolerated_cells = 0
    if len(ref_windows) != len(new_windows):
        problems.append(f"injection requests while beats were taken: ref {len(ref_windows)} new {len(new_windows)}")
    for ref_window, new_window in zip(ref_windows, new_windows):
        start = ref_window.tile_start
        if start is None or start != new_window.tile_start or start + TILE_BEATS > min(len(ref.drains), len(new.drains)):
            problems.append(f"the tile after the injection request at cycle {ref_window.write_cycle} is not found alike")
            continue
        changed = set()
        for n in range(start, start + TILE_BEATS):
            tile_beats.add(n)
            if ref.drains[n][2] != new.drains[n][2]:
                differ("dr_last of drain beat", n, ref.drains[n][2], new.drains[n][2])
            for cell, (ref_word, new_word) in enumerate(zip(cells(ref.drains[n][1]), cells(new.drains[n][1]))):
                if ref_word != new_word:
                    changed.add((n, cell))
                    step = ((ref_word & 0xFF ^ 0x80) - 0x80) - ((new_word & 0xFF ^ 0x80) - 0x80)
                    if ref_word >> 8 != new_word >> 8 or abs(step) > 2:
                        differ(f"cell {cell} of drain beat", n, hex(ref_word), hex(new_word))
        # One corrupted cell in each design. Where both designs corrupt one cell,
        # by one in opposite directions, it differs by two.
        if len(changed) > 2:
            problems.append(f"{len(changed)} cells differ in the tile after the injection request at cycle "
                            f"{ref_window.write_cycle}")
        tolerated_cells += len(changed)

    # drained beats
    if len(ref.drains) != len(new.drains):
        problems.append(f"drain beats: ref {len(ref.drains)} new {len(new.drains)}")
    for n, (ref_drain, new_drain) in enumerate(zip(ref.drains, new.drains)):
        if n not in tile_beats and ref_drain[1:] != new_drain[1:]:
            differ("drain beat", n, f"{ref_drain[1]:064x} last {ref_drain[2]:d}",
                   f"{new_drain[1]:064x} last {new_drain[2]:d}")
            break

    # AXI responses, reads and writes each in order
    ref_excluded = set().union(*(window.excluded_reads for window in ref_windows))
    new_excluded = set().union(*(window.excluded_reads for window in new_windows))
    ref_reads = [read[1:] for n, read in enumerate(ref.reads) if n not in ref_excluded]
    new_reads = [read[1:] for n, read in enumerate(new.reads) if n not in new_excluded]
    if len(ref_reads) != len(new_reads):
        problems.append(f"read responses: ref {len(ref_reads)} new {len(new_reads)}")
    for n, (ref_read, new_read) in enumerate(zip(ref_reads, new_reads)):
        if ref_read != new_read:
            differ("read response", n, "address {:03x} data {:08x} rresp {}".format(*ref_read),
                   "address {:03x} data {:08x} rresp {}".format(*new_read))
            break
    if len(ref.writes) != len(new.writes):
        problems.append(f"write responses: ref {len(ref.writes)} new {len(new.writes)}")
    for n, (ref_write, new_write) in enumerate(zip(ref.writes, new.writes)):
        if ref_write[1:] != new_write[1:]:
            differ("write response", n, "address {:03x} data {:08x} strobes {:x} bresp {}".format(*ref_write[1:]),
                   "address {:03x} data {:08x} strobes {:x} bresp {}".format(*new_write[1:]))
            break

    compared = len(new.drains) + len(new_reads) + len(new.writes)
    if compared == 0:
        problems.append("nothing was compared")
    summary = (f"{len(new.drains)} drain beats, {len(new_reads)} read and {len(new.writes)} write responses, "
               f"{min(len(ref.beats), len(new.beats))} beats")
    if new_windows:
        summary += (f"; left out {len(ref_excluded)} reads of DRAIN_SUM and SAT_COUNT on ref and {len(new_excluded)} "
                    f"on new, and {tolerated_cells} cells differing in channel 0, in {len(new_windows)} passes "
                    f"with an injection request while beats were taken")
    if prefix:
        summary += "; up to the core reset placed by cycle count"
    return problems, summary


def main():
    parser = argparse.ArgumentParser(description="Compare the transactions of two designs under one bench run.")
    parser.add_argument("--run", required=True)
    parser.add_argument("--ref", required=True, type=Path, help="log of the reference design")
    parser.add_argument("--new", required=True, type=Path, help="log of the new design")
    parser.add_argument("--until-reset", type=int,
                        help="stop at this core reset after power-on, the first that the bench places by cycle count")
    arguments = parser.parse_args()

    ref = read_log(arguments.ref, arguments.until_reset)
    new = read_log(arguments.new, arguments.until_reset)
    problems, summary = compare(ref, new, arguments.until_reset is not None)
    for name, record in (("ref", ref), ("new", new)):
        if not record.bench_passed:
            problems.insert(0, f"the bench did not pass on the {name} design")
    if problems:
        print(f"TXN FAIL test={arguments.run}: {problems[0]}")
        for problem in problems[1:5]:
            print(f"  {problem}")
        sys.exit(1)
    print(f"TXN PASS test={arguments.run}: {summary}")


if __name__ == "__main__":
    main()
