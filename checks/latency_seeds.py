#!/usr/bin/env python3
"""The latency run at many seeds and the drain joins against the listed misses: late pairs, slow joins, joins with
bank conflicts and joins the bench could not time."""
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
NAMED = re.compile(r"latency join (.+?): \d+ keys, \d+ pairs expected, \d+ seen, (?:timed|NOT TIMED), (\d+) late, "
                   r"longest (\d+) cycles after the slot")
RANDOM = re.compile(r"latency: (\d+) joins timed, (\d+) not timed, longest (\d+) cycles after the slot")
SHAPES = ["1 x 1-8", "1-8 x 1", "0-3 x 0-3", "1 x 1 with gaps", "0-2 x 1-6", "1 x fixed fan-out"]

DRAIN_JOINS = 3
DRAIN_LATE = re.compile(r"ERROR \[drains\] cycle \d+: join (\d+) pair \d+ \(left code \d+\): out in cycle \d+, "
                        r"\d+ cycles after its slot")
DRAIN_SUMMARY = re.compile(r"latency join (.+?): \d+ keys, \d+ pairs expected, \d+ seen, (?:timed|NOT TIMED), "
                           r"(\d+) late, longest (\d+) cycles after the slot")


def read_log(path):
    result = {"late": {}, "slow": [], "untimed": [], "conflicts": {}, "random_joins": None, "random_longest": None,
              "end": None, "other": [], "named": [], "named_late": [], "named_longest": []}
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
            result["named_late"].append(int(named.group(2)))
            result["named_longest"].append(int(named.group(3)))
        random_joins = RANDOM.match(line)
        if random_joins:
            result["random_joins"] = int(random_joins.group(1)) + int(random_joins.group(2))
            result["random_longest"] = int(random_joins.group(3))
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


def parse_seeds(text, seeds):
    if text == "all":
        return set(range(1, seeds + 1))
    chosen = set()
    for part in text.split(","):
        low, _, high = part.partition("-")
        chosen.update(range(int(low), int(high or low) + 1))
    return chosen


# One row a join shape: the seeds (all, a list of seeds and ranges, or drains), the join as the bench names it,
# and the longest latency in cycles after the slot. Random joins are named "random SHAPE".
def read_listing(path, seeds):
    rows = {}
    errors = []
    if not path.is_file():
        return rows, [f"listing: no file {path}"]
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 3 or not fields[2].isdigit():
            errors.append(f"listing: line {number} is not 'seeds | join | cycles': {line}")
            continue
        try:
            chosen = {"drains"} if fields[0] == "drains" else parse_seeds(fields[0], seeds)
        except ValueError:
            errors.append(f"listing: line {number} has no seeds that this script reads: {line}")
            continue
        for seed in chosen:
            if (seed, fields[1]) in rows:
                errors.append(f"listing: line {number} lists {fields[1]} at seed {seed} again")
            rows[(seed, fields[1])] = int(fields[2])
    return rows, errors


def seed_ranges(seeds, all_seeds):
    if seeds == set(range(1, all_seeds + 1)):
        return "all"
    ranges = []
    for seed in sorted(seeds):
        if ranges and seed == ranges[-1][1] + 1:
            ranges[-1][1] = seed
        else:
            ranges.append([seed, seed])
    return ",".join(str(low) if low == high else f"{low}-{high}" for low, high in ranges)


def write_listing(seen, all_seeds):
    names = {}
    for (seed, name), cycles in seen.items():
        names.setdefault(name, ({}, []))[0][seed] = cycles
    for name, (seeds, _) in sorted(names.items()):
        if "drains" in seeds:
            print(f"drains | {name} | {seeds['drains']}")
        else:
            print(f"{seed_ranges(set(seeds), all_seeds)} | {name} | {max(seeds.values())}")


def shape(join, log):
    if join < log["random_joins"]:
        return f"random {SHAPES[join % 6]}"
    index = join - log["random_joins"]
    if index < len(log["named"]):
        return log["named"][index]
    return f"join {join}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--seeds", type=int, required=True)
    parser.add_argument("--listing", type=Path, required=True)
    parser.add_argument("--write-listing", action="store_true",
                        help="print a listing of what the logs show, and judge nothing")
    args = parser.parse_args()

    listing, errors = read_listing(args.listing, args.seeds) if not args.write_listing else ({}, [])
    seen = {}
    slow_seeds = []
    untimed_seeds = []
    conflict_seeds = []
    conflict_worst = 0
    notes = []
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
            joins = ", ".join(f"{describe(join, log)} at {cycles}"
                              for join, cycles in sorted(log["late"].items()))
            notes.append(f"seed {seed}: late pairs in {joins} cycles")
        # The error line gives the first late pair of a join, not its latest. A named join takes the longest
        # exit from its own summary. The bench prints one longest exit for all random joins of a seed, so each
        # late random join takes that figure.
        late_named = {log["random_joins"] + index for index, late in enumerate(log["named_late"]) if late > 0}
        if late_named != {join for join in log["late"] if join >= log["random_joins"]}:
            errors.append(f"seed {seed}: error lines of late pairs disagree with the join summaries ({path})")
        for join in log["late"]:
            if join < log["random_joins"]:
                cycles = log["random_longest"]
            elif join - log["random_joins"] < len(log["named_longest"]):
                cycles = log["named_longest"][join - log["random_joins"]]
            else:
                errors.append(f"seed {seed}: late join {join} has no summary ({path})")
                continue
            key = (seed, shape(join, log))
            seen[key] = max(seen.get(key, 0), cycles)
        if log["slow"]:
            slow_seeds.append(seed)
            errors.append(f"seed {seed}: below the rate in {'; '.join(log['slow'])}")
        # Every join must be judged: a join that the bench could not time fails, and no listing covers it.
        if log["untimed"]:
            untimed_seeds.append(seed)
            joins = ", ".join(describe(join, log) for join in log["untimed"])
            errors.append(f"seed {seed}: joins that the bench could not time: {joins} ({path})")
        if log["conflicts"]:
            conflict_seeds.append(seed)
            for join, (beats, reads, timed, late, longest) in sorted(log["conflicts"].items()):
                notes.append(f"seed {seed}: bank conflicts in {describe(join, log)}: {beats} beats, {reads} extra reads, "
                      f"{'timed' if timed else 'NOT TIMED'}, {late} late, longest {longest} cycles after the slot")
                if timed:
                    conflict_worst = max(conflict_worst, longest)
                if (late > 0) != (join in log["late"]):
                    errors.append(f"seed {seed}: the summary of join {join} disagrees with its error lines ({path})")
        if log["end"] == "BENCH FAIL" and not (log["late"] or log["slow"] or log["untimed"] or log["other"]):
            errors.append(f"seed {seed}: BENCH FAIL without a reason that this script reads ({path})")

    drains, drain_errors = read_drains(args.logs / "drains.log")
    errors += drain_errors
    for index, (name, late, longest) in enumerate(drains or []):
        notes.append(f"drain join {index} ({name}): {late} late, longest {longest} cycles after the slot")
        if late:
            seen[("drains", name)] = longest

    if args.write_listing:
        write_listing(seen, args.seeds)
        return 1 if errors else 0

    print("\n".join(notes))

    # The listing must give exactly what the runs show: a late join that it leaves out, or one later than its
    # figure, fails, and so does a row that no run reaches at its figure any more.
    for key, cycles in sorted(seen.items(), key=str):
        if key not in listing:
            errors.append(f"seed {key[0]}: {key[1]} leaves pairs {cycles} cycles after their slot, not listed")
        elif cycles > listing[key]:
            errors.append(f"seed {key[0]}: {key[1]} leaves pairs {cycles} cycles after their slot, "
                          f"listed at {listing[key]}")
    for key, cycles in sorted(listing.items(), key=str):
        if key not in seen:
            errors.append(f"listing: {key[1]} at seed {key[0]} is listed at {cycles} cycles but meets the bound")
    for name in sorted({key[1] for key in listing}):
        listed = max(cycles for key, cycles in listing.items() if key[1] == name)
        worst = max((cycles for key, cycles in seen.items() if key[1] == name), default=0)
        if worst < listed:
            errors.append(f"listing: {name} is listed at {listed} cycles, and its runs give at most {worst}")

    late_seeds = sorted({key[0] for key in seen if key[0] != "drains"})
    worst = max((cycles for key, cycles in seen.items() if key[0] != "drains"), default=0)
    print(f"latency run at seeds 1 to {args.seeds}: {len(late_seeds)} with late pairs (longest {worst} cycles "
          f"after the slot), {len(slow_seeds)} with a join below its rate, {len(conflict_seeds)} with joins that "
          f"hold bank conflicts (longest {conflict_worst} cycles after the slot in them), {len(untimed_seeds)} with "
          f"joins that the bench could not time")
    print(f"drain joins: {sum(1 for key in seen if key[0] == 'drains')} of {len(drains or [])} with late pairs")
    by_shape = {}
    for (seed, name), cycles in seen.items():
        if seed != "drains":
            count, longest = by_shape.get(name, (0, 0))
            by_shape[name] = (count + 1, max(longest, cycles))
    for name, (count, longest) in sorted(by_shape.items()):
        print(f"late: {name} at {count} seeds, longest {longest} cycles after the slot")
    if errors:
        print("\n".join(errors))
        print("LATENCY SEEDS FAIL")
        return 1
    if seen:
        print(f"LATENCY SEEDS PASS against the listing in {args.listing}")
    else:
        print("LATENCY SEEDS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
