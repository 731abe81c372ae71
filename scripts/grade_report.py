#!/usr/bin/env python3
"""Tables of the speed grade's timing analysis, from the files of make grade-analysis."""

import argparse
import collections
import csv
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def read_tsv(path):
    if not os.path.isfile(path):
        sys.exit("grade_report: %s is missing" % path)
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_summary(path):
    if not os.path.isfile(path):
        sys.exit("grade_report: %s is missing" % path)
    figures = {}
    pattern = re.compile(r"^(setup|hold)\s+wns\s+(\S+) ps\s+tns\s+(\S+) ps\s+failing endpoints (\d+)$")
    for line in open(path):
        match = pattern.match(line.strip())
        if not match:
            sys.exit("grade_report: unread line in %s: %s" % (path, line.strip()))
        figures[match.group(1)] = (float(match.group(2)), float(match.group(3)), int(match.group(4)))
    if set(figures) != {"setup", "hold"}:
        sys.exit("grade_report: %s lacks a setup or hold line" % path)
    return figures


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


# Path groups of the plan: ports and crossings by their ends, units by the endpoint's instance
CROSSING_ENDS = re.compile(r"^u_reg_port\.(core_fields|u_req_sync\.stage1|u_ack_sync\.stage1|reg_rdata)")
UNIT_GROUPS = (
    ("push blend", re.compile(r"^u_push\.")),
    ("pull divider", re.compile(r"^u_pull_(stream|east|west)\.")),
    ("level-0 banks", re.compile(r"^u_l0_")),
    ("scatter slot select", re.compile(r"^u_scatter_")),
    ("merge", re.compile(r"^u_merge\.")),
    ("hole counters", re.compile(r"^u_hole_count\.")),
    ("camera front ends", re.compile(r"^u_cam_in_")),
    ("warps", re.compile(r"^u_warp_")),
)


def group_of(start, end):
    if ".u_ram/" in end:
        return "SRAM inputs"
    if ".u_ram/" in start:
        return "SRAM outputs"
    if re.match(r"^cam_[ab]_(data|valid)", start):
        return "camera inputs"
    if start == "eye_ready" or re.match(r"^eye_(data|valid)", end):
        return "eye port"
    if re.match(r"^cam_[ab]_ready", end):
        return "camera ready outputs"
    if re.match(r"^reg_", start) or re.match(r"^reg_", end):
        return "register port"
    if CROSSING_ENDS.match(end):
        return "register-port crossings"
    if start in ("rst_n", "cfg_rst_n") or start.startswith("u_reset."):
        return "reset distribution"
    if start.startswith("scan_in") or end.startswith("scan_out") or "scan_lockup" in start + end:
        return "scan ports"
    for name, pattern in UNIT_GROUPS:
        if pattern.match(end):
            return name
    return "other control"


def leakage_table(liberty_dir, corner):
    """State-independent leakage to VDD of every LVT and SLVT cell at one corner, in pW."""
    import glob
    import gzip
    leakage = {}
    files = [path for path in glob.glob(os.path.join(liberty_dir, "asap7sc7p5t_*_%s_nldm_*.lib*" % corner))
             if "_LVT_" in path or "_SLVT_" in path]
    if not files:
        sys.exit("grade_report: no LVT or SLVT library at %s in %s" % (corner, liberty_dir))
    cell_pattern = re.compile(r"\n  cell \(([A-Za-z0-9_]+)\) \{(.*?)(?=\n  cell \(|\Z)", re.S)
    value_pattern = re.compile(r"leakage_power \(\) \{\s*value : ([-\d.eE]+);\s*related_pg_pin : VDD;")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        if 'leakage_power_unit : "1pW"' not in text:
            sys.exit("grade_report: %s does not give leakage in pW" % path)
        for match in cell_pattern.finditer(text):
            values = value_pattern.findall(match.group(2))
            if values:
                leakage[match.group(1)] = float(values[0])
    return leakage


def unit_of(pin):
    match = re.match(r"^([^.\[/]+)", pin)
    return match.group(1) if match else pin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("analysis", help="folder of make grade-analysis")
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--changes", help="the grade's cell changes, for the leakage that they add")
    parser.add_argument("--liberty-dir", help="folder of the kit's libraries, with --changes")
    args = parser.parse_args()
    folder = args.analysis
    text = []

    # Slack in both modes at every corner
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            figures = read_summary(os.path.join(folder, "%s_%s.summary" % (mode, corner)))
            setup, hold = figures["setup"], figures["hold"]
            rows.append([mode, corner, "%.2f" % setup[0], "%.2f" % setup[1], setup[2], "%.2f" % hold[0], hold[2]])
    text.append("Slack at %.0f ps\n\n" % args.period_ps)
    text.append(table(["Mode", "Corner", "Setup WNS (ps)", "TNS (ps)", "Failing", "Hold WNS (ps)", "Failing"],
                      rows))

    # Groups of the plan, functional mode at SS
    ends = read_tsv(os.path.join(folder, "func_SS.setup_all.tsv"))
    groups = collections.OrderedDict()
    for row in ends:
        slack = float(row["slack_ps"])
        entry = groups.setdefault(group_of(row["startpoint"], row["endpoint"]), [0, None, 0, 0.0])
        entry[0] += 1
        entry[1] = slack if entry[1] is None else min(entry[1], slack)
        if slack < 0:
            entry[2] += 1
            entry[3] += slack
    rows = [[name, count, "%.2f" % worst, failing, "%.2f" % tns]
            for name, (count, worst, failing, tns) in sorted(groups.items(), key=lambda item: item[1][1])]
    text.append("\nSetup by group, func at SS\n\n")
    text.append(table(["Group", "Endpoints", "Worst (ps)", "Failing", "TNS (ps)"], rows))

    # SRAM paths at every corner
    rows = []
    for corner in CORNERS:
        figures = {(row["paths"], row["check"]): row["worst_ps"]
                   for row in read_tsv(os.path.join(folder, "func_%s.sram.tsv" % corner))}
        rows.append([corner] + [figures[key] for key in (("reads", "setup"), ("reads", "hold"),
                                                          ("writes", "setup"), ("writes", "hold"))])
    text.append("\nSRAM paths, func (estimates, from the fakeram's typical-only model)\n\n")
    text.append(table(["Corner", "Read setup (ps)", "Read hold (ps)", "Write setup (ps)", "Write hold (ps)"], rows))

    # The 2,000 worst endpoints
    worst = read_tsv(os.path.join(folder, "func_SS.setup_ends.tsv"))
    worst.sort(key=lambda row: float(row["slack_ps"]))
    worst = worst[:2000]
    bins = collections.Counter()
    for row in worst:
        bins[int(float(row["slack_ps"]) // 5 * 5)] += 1
    rows = [["%d to %d" % (low, low + 5), bins[low]] for low in sorted(bins)]
    text.append("\nSlack of the 2,000 worst setup endpoints, func at SS\n\n")
    text.append(table(["Slack (ps)", "Endpoints"], rows))

    # Failing paths by start and end
    pairs = collections.Counter()
    pair_worst = {}
    for row in worst:
        slack = float(row["slack_ps"])
        if slack >= 0:
            continue
        key = (group_of(row["startpoint"], row["endpoint"]), unit_of(row["startpoint"]), unit_of(row["endpoint"]))
        pairs[key] += 1
        pair_worst[key] = min(pair_worst.get(key, 0.0), slack)
    rows = [[group, start, end, count, "%.2f" % pair_worst[(group, start, end)]]
            for (group, start, end), count in sorted(pairs.items(), key=lambda item: pair_worst[item[0]])]
    text.append("\nFailing setup paths by start and end, func at SS\n\n")
    text.append(table(["Group", "Start", "End", "Paths", "Worst (ps)"], rows))

    # Cells on failing paths
    cells = read_tsv(os.path.join(folder, "func_SS.failing_cells.tsv"))
    sequential = [cell for cell in cells if re.match(r"^(SDF|DFF|DHL|DLL|ICG)", cell["master"])]
    kinds = collections.Counter((cell["vt"], cell["size"]) for cell in cells if cell not in sequential)
    rows = [[vt, size, count] for (vt, size), count in sorted(kinds.items(), key=lambda item: (item[0][0], item[0][1]))]
    rows.append(["registers", "all", len(sequential)])
    rows.append(["all", "all", len(cells)])
    text.append("\nCells on failing setup paths, func at SS\n\n")
    text.append(table(["Vt", "Size", "Cells"], rows))

    # Launch and capture registers, and hold at FF at the capture pins
    captures = read_tsv(os.path.join(folder, "func_FF.hold_ends.tsv"))
    capture_values = [float(row["hold_slack_ps"]) for row in captures if row["hold_slack_ps"] != "unconstrained"]
    if not capture_values:
        sys.exit("grade_report: no hold read at the failing endpoints")
    bins = collections.Counter(min(int(value // 10 * 10), 100) for value in capture_values)
    rows = [["%d to %d" % (low, low + 10) if low < 100 else "100 and more", bins[low]] for low in sorted(bins)]
    text.append("\nHold at FF at the %d endpoints under the limit at SS (%d launch registers on their paths; "
                "least %.2f ps)\n\n" % (len(captures), len(sequential), min(capture_values)))
    text.append(table(["Hold slack (ps)", "Endpoints"], rows))

    # Hold margin of those cells at FF
    margins = read_tsv(os.path.join(folder, "func_FF.hold_margin.tsv"))
    unconstrained = [row for row in margins if row["hold_slack_ps"] == "unconstrained"]
    values = [float(row["hold_slack_ps"]) for row in margins if row["hold_slack_ps"] != "unconstrained"]
    if not values:
        sys.exit("grade_report: no hold margin read")
    bins = collections.Counter(min(int(value // 10 * 10), 100) for value in values)
    rows = [["%d to %d" % (low, low + 10) if low < 100 else "100 and more", bins[low]] for low in sorted(bins)]
    if unconstrained:
        rows.append(["unconstrained", len(unconstrained)])
    text.append("\nHold margin at FF of the cells on failing setup paths, func (least %.2f ps)\n\n" % min(values))
    text.append(table(["Hold slack (ps)", "Cells"], rows))

    # Leakage that the grade's cell changes add
    if args.changes:
        changes = [line.split() for line in open(args.changes).read().splitlines()[1:] if line.strip()]
        changed = [fields for fields in changes if fields[-1] in ("swap", "resized")]
        rows = []
        for corner in CORNERS:
            leakage = leakage_table(args.liberty_dir, corner)
            missing = [fields[0] for fields in changed if fields[1] not in leakage or fields[2] not in leakage]
            if missing:
                sys.exit("grade_report: no leakage at %s for %s" % (corner, ", ".join(missing[:5])))
            before = sum(leakage[fields[1]] for fields in changed)
            after = sum(leakage[fields[2]] for fields in changed)
            rows.append([corner, len(changed), "%.2f" % (before * 1e-6), "%.2f" % (after * 1e-6),
                         "%.2f" % ((after - before) * 1e-6)])
        text.append("\nLeakage of the swapped and resized cells, from the libraries (estimate)\n\n")
        text.append(table(["Corner", "Cells", "Before (uW)", "After (uW)", "Added (uW)"], rows))

    with open(args.out, "w") as handle:
        handle.write("".join(text))


if __name__ == "__main__":
    main()
