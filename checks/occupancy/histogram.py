#!/usr/bin/env python3
"""Sums the level probes and port digests of every run log in a folder into one report."""
import argparse
import collections
import pathlib
import re
import sys

LEVEL = re.compile(r"^OCCUPANCY (\S+) (\S+) limit (\d+) max (\d+) max_offered (\d+) overrange (\d+) cycles ([\d ]+) offered ([\d ]+)$")
DIGEST = re.compile(r"^PORT DIGEST ([0-9a-f]{16}) cycles (\d+) out_beats (\d+) exc_beats (\d+) unknown (\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, help="folder of run logs")
    parser.add_argument("--runs", required=True, help="file of NAME<TAB>PLUSARGS lines, one for each log NAME.log")
    parser.add_argument("--digests", required=True, help="output: one line a run with its port digest")
    args = parser.parse_args()

    runs = [line.split("\t", 1) for line in pathlib.Path(args.runs).read_text().splitlines() if line.strip()]
    problems = []
    levels = collections.OrderedDict()
    digests = []
    for name, plusargs in runs:
        log = pathlib.Path(args.logs) / f"{name}.log"
        if not log.exists():
            problems.append(f"{name}: no log")
            continue
        lines = log.read_text(errors="replace").splitlines()
        seen_levels = 0
        digest = None
        for line in lines:
            match = LEVEL.match(line)
            if match:
                label, path, limit, top, top_offered, overrange, cycles, offered = match.groups()
                cycles = [int(x) for x in cycles.split()]
                offered = [int(x) for x in offered.split()]
                if len(cycles) != int(limit) + 1 or len(offered) != int(limit) + 1:
                    problems.append(f"{name}: {path}: histogram of the wrong length")
                if int(overrange):
                    problems.append(f"{name}: {path}: a level above its limit or unknown")
                key = path.split(".", 1)[1] if "." in path else path
                entry = levels.setdefault(key, {"label": label, "cycles": [0] * len(cycles),
                                                "offered": [0] * len(offered), "highest": collections.Counter(),
                                                "highest_offered": collections.Counter(), "top_runs": []})
                entry["cycles"] = [a + b for a, b in zip(entry["cycles"], cycles)]
                entry["offered"] = [a + b for a, b in zip(entry["offered"], offered)]
                entry["highest"][int(top)] += 1
                entry["highest_offered"][int(top_offered)] += 1
                entry["top_runs"].append((int(top), int(top_offered), name))
                seen_levels += 1
                continue
            match = DIGEST.match(line)
            if match:
                digest = match.groups()
            elif line.startswith("OCCUPANCY") or line.startswith("PORT DIGEST"):
                problems.append(f"{name}: unparsed line: {line[:120]}")
        if seen_levels == 0:
            problems.append(f"{name}: no level probe printed")
        if digest is None:
            problems.append(f"{name}: no port digest printed")
            continue
        if int(digest[4]):
            problems.append(f"{name}: an unknown value reached the port digest")
        status = "pass" if any(line.strip() == "BENCH PASS" for line in lines) else "fail"
        digests.append(f"{name}\t{digest[0]}\t{digest[1]}\t{digest[2]}\t{digest[3]}\t{status}\t{plusargs}")

    pathlib.Path(args.digests).write_text("".join(line + "\n" for line in digests))

    print(f"runs: {len(runs)}, logs read: {len(digests)}")
    for path, entry in levels.items():
        print()
        print(f"{path} ({entry['label']})")
        print(f"  highest level of a run, runs at each:  " +
              ", ".join(f"{level}: {count}" for level, count in sorted(entry["highest"].items())))
        if any(entry["offered"]):
            print(f"  highest level with a write offered:     " +
                  ", ".join(f"{level}: {count}" for level, count in sorted(entry["highest_offered"].items())))
        top = max(len(entry["cycles"]) - 1 - next((i for i, c in enumerate(reversed(entry["cycles"])) if c), 0), 0)
        print("  level  cycles" + ("  cycles with a write offered" if any(entry["offered"]) else ""))
        for level in range(top + 1):
            text = f"  {level:5d}  {entry['cycles'][level]:10d}"
            if any(entry["offered"]):
                text += f"  {entry['offered'][level]:10d}"
            print(text)
        tops = sorted(entry["top_runs"], reverse=True)[:3]
        print("  runs reaching the highest levels: " + ", ".join(f"{n} ({t})" for t, _, n in tops))

    if problems:
        print()
        for problem in problems:
            print(f"ERROR: {problem}")
        print("OCCUPANCY ERROR")
        return 1
    print()
    print("OCCUPANCY DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
