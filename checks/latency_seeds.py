#!/usr/bin/env python3
"""The latency run at many seeds and the drain joins: late pairs, slow joins, joins with bank conflicts and joins
the bench could not time."""
import argparse
import re
import sys
from pathlib import Path

LATE = re.compile(r"ERROR \[latency\] cycle \d+: join (\d+) pair \d+ \(left code \d+\): out in cycle \d+, "
                  r"(\d+) cycles after its slot")
SLOW = re.compile(r"ERROR \[latency\] cycle \d+: latency join (.+): ([\d.]+) pairs a cycle, below ([\d.]+)$")
UNTIMED = re.compile(r"join (\d+): not timed \(")
CONFLICT = re.compile(r"join (\d+): (\d+) right beats with a bank conflict \((\d+) extra reads\), (timed|not timed), "
                      r"(\d+) late, longest (\d+) cycles after the slot$")
OVER = re.compile(r"join (\d+): \d+ pairs over the latency limit$")
NAMED = re.compile(r"latency join (.+?): \d+ keys, ")
RANDOM = re.compile(r"latency: (\d+) joins timed, (\d+) not timed")
SHAPES = ["1 x 1-8", "1-8 x 1", "0-3 x 0-3", "1 x 1 with gaps", "0-2 x 1-6", "1 x fixed fan-out"]

DRAIN_JOINS = 3
DRAIN_LATE = re.compile(r"ERROR \[drains\] cycle \d+: join (\d+) pair \d+ \(left code \d+\): out in cycle \d+, "
                        r"\d+ cycles after its slot")
DRAIN_SUMMARY = re.compile(r"latency join (.+?): \d+ keys, \d+ pairs expected, \d+ seen, (?:timed|NOT TIMED), "
                           r"(\d+) late, longest (\d+) cycles after the slot")


def read_log(path):
    result = {"late": {}, "slow": [], "untimed": [], "conflicts": {}, "random_joins": None, "end": None, "other": [],
              "named": []}
    for line in path.read_text(errors="replace").splitlines():
        line = line.rstrip()
        late = LATE.search(line)
        slow = SLOW.search(line)
        if late:
            join = int(late.group(1))
            result["late"][join] = max(result["late"].get(join, 0), int(late.group(2)))
        elif slow:
            result["slow"].append(f"{slow.group(1).strip()} at {slow.group(2)}")
        elif line.startswith("ERROR"):
            result["other"].append(line)
        untimed = UNTIMED.match(line)
        if untimed:
            result["untimed"].append(int(untimed.group(1)))
        conflict = CONFLICT.match(line)
        if conflict:
            join, beats, reads, timed, late, longest = conflict.groups()
            result["conflicts"][int(join)] = (int(beats), int(reads), timed == "timed", int(late), int(longest))
        named = NAMED.match(line)
        if named:
            result["named"].append(named.group(1).strip())
        random_joins = RANDOM.match(line)
        if random_joins:
            result["random_joins"] = int(random_joins.group(1)) + int(random_joins.group(2))
        if line in ("BENCH PASS", "BENCH FAIL"):
            result["end"] = line
    return result


def describe(join, log):
    if join < log["random_joins"]:
        return f"random join {join} ({SHAPES[join % 6]})"
    index = join - log["random_joins"]
    if index < len(log["named"]):
        return f"join {join} ({log['named'][index]})"
    return f"join {join}"


# The drain joins' late pairs are misses like those of the seeds, and any other error line fails. Each join
# with late pairs in its summary must have the error line of its first late pair, and no other join may.
def read_drains(path):
    if not path.is_file():
        return None, [f"drains: no log {path}"]
    joins = []
    late_joins = set()
    end = None
    errors = []
    for line in path.read_text(errors="replace").splitlines():
        line = line.rstrip()
        late = DRAIN_LATE.search(line)
        summary = DRAIN_SUMMARY.match(line)
        if late:
            late_joins.add(int(late.group(1)))
        elif line.startswith("ERROR"):
            errors.append(f"drains: {line}")
        if summary:
            joins.append((summary.group(1).strip(), int(summary.group(2)), int(summary.group(3))))
        if line in ("BENCH PASS", "BENCH FAIL"):
            end = line
    if end is None:
        return None, [f"drains: the run did not end with the bench's verdict ({path})"]
    if len(joins) != DRAIN_JOINS:
        errors.append(f"drains: {len(joins)} join summaries, {DRAIN_JOINS} expected ({path})")
    if late_joins != {index for index, join in enumerate(joins) if join[1] > 0}:
        errors.append(f"drains: error lines of late pairs in joins {sorted(late_joins)} disagree with the join "
                      f"summaries ({path})")
    if (end == "BENCH FAIL") != bool(late_joins or errors):
        errors.append(f"drains: {end} does not follow from the lines that this script reads ({path})")
    return joins, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--seeds", type=int, required=True)
    parser.add_argument("--pending", type=Path, required=True)
    parser.add_argument("--key", required=True)
    args = parser.parse_args()

    late_seeds = []
    slow_seeds = []
    untimed_seeds = []
    conflict_seeds = []
    conflict_worst = 0
    errors = []
    worst = 0
    for seed in range(1, args.seeds + 1):
        path = args.logs / f"seed{seed}.log"
        if not path.is_file():
            errors.append(f"seed {seed}: no log {path}")
            continue
        log = read_log(path)
        if log["end"] is None:
            errors.append(f"seed {seed}: the run did not end with the bench's verdict ({path})")
            continue
        if log["random_joins"] is None:
            errors.append(f"seed {seed}: no summary of the random joins ({path})")
            continue
        for line in log["other"]:
            errors.append(f"seed {seed}: {line}")
        if log["late"]:
            late_seeds.append(seed)
            worst = max(worst, max(log["late"].values()))
            joins = ", ".join(f"{describe(join, log)} at {cycles}"
                              for join, cycles in sorted(log["late"].items()))
            print(f"seed {seed}: late pairs in {joins} cycles")
        if log["slow"]:
            slow_seeds.append(seed)
            print(f"seed {seed}: below the rate in {'; '.join(log['slow'])}")
        # Every join must be judged: a join that the bench could not time fails, and no listing covers it.
        if log["untimed"]:
            untimed_seeds.append(seed)
            joins = ", ".join(describe(join, log) for join in log["untimed"])
            errors.append(f"seed {seed}: joins that the bench could not time: {joins} ({path})")
        if log["conflicts"]:
            conflict_seeds.append(seed)
            for join, (beats, reads, timed, late, longest) in sorted(log["conflicts"].items()):
                print(f"seed {seed}: bank conflicts in {describe(join, log)}: {beats} beats, {reads} extra reads, "
                      f"{'timed' if timed else 'NOT TIMED'}, {late} late, longest {longest} cycles after the slot")
                if timed:
                    conflict_worst = max(conflict_worst, longest)
                if (late > 0) != (join in log["late"]):
                    errors.append(f"seed {seed}: the summary of join {join} disagrees with its error lines ({path})")
        if log["end"] == "BENCH FAIL" and not (log["late"] or log["slow"] or log["untimed"] or log["other"]):
            errors.append(f"seed {seed}: BENCH FAIL without a reason that this script reads ({path})")

    drains, drain_errors = read_drains(args.logs / "drains.log")
    errors += drain_errors
    late_drains = []
    for index, (name, late, longest) in enumerate(drains or []):
        print(f"drain join {index} ({name}): {late} late, longest {longest} cycles after the slot")
        if late:
            late_drains.append(name)

    print(f"latency run at seeds 1 to {args.seeds}: {len(late_seeds)} with late pairs (longest {worst} cycles "
          f"after the slot), {len(slow_seeds)} with a join below its rate, {len(conflict_seeds)} with joins that "
          f"hold bank conflicts (longest {conflict_worst} cycles after the slot in them), {len(untimed_seeds)} with "
          f"joins that the bench could not time")
    print(f"drain joins: {len(late_drains)} of {len(drains or [])} with late pairs")
    if errors:
        print("\n".join(errors))
        print("LATENCY SEEDS ERROR")
        return 1
    if not late_seeds and not slow_seeds and not late_drains:
        print("LATENCY SEEDS PASS")
        return 0
    listed = args.pending.is_file() and any(
        line.split()[:1] == [args.key] for line in args.pending.read_text().splitlines())
    if listed:
        print(f"LATENCY SEEDS LISTED MISS ({args.key} in {args.pending})")
        return 0
    print("LATENCY SEEDS FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
