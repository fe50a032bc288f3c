#!/usr/bin/env python3
# ============================================================================
# compare_figures.py
# Holds named bench figures equal across figure files
# ============================================================================

import argparse
import sys


def read_figures(path):
    figures = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4:
            sys.exit(f"compare_figures: {path}:{number}: cannot read '{line.strip()}'")
        test, seed, name, value = words
        figures[name] = (value, f"{test} seed {seed}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--names", required=True)
    parser.add_argument("--labels", help="one label a file")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    names = args.names.split()
    labels = args.labels.split() if args.labels else args.files
    if len(labels) != len(args.files) or len(args.files) < 2:
        sys.exit("compare_figures: give two or more files, and one label for each")
    tables = [read_figures(path) for path in args.files]

    width = max(len(name) for name in names)
    print(f"{'figure':<{width}}  " + "  ".join(f"{label:>12}" for label in labels) + "  verdict")
    failed = 0
    for name in names:
        values = [table.get(name, ("missing", ""))[0] for table in tables]
        same = "missing" not in values and len(set(values)) == 1
        if not same:
            failed += 1
        print(f"{name:<{width}}  " + "  ".join(f"{value:>12}" for value in values) +
              ("  equal" if same else "  DIFFERS"))
    if failed:
        print(f"FIGURES DIFFER: {failed} of {len(names)}")
        return 1
    print("FIGURES EQUAL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
