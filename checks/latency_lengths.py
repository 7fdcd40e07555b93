#!/usr/bin/env python3
"""The RUN_DEPTH probe joins of the latency run, run with the bench's run depth set to each length: the
longest latency after the slot by run length and first lane."""
import argparse
import re
import sys
from pathlib import Path

PROBE = re.compile(r"latency join (\d+)x1 from lane (\d)( behind a 1xD key)?: .*, longest (\d+) cycles after the slot, "
                   r"([\d.]+) pairs a cycle$")
BOUND = 12


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--lengths", required=True, help="first and last run length, as FIRST-LAST")
    args = parser.parse_args()
    first, last = (int(value) for value in args.lengths.split("-"))

    errors = []
    print(f"{'run':>4}  {'lane 0':>6} {'lane 1':>6} {'lane 2':>6} {'lane 3':>6}  behind a 1 x run key (lanes 0 to 3)")
    for length in range(first, last + 1):
        path = args.logs / f"length{length}.log"
        if not path.is_file():
            errors.append(f"run length {length}: no log {path}")
            continue
        alone = {}
        behind = {}
        for line in path.read_text(errors="replace").splitlines():
            probe = PROBE.match(line.strip())
            if probe and int(probe.group(1)) == length:
                (behind if probe.group(3) else alone)[int(probe.group(2))] = int(probe.group(4))
        if sorted(alone) != [0, 1, 2, 3] or sorted(behind) != [0, 1, 2, 3]:
            errors.append(f"run length {length}: {len(alone) + len(behind)} probe joins in {path}, 8 expected")
            continue
        print(f"{length:>4}  " + " ".join(f"{alone[lane]:>6}" for lane in range(4)) + "  "
              + " ".join(str(behind[lane]) for lane in range(4)))
    if errors:
        print("\n".join(errors))
        print("LATENCY LENGTHS ERROR")
        return 1
    print(f"LATENCY LENGTHS DONE (bound {BOUND} cycles after the slot)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
