# Draw times of the bench's generator in two simulators

import argparse
import re
import sys

DRAW = re.compile(r"^RNG (\d+) (\d+\.\d+)\s*$")


# Read the draws of one log as times in ps, in draw order
def read_draws(path):
    numbers = []
    times = []
    with open(path) as log:
        for line in log:
            match = DRAW.match(line)
            if match:
                numbers.append(int(match.group(1)))
                times.append(round(float(match.group(2)) * 1000))
    return numbers, times


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def ns(time_ps):
    return f"{time_ps / 1000:.3f} ns"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="log of the four-state simulator")
    parser.add_argument("--verilator", required=True, help="log of Verilator")
    parser.add_argument("--limit", type=int, required=True, help="draws after which each run was stopped")
    parser.add_argument("--expect-offset", type=int, required=True,
                        help="extra draws at time zero that the four-state run must show")
    parser.add_argument("--count-only", action="store_true",
                        help="judge the draws at time zero alone, and only print how the later draws compare")
    args = parser.parse_args()

    # Read both logs
    runs = {}
    for name, path in (("simulator", args.simulator), ("verilator", args.verilator)):
        try:
            numbers, times = read_draws(path)
        except OSError as error:
            fail(f"cannot read the {name} log: {error}")
        if not numbers:
            fail(f"no draws in the {name} log {path}")
        if numbers != list(range(1, len(numbers) + 1)):
            fail(f"the draws of the {name} log are not numbered 1 to {len(numbers)}")
        if any(later < earlier for earlier, later in zip(times, times[1:])):
            fail(f"the draw times of the {name} log run backwards")
        runs[name] = times
        print(f"{name}: {len(times)} draws up to {ns(times[-1])}")

    # Count the draws at time zero
    zero = {name: sum(1 for time in times if time == 0) for name, times in runs.items()}
    print(f"draws at time zero: simulator {zero['simulator']}, verilator {zero['verilator']}")
    offset = zero["simulator"] - zero["verilator"]
    print(f"offset after time zero: the simulator's draw N + {offset} is Verilator's draw N")
    if offset != args.expect_offset:
        fail(f"the four-state run draws {offset} more at time zero, not {args.expect_offset}")

    # Line up the draws after time zero
    later = {name: times[zero[name]:] for name, times in runs.items()}
    for name, times in later.items():
        if not times:
            fail(f"no draws after time zero in the {name} log")
    stopped = {name: len(runs[name]) == args.limit for name in runs}
    if not all(stopped.values()) and len(later["simulator"]) != len(later["verilator"]):
        ended = [name for name in runs if not stopped[name]]
        fail(f"the {' and '.join(ended)} run ended before {args.limit} draws, "
             f"with {len(later['simulator'])} and {len(later['verilator'])} draws after time zero")
    compared = min(len(later["simulator"]), len(later["verilator"]))
    pairs = list(zip(later["simulator"][:compared], later["verilator"][:compared]))
    agree = sum(1 for simulator, verilator in pairs if simulator == verilator)
    first = next((index for index, (simulator, verilator) in enumerate(pairs) if simulator != verilator), None)
    leading = compared if first is None else first
    print(f"after time zero: {agree} of {compared} aligned draws agree in time, "
          f"the first {leading} in a row")

    # Show the first draw that differs
    if first is not None:
        simulator_number = zero["simulator"] + first + 1
        verilator_number = zero["verilator"] + first + 1
        print(f"first difference: simulator draw {simulator_number} at {ns(pairs[first][0])}, "
              f"verilator draw {verilator_number} at {ns(pairs[first][1])}")
        if args.count_only:
            print(f"PASS: the four-state run draws {offset} more at time zero; later draw times were only compared")
            return
        fail(f"draw times differ after time zero once aligned by {offset} draws")
    print(f"PASS: after time zero, draw N + {offset} of the four-state run comes at the same time as "
          f"Verilator's draw N, for all {compared} draws")


if __name__ == "__main__":
    main()
