#!/usr/bin/env python3
"""Copy of a flat Verilog netlist without the cell instances whose names match a pattern."""
import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--pattern", required=True)
    parser.add_argument("--expect", type=int, help="instances that must match")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    text = open(args.netlist).read()
    kept = []
    removed = 0
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign") \
                and fnmatch.fnmatchcase(match.group(2).lstrip("\\"), args.pattern):
            removed += 1
            continue
        kept.append(statement)
    if removed == 0:
        sys.exit("no instance of %s matches %s" % (args.netlist, args.pattern))
    if args.expect is not None and removed != args.expect:
        sys.exit("%d instances match %s, not %d" % (removed, args.pattern, args.expect))
    open(args.output, "w").write(";".join(kept))
    print("strip_instances: %d instances matching %s left out" % (removed, args.pattern))


if __name__ == "__main__":
    main()
