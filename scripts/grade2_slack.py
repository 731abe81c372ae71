#!/usr/bin/env python3
"""Slack gate of release 1.5 on the layout flow's extraction.

Every endpoint with negative setup or hold slack in any mode and corner must stand in the pending file as a row of
the project key grade2-slack, with the layout flow's figure, sign-off's figure (not negative) and the cause:

    grade2-slack  func_SS  setup  ENDPOINT  flow -10.95 ps  sign-off +8.80 ps  CAUSE

A row whose endpoint no longer fails, or whose flow figure is more than 1 ps from the timing's, fails the gate too.
"""

import argparse
import csv
import os
import re
import sys

ROW = re.compile(r"^grade2-slack\s+(\S+)\s+(setup|hold)\s+(\S+)\s+flow\s+([-+]?\d+(?:\.\d+)?)\s+ps\s+"
                 r"sign-off\s+([-+]?\d+(?:\.\d+)?)\s+ps\s+(.*\S)\s*$")
TOLERANCE_PS = 1.0


def read_failing(folder, run, check):
    summary = os.path.join(folder, run + ".summary")
    table = os.path.join(folder, "%s.%s_all.tsv" % (run, check))
    for path in (summary, table):
        if not os.path.isfile(path):
            sys.exit("grade2-slack: %s is missing" % path)
    failing = {}
    with open(table) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit("grade2-slack: %s holds no endpoint" % table)
    for row in rows:
        if row["slack_ps"] not in ("-", "") and float(row["slack_ps"]) < 0:
            failing[row["endpoint"]] = float(row["slack_ps"])
    return failing


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder", help="the stage's timing folder")
    parser.add_argument("--runs", nargs="+", required=True, help="mode_corner of each timing run")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    listed = {}
    faults = []
    if os.path.isfile(args.pending):
        for number, line in enumerate(open(args.pending), 1):
            if not line.startswith("grade2-slack"):
                continue
            match = ROW.match(line)
            if not match:
                faults.append("%s line %d is not a row of grade2-slack with both figures and a cause"
                              % (args.pending, number))
                continue
            run, check, endpoint, flow, signoff, cause = match.groups()
            if float(signoff) < 0:
                faults.append("%s line %d: %s is negative on sign-off's parasitics too (%s ps), which no row can "
                              "accept" % (args.pending, number, endpoint, signoff))
            if len(cause.split()) < 3:
                faults.append("%s line %d gives no cause" % (args.pending, number))
            listed[(run, check, endpoint)] = float(flow)

    negative = 0
    accepted = 0
    for run in args.runs:
        for check in ("setup", "hold"):
            for endpoint, slack in sorted(read_failing(args.folder, run, check).items(), key=lambda item: item[1]):
                negative += 1
                key = (run, check, endpoint)
                if key not in listed:
                    faults.append("%s %s %s: %.2f ps, not listed" % (run, check, endpoint, slack))
                elif abs(listed[key] - slack) > TOLERANCE_PS:
                    faults.append("%s %s %s: %.2f ps, but the row says %.2f" % (run, check, endpoint, slack,
                                                                               listed.pop(key)))
                else:
                    listed.pop(key)
                    accepted += 1
                    print("listed: %s %s %s %.2f ps" % (run, check, endpoint, slack))
    for (run, check, endpoint) in sorted(listed):
        faults.append("%s %s %s is listed but does not fail: remove the row" % (run, check, endpoint))

    if faults:
        for fault in faults[:40]:
            print("  " + fault)
        print("grade2-slack: FAIL, %d faults (%d negative endpoints, %d of them listed)" % (len(faults), negative,
                                                                                        accepted))
        sys.exit(1)
    print("grade2-slack: PASS, %d negative endpoints on the layout flow's extraction, each listed" % negative)


if __name__ == "__main__":
    main()
