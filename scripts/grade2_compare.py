#!/usr/bin/env python3
"""Compares release 1.5's final DEF with release 1.4's: the two must agree line for line, but for the masters of
the listed swaps."""

import argparse
import csv
import itertools
import re
import sys

COMPONENT = re.compile(r"^(\s*- )(\S+) (\S+)( .*)$")
TWIN = re.compile(r"^(.*)_ASAP7_75t_(SL|L|R)$")


def read_swaps(path):
    swaps = {}
    with open(path) as handle:
        rows = csv.reader(line for line in handle if line.strip() and not line.startswith("#"))
        header = next(rows, None)
        if header != ["instance", "from", "to", "group"]:
            sys.exit("grade2_compare: %s begins with %s" % (path, header))
        for row in rows:
            swaps[row[0]] = (row[1], row[2])
    return swaps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="release 1.4's final DEF")
    parser.add_argument("final", help="release 1.5's final DEF")
    parser.add_argument("--swaps", required=True)
    parser.add_argument("--shown", type=int, default=10, help="differences printed")
    args = parser.parse_args()

    swaps = read_swaps(args.swaps)
    made = set()
    faults = []
    section = None
    with open(args.start) as start, open(args.final) as final:
        for number, (old, new) in enumerate(itertools.zip_longest(start, final), 1):
            if old is None or new is None:
                faults.append("line %d: one file ends before the other" % number)
                break
            if old.startswith("COMPONENTS "):
                section = "COMPONENTS"
            elif old.startswith("END COMPONENTS"):
                section = None
            if old == new:
                continue
            old_match, new_match = COMPONENT.match(old), COMPONENT.match(new)
            if section != "COMPONENTS" or not old_match or not new_match:
                faults.append("line %d differs: %s" % (number, old.strip()[:100]))
                continue
            name = old_match.group(2)
            change = (old_match.group(3), new_match.group(3))
            if old_match.group(1, 2, 4) != new_match.group(1, 2, 4):
                faults.append("%s: place, orientation or name differs" % name)
            elif swaps.get(name) != change:
                faults.append("%s: %s to %s, which the list does not give" % (name, *change))
            else:
                old_twin, new_twin = TWIN.match(change[0]), TWIN.match(change[1])
                if not old_twin or not new_twin or old_twin.group(1) != new_twin.group(1):
                    faults.append("%s: %s and %s are not Vt twins" % (name, *change))
                else:
                    made.add(name)
            if len(faults) > 1000:
                break

    for name in sorted(set(swaps) - made):
        faults.append("%s: listed, but its master is unchanged" % name)
    if faults:
        for fault in faults[:args.shown]:
            print("  " + fault)
        print("grade2-compare: FAIL, %d differences from release 1.4 beside the listed swaps" % len(faults))
        sys.exit(1)
    print("grade2-compare: PASS, the final DEF is release 1.4's with exactly the %d listed swaps" % len(made))


if __name__ == "__main__":
    main()
