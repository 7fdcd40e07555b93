#!/usr/bin/env python3
"""Compares the port digests of two sets of runs, run by run."""
import argparse
import sys


def read(path):
    runs = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise SystemExit(f"{path}:{number}: expected 7 fields, found {len(fields)}")
            name, digest, cycles, out_beats, exc_beats, status, plusargs = fields
            if name in runs:
                raise SystemExit(f"{path}:{number}: run {name} appears twice")
            runs[name] = (digest, cycles, out_beats, exc_beats, status, plusargs)
    if not runs:
        raise SystemExit(f"{path}: no runs")
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="digests of the reference RTL")
    parser.add_argument("new", help="digests of the RTL under test")
    args = parser.parse_args()

    base = read(args.base)
    new = read(args.new)
    differ = []
    for name in sorted(set(base) | set(new)):
        if name not in base or name not in new:
            differ.append(f"{name}: only in {'the reference' if name in base else 'the new runs'}")
            continue
        if base[name][5] != new[name][5]:
            differ.append(f"{name}: plusargs differ ({base[name][5]} / {new[name][5]})")
            continue
        if base[name][:5] != new[name][:5]:
            differ.append(f"{name} ({new[name][5]}): digest {base[name][0]} -> {new[name][0]}, cycles {base[name][1]} -> "
                          f"{new[name][1]}, output beats {base[name][2]} -> {new[name][2]}, exception beats "
                          f"{base[name][3]} -> {new[name][3]}, bench {base[name][4]} -> {new[name][4]}")
    for line in differ:
        print(f"DIFFER: {line}")
    if differ:
        print(f"PORT DIGESTS DIFFER: {len(differ)} of {len(set(base) | set(new))} runs")
        return 1
    print(f"PORT DIGESTS EQUAL: {len(base)} runs, the same at the ports in every cycle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
