import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
from cycle_model import CycleModel, measure, read_bench_beats  # noqa: E402

LANES = 8


def bench_figures(text):
    cycles = re.search(r"^workload: \d+ contributions in (\d+) cycles", text, re.MULTILINE)
    figure = re.search(r"^FIGURE lane_throughput ([0-9.]+)", text, re.MULTILINE)
    if not (cycles and figure and re.search(r"^BENCH PASS", text, re.MULTILINE)):
        return None
    return int(cycles.group(1)), float(figure.group(1))


# Cycles of every beat taken, from the first beat of its pass.
def pass_offsets(take_cycles, lasts):
    passes = [[]]
    for cycle, last in zip(take_cycles, lasts):
        passes[-1].append(cycle)
        if last:
            passes.append([])
    return [[cycle - taken[0] for cycle in taken] for taken in passes if taken]


def main():
    parser = argparse.ArgumentParser(description="Run the cycle model on the beats of the bench's workload run.")
    parser.add_argument("log", type=Path, help="simulator log of the workload run with the transaction monitor")
    parser.add_argument("--banks", type=int, required=True)
    parser.add_argument("--queue-depth", type=int, required=True)
    arguments = parser.parse_args()

    text = arguments.log.read_text(errors="replace")
    bench = bench_figures(text)
    if bench is None:
        sys.exit(f"model figure: {arguments.log} holds no passing workload run with its figure")
    bench_cycles, bench_figure = bench

    beats = read_bench_beats(arguments.log, LANES)
    rtl_cycles = [int(line.split()[2]) for line in text.splitlines() if line.startswith("TXN beat ")]
    if not beats or len(beats) != len(rtl_cycles):
        sys.exit(f"model figure: no beats read from {arguments.log}")

    source = iter(beats)
    model = CycleModel(LANES, lambda: next(source), banks=arguments.banks, queue_depth=arguments.queue_depth)
    passes = sum(beat.last for beat in beats) - 1
    whole, inside, flush, drain, restart, model_cycles = measure(model, passes, len(beats) * 4 + 1000)
    model_takes = [cycle for taken in model.pass_take_cycles for cycle in taken]

    lasts = [beat.last for beat in beats]
    same_inside = pass_offsets(rtl_cycles, lasts) == pass_offsets(model_takes, lasts)
    print(f"model, {arguments.banks} banks of {arguments.queue_depth}-entry queues: lane_throughput {whole:.4f} "
          f"over {model_cycles} cycles, inside a pass {inside:.4f}, flush {flush:.1f}, drain {drain:.1f}, "
          f"restart {restart:.1f}")
    print(f"bench: lane_throughput {bench_figure:.4f} over {bench_cycles} cycles")
    print(f"every beat of every pass taken in the same cycle of its pass: {'yes' if same_inside else 'no'}")

    # The model restarts a pass one cycle sooner after the last drain beat than
    # the RTL, which takes the next beat three cycles after it.
    short = bench_cycles - model_cycles
    if not same_inside or not 0 <= short <= passes:
        print(f"model figure: FAILED, the model differs from the bench by {short} cycles over {passes} passes")
        sys.exit(1)
    print(f"model figure: passed, {short} cycles short over {passes} passes, "
          f"{whole:.3f} against the bench's {bench_figure:.3f}")


if __name__ == "__main__":
    main()
