#!/usr/bin/env python3
"""Copy of a flat netlist for an equivalence proof: the unused spare cells out, and scan_out made a wire."""
import argparse
import csv
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.S)
SPARE = re.compile(r"^spare_c\d+_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--used", help="used spares (instance,kind,use); every other spare but the ties is removed")
    parser.add_argument("--no-scan-out", action="store_true", help="make the scan_out port a wire")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    text = open(args.netlist).read()

    if args.used:
        lines = [line for line in open(args.used) if line.strip() and not line.startswith("#")]
        used = {row["instance"] for row in csv.DictReader(lines)}
        if not used:
            sys.exit("%s lists no spare" % args.used)
        kept = []
        found = set()
        removed = 0
        for statement in text.split(";"):
            match = INSTANCE.match(statement)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                name = match.group(2).lstrip("\\")
                if SPARE.match(name) and not name.endswith("_tielo"):
                    if name in used:
                        found.add(name)
                    else:
                        removed += 1
                        continue
            kept.append(statement)
        missing = used - found
        if missing:
            sys.exit("used spares not in %s: %s" % (args.netlist, ", ".join(sorted(missing))))
        if removed == 0:
            sys.exit("no unused spare in %s" % args.netlist)
        text = ";".join(kept)
        print("%d unused spares removed, %d used kept" % (removed, len(found)))

    if args.no_scan_out:
        text, ports = re.subn(r",\s*scan_out\s*\)\s*;", ");", text, count=1)
        text, wires = re.subn(r"^\s*output\s+\[15:0\]\s+scan_out\s*;", " wire [15:0] scan_out;", text, count=1,
                              flags=re.M)
        if (ports, wires) != (1, 1):
            sys.exit("scan_out not found in the port list and declarations of %s" % args.netlist)
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
