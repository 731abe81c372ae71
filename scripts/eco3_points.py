#!/usr/bin/env python3
"""Checks that the points where two netlists differ, as an equivalence report lists them, are exactly the expected ones."""
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the equivalence run's JSON report")
    parser.add_argument("--expect", required=True, help="expected points, one a line")
    parser.add_argument("--exit-file", required=True, help="file holding the run's exit status as 'eqcheck exit N'")
    args = parser.parse_args()

    expected = {line.strip() for line in open(args.expect) if line.strip() and not line.startswith("#")}
    status = open(args.exit_file).read().split()
    if len(status) != 3 or not status[2].isdigit():
        sys.exit("FAIL: unreadable exit status in %s" % args.exit_file)
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        sys.exit("FAIL: no readable report (%s)" % error)

    # The run must end with every point decided: the differing ones listed, none left open
    reasons = [reason for reason in report.get("reasons", []) if reason.get("code") == "points-left"]
    if int(status[2]) != 2 or report.get("verdict") != "INCONCLUSIVE" or len(reasons) != 1:
        sys.exit("FAIL: the run did not end with a list of differing points (exit %s, verdict %s)"
                 % (status[2], report.get("verdict")))
    detail = reasons[0].get("detail", "")
    match = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", detail)
    if not match or int(match.group(2)) != 0:
        sys.exit("FAIL: points are left undecided: %s" % detail)
    found = set()
    for item in reasons[0].get("objects", []):
        if not item.startswith("differs "):
            sys.exit("FAIL: unread entry %r" % item)
        found.add(item[len("differs "):])
    if len(found) != int(match.group(1)) or len(found) != reasons[0].get("objects_count"):
        sys.exit("FAIL: the report lists %d points of %s" % (len(found), match.group(1)))

    extra = sorted(found - expected)
    missing = sorted(expected - found)
    for point in extra:
        print("differs, not expected: %s" % point)
    for point in missing:
        print("expected, does not differ: %s" % point)
    if extra or missing:
        sys.exit("FAIL: %d points differ, %d unexpected and %d expected ones missing" % (len(found), len(extra), len(missing)))
    print("PASS: the %d points that differ are exactly the expected ones" % len(found))


if __name__ == "__main__":
    main()
