#!/usr/bin/env python3
"""Design description of a patched source copy."""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--src", required=True)
parser.add_argument("--plusargs", default="", help="one more bench run, in one string")
parser.add_argument("--period-ps", type=int, help="core clock period, where it differs from the block's")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

design = json.load(open(args.design))
rtl = sorted(os.listdir(os.path.join(args.src, "rtl")))
rtl = [f for f in rtl if f.endswith("_pkg.sv")] + [f for f in rtl if f.endswith(".sv") and not f.endswith("_pkg.sv")]
design["files"] = [os.path.join(args.src, "rtl", f) for f in rtl]
design["bench"]["files"] = [os.path.join(args.src, f) for f in design["bench"]["files"]]
design["model"] = os.path.join(args.src, design["model"])
if args.plusargs:
    design["bench"]["plusargs"].append(args.plusargs)
if args.period_ps:
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit(f"no single clk in {args.design}")
    clocks[0]["period_ns"] = clocks[0]["target_ns"] = args.period_ps / 1000.0
with open(args.output, "w") as handle:
    handle.write(json.dumps(design, indent=2) + "\n")
