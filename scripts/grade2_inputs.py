#!/usr/bin/env python3
"""Checks that a folder of sign-off's parasitics was extracted from the layout that it is meant for: the run's
report.json, one folder up, must list that final DEF with its present checksum, and every corner's SPEF must be
there. While a whole run is still going, before it writes report.json, the DEF that its layout export read is taken
instead, by path, and must have the same checksum now."""

import argparse
import hashlib
import json
import os
import re
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["parasitics"])
    parser.add_argument("--folder", required=True, help="the parasitics folder of a sign-off run")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's final DEF as make rebuilds it")
    parser.add_argument("--key", required=True, help="the DEF's name in the run's report")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    args = parser.parse_args()

    missing = [corner for corner in args.corners
               if not os.path.isfile(os.path.join(args.folder, corner + ".spef"))
               or os.path.getsize(os.path.join(args.folder, corner + ".spef")) == 0]
    if missing:
        sys.exit("grade2-inputs: no %s SPEF in %s" % (", ".join(missing), args.folder))
    run = os.path.dirname(os.path.abspath(args.folder.rstrip("/")))
    report = os.path.join(run, "report.json")
    present = sha256(args.def_path)
    if not os.path.isfile(report):
        export = os.path.join(run, "layout", "export.tcl")
        match = re.search(r'^set ::so::def "([^"]+)"$', open(export).read(), re.M) if os.path.isfile(export) else None
        if not match:
            sys.exit("grade2-inputs: neither %s nor a layout export in %s, so the parasitics in %s cannot be matched "
                     "to a layout" % (report, run, args.folder))
        read = sha256(match.group(1))
        if read != present:
            sys.exit("grade2-inputs: the run in %s read %s, with sha256 %s..., not %s..." % (run, match.group(1),
                                                                                          read[:8], present[:8]))
        print("grade2-inputs: %s holds the parasitics of %s (sha256 %s...), by its run's layout export; the run has "
              "not written report.json yet" % (args.folder, match.group(1), present[:8]))
        return
    with open(report) as handle:
        inputs = json.load(handle).get("inputs", {})
    if args.key not in inputs:
        sys.exit("grade2-inputs: %s lists no %s among its inputs" % (report, args.key))
    if inputs[args.key] != present:
        sys.exit("grade2-inputs: the parasitics in %s were extracted from %s with sha256 %s..., but it is now %s..."
                 % (args.folder, args.key, inputs[args.key][:8], present[:8]))
    print("grade2-inputs: %s holds the parasitics of %s (sha256 %s...)" % (args.folder, args.key, present[:8]))


if __name__ == "__main__":
    main()
