#!/usr/bin/env python3
"""Joins of mapped keys at full rate, searched for the longest pair exit after the slot, and the replay of the
joins that the search kept."""
import argparse
import json
import random
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MAX_LEFT = 24
MAX_RIGHT = 30
BATCH = 60

SUMMARY = re.compile(r"latency join (j\d+): (\d+) keys, (-?\d+) pairs expected, (-?\d+) seen, (timed|NOT TIMED), "
                     r"(\d+) late, longest (-?\d+) cycles after the slot, ([\d.]+) pairs a cycle")
ERROR_STOP = "    if (errors >= 30) begin\n"
TEST_CASE = '      "latency": fork test_latency(); join\n'
TEST_TASK = "  task automatic test_latency();\n"


# BENCH
# The bench is copied with one more test, and with its stop after 30 errors lifted, since every late join prints
# one. The test resets the unit and loads the map ahead of every join, so that a join's figure does not depend on
# the joins before it in the same run.
def write_bench(bench, joins, path):
    text = bench.read_text()
    for marker in (ERROR_STOP, TEST_CASE, TEST_TASK):
        if text.count(marker) != 1:
            raise RuntimeError(f"the bench does not hold exactly one line '{marker.strip()}'")
    calls = [f"    pulse_rst(8, 0.3);\n    cycles(4);\n    latency_check = 1'b0;\n    push_full_map(32'd1000);\n"
             f"    wait_quiet(20000, \"search map\");\n    latency_check = 1'b1;\n"
             f"    pattern_join(\"j{index}\", {len(keys)}, '{{{', '.join(str(left) for left, _ in keys)}}}, "
             f"'{{{', '.join(str(right) for _, right in keys)}}}, 1'b0);" for index, keys in enumerate(joins)]
    task = ("  task automatic test_search();\n    cycle_limit = 40000000;\n    set_rates(100, 100, 100, 100);\n"
            + "\n".join(calls) + "\n    latency_check = 1'b0;\n  endtask\n\n")
    text = text.replace(ERROR_STOP, "    if (errors >= 1000000) begin\n")
    text = text.replace(TEST_CASE, TEST_CASE + '      "search": fork test_search(); join\n')
    text = text.replace(TEST_TASK, task + TEST_TASK)
    path.write_text(text)


def run_joins(args, joins, tag):
    folder = args.out / "runs"
    folder.mkdir(parents=True, exist_ok=True)
    bench = folder / f"{tag}.sv"
    files = folder / f"{tag}.f"
    log = folder / f"{tag}.log"
    write_bench(args.bench, joins, bench)
    files.write_text("".join(line + "\n" for line in args.files.read_text().splitlines()
                             if line.strip() and Path(line.strip()).resolve() != args.bench.resolve())
                     + f"{bench}\n")
    command = args.sim.replace("{files}", str(files)).replace("{args}", "+test=search")
    with open(log, "w") as out:
        status = subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                timeout=args.timeout).returncode
    results = [None] * len(joins)
    for line in log.read_text(errors="replace").splitlines():
        match = SUMMARY.search(line)
        if match:
            index = int(match.group(1)[1:])
            if index < len(joins):
                results[index] = dict(pairs=int(match.group(3)), seen=int(match.group(4)),
                                      timed=match.group(5) == "timed", worst=int(match.group(7)),
                                      rate=float(match.group(8)))
    lines = log.read_text(errors="replace").splitlines()
    if "BENCH PASS" not in lines and "BENCH FAIL" not in lines:
        raise RuntimeError(f"{log}: the run ended without the bench's verdict (exit {status})")
    return results


# A join must be timed and show every pair that it should. A join without pairs has no figure.
def judged(result):
    return result is not None and result["timed"] and result["seen"] == result["pairs"]


def figure_of(result):
    return result["worst"] if result["pairs"] > 0 else None


# SHAPES
def text_of(keys):
    return " ".join(f"{left}x{right}" for left, right in keys)


def keys_of(text):
    keys = []
    for item in text.split():
        left, _, right = item.partition("x")
        keys.append((int(left), int(right)))
    return keys


def clean(keys, max_keys):
    keys = [(max(0, min(MAX_LEFT, left)), max(0, min(MAX_RIGHT, right))) for left, right in keys]
    keys = [key for key in keys if key != (0, 0)]
    return (keys or [(1, 1)])[:max_keys]


def random_key(rng):
    kind = rng.random()
    if kind < 0.25:
        return (rng.randint(5, 13), 0)
    if kind < 0.45:
        return (rng.randint(12, MAX_LEFT), rng.randint(1, 7))
    if kind < 0.6:
        return (0, rng.randint(1, 8))
    if kind < 0.8:
        return (rng.randint(1, 4), rng.randint(1, 8))
    return (rng.randint(0, MAX_LEFT), rng.randint(0, 10))


# Keys of several left and right tuples, left-only runs, then a long run with few right tuples
def random_group(rng):
    group = [random_key(rng) for _ in range(rng.randint(0, 3))]
    group += [(rng.randint(4, 13), 0) for _ in range(rng.randint(1, 5))]
    group.append((rng.randint(15, MAX_LEFT), rng.randint(1, 3)))
    return group


def mutate(rng, keys, pool, max_keys):
    keys = list(keys)
    for _ in range(rng.choice([1, 1, 1, 2, 2, 3, 4])):
        step = rng.random()
        count = len(keys)
        index = rng.randrange(count)
        if step < 0.2:
            left, right = keys[index]
            if rng.random() < 0.5:
                left += rng.choice([-3, -2, -1, 1, 2, 3])
            else:
                right += rng.choice([-2, -1, 1, 2])
            keys[index] = (left, right)
        elif step < 0.3:
            keys[index] = random_key(rng)
        elif step < 0.42:
            keys.insert(rng.randrange(count + 1), random_key(rng))
        elif step < 0.52:
            if count > 1:
                del keys[index]
        elif step < 0.6:
            end = rng.randrange(index, count) + 1
            place = rng.randrange(count + 1)
            keys[place:place] = keys[index:end]
        elif step < 0.68:
            other = rng.choice(pool)
            start = rng.randrange(len(other))
            end = rng.randrange(start, len(other)) + 1
            place = rng.randrange(count + 1)
            keys[place:place] = other[start:end]
        elif step < 0.76:
            other = rng.choice(pool)
            keys = keys[:index] + other[rng.randrange(len(other)):]
        elif step < 0.84:
            place = rng.randrange(count + 1)
            keys[place:place] = random_group(rng)
        elif step < 0.92:
            if count > 1:
                place = rng.randrange(count - 1)
                keys[place], keys[place + 1] = keys[place + 1], keys[place]
        else:
            keys = [(rng.randint(0, 4), rng.randint(1, 10)) for _ in range(rng.randint(1, 6))] + keys
    return clean(keys, max_keys)


# SEARCH
# Each generation runs one batch of joins a worker. Most joins are changed copies of the 40 longest found so far,
# picked by a tournament of three, and the rest are new random groups. The figures do not depend on the order in
# which batches finish, so a search repeats exactly for the same seed, generations and workers.
def search(args):
    rng = random.Random(args.seed)
    starts = read_starts(args)
    found = {}
    record = open(args.out / "search.jsonl", "w")
    total = 0
    with ThreadPoolExecutor(args.workers) as executor:
        for generation in range(args.generations):
            ranked = sorted(((figure, keys) for keys, figure in found.items() if figure is not None),
                            key=lambda item: (-item[0], len(item[1]), item[1]))
            best = [list(keys) for _, keys in ranked[:40]]
            pool = best + starts
            batches = []
            for worker in range(args.workers):
                joins = [list(keys) for keys in starts] if generation == 0 and worker == 0 else []
                while len(joins) < BATCH:
                    if rng.random() < 0.1 or not best:
                        keys = []
                        for _ in range(rng.randint(1, 6)):
                            keys += random_group(rng)
                        child = clean(keys, args.max_keys)
                    else:
                        parent = min(rng.sample(range(len(best)), min(3, len(best))))
                        child = mutate(rng, best[parent], pool, args.max_keys)
                    if tuple(child) not in found:
                        joins.append(child)
                batches.append((joins, f"g{generation}_w{worker}"))
            for (joins, tag), results in zip(batches, executor.map(lambda batch: run_joins(args, *batch), batches)):
                for keys, result in zip(joins, results):
                    record.write(json.dumps(dict(keys=text_of(keys), result=result, batch=tag)) + "\n")
                    if not judged(result):
                        raise RuntimeError(f"batch {tag}: join {text_of(keys)} was not timed, lost pairs or has no "
                                           f"summary: {result}")
                    found[tuple(keys)] = figure_of(result)
                    total += 1
                for suffix in (".sv", ".log"):
                    (args.out / "runs" / f"{tag}{suffix}").unlink()
            record.flush()
            top = max(figure for figure in found.values() if figure is not None)
            print(f"generation {generation}: {total} joins, longest {top} cycles after the slot", flush=True)
    record.close()
    write_listing(args)


def read_starts(args):
    starts = [clean(keys_of(line.split("|")[0]), args.max_keys) for line in args.start.read_text().splitlines()
              if line.strip() and not line.startswith("#")]
    if not starts:
        raise RuntimeError(f"{args.start}: no joins to start from")
    return starts


# LISTING
# The start joins with their figures, then the longest joins that the search found.
def write_listing(args):
    starts = read_starts(args)
    found = {}
    for number, line in enumerate((args.out / "search.jsonl").read_text().splitlines(), 1):
        entry = json.loads(line)
        if not judged(entry["result"]):
            raise RuntimeError(f"search.jsonl: line {number} holds a join that was not judged")
        found[tuple(keys_of(entry["keys"]))] = figure_of(entry["result"])
    missing = [keys for keys in starts if tuple(keys) not in found]
    if missing:
        raise RuntimeError(f"search.jsonl: no figure for the start join {text_of(missing[0])}")
    ranked = sorted(((figure, keys) for keys, figure in found.items()
                     if figure is not None and list(keys) not in starts),
                    key=lambda item: (-item[0], len(item[1]), item[1]))
    with open(args.out / "listing.txt", "w") as listing:
        listing.write(f"# {len(found)} joins, seed {args.seed}, {args.generations} generations of {args.workers} "
                      f"batches, at most {args.max_keys} keys, from {args.start.name}\n")
        for keys in starts:
            listing.write(f"{text_of(keys)} | {found[tuple(keys)]}\n")
        for figure, keys in ranked[:args.keep]:
            listing.write(f"{text_of(keys)} | {figure}\n")
    print(f"{len(found)} joins, longest {max(ranked[0][0], *(found[tuple(k)] or 0 for k in starts))} cycles "
          f"after the slot")


# REPLAY
# Every kept join must give exactly its listed figure. A figure that moves either way fails, so that the listing
# stays the record of what the RTL does.
def replay(args):
    rows = []
    errors = []
    for number, line in enumerate(args.listing.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        shape, _, figure = line.rpartition("|")
        if not shape or not figure.strip().isdigit():
            errors.append(f"listing: line {number} is not 'keys | cycles': {line}")
            continue
        try:
            rows.append((keys_of(shape), int(figure)))
        except ValueError:
            errors.append(f"listing: line {number} has keys that this script does not read: {line}")
    if not rows:
        errors.append(f"listing: no joins in {args.listing}")
    if not errors:
        results = run_joins(args, [keys for keys, _ in rows], "replay")
        longest = 0
        for (keys, figure), result in zip(rows, results):
            if not judged(result) or result["pairs"] == 0:
                errors.append(f"{text_of(keys)}: not timed, lost pairs, no pairs or no summary ({result})")
            elif result["worst"] != figure:
                errors.append(f"{text_of(keys)}: {result['worst']} cycles after the slot, listed at {figure}")
            else:
                longest = max(longest, figure)
                print(f"{len(keys)} keys: {figure} cycles after the slot, {result['rate']:.3f} pairs a cycle")
        if not errors:
            print(f"LATENCY REPLAY PASS: {len(rows)} joins as listed, longest {longest} cycles after the slot")
    for error in errors:
        print(error)
    if errors:
        print("LATENCY REPLAY FAIL")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["search", "list", "replay"])
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--files", type=Path, required=True, help="the simulator's file list with the bench")
    parser.add_argument("--sim", required=True, help="simulator command with {files} and {args} in it")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--listing", type=Path)
    parser.add_argument("--start", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--generations", type=int, default=100)
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--max-keys", type=int, default=60)
    parser.add_argument("--keep", type=int, default=4)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    try:
        if args.mode in ("search", "list"):
            if args.start is None:
                parser.error(f"{args.mode} needs --start")
            search(args) if args.mode == "search" else write_listing(args)
            return 0
        if args.listing is None:
            parser.error("replay needs --listing")
        return replay(args)
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as problem:
        print(f"LATENCY {args.mode.upper()} ERROR: {problem}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
