#!/usr/bin/env python3
"""Tables of the analysis of release 1.5 (the 1.55 GHz grade of release 1.4), in Markdown, from the files of make
grade2-analysis, grade2-swaps, grade2-estimate and grade2-groups."""

import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from grade_report import group_of, leakage_table  # noqa: E402

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
EXTRACTIONS = (("flow", "layout flow"), ("signoff", "sign-off"))
# Release 1.1 at 645 ps on sign-off's extraction (runs/008)
RELEASE_11 = (-12.36, -330.01, 103)


def read_tsv(path):
    if not os.path.isfile(path):
        sys.exit("grade2_report: %s is missing" % path)
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_summary(path):
    if not os.path.isfile(path):
        sys.exit("grade2_report: %s is missing" % path)
    figures = {}
    pattern = re.compile(r"^(setup|hold)\s+wns\s+(\S+) ps\s+tns\s+(\S+) ps\s+failing endpoints (\d+)$")
    for line in open(path):
        match = pattern.match(line.strip())
        if not match:
            sys.exit("grade2_report: unread line in %s: %s" % (path, line.strip()))
        figures[match.group(1)] = (float(match.group(2)), float(match.group(3)), int(match.group(4)))
    return figures


def table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "|".join("---" for _ in header) + "|"]
    for row in rows:
        lines.append("| " + " | ".join(str(cell) for cell in row) + " |")
    return "\n".join(lines) + "\n"


def ps(value):
    return "%+.2f" % value


def endpoint_slacks(path):
    return {row["endpoint"]: (float(row["slack_ps"]), row["startpoint"]) for row in read_tsv(path)
            if row["slack_ps"] not in ("-", "")}


def short(name, width=60):
    return name if len(name) <= width else "..." + name[-(width - 3):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("analysis", help="the analysis folder (build/grade2/analysis)")
    parser.add_argument("--choice", required=True, help="the chooser's folder (build/grade2/choice)")
    parser.add_argument("--swaps", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--margin-ps", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pending-out", help="rows of grade2-slack for the endpoints negative on the flow's "
                        "extraction alone, as the estimate gives them")
    args = parser.parse_args()
    folder = args.analysis
    text = []

    # Slack before the swaps, both extractions
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            row = [mode, corner]
            for extraction, _ in EXTRACTIONS:
                figures = read_summary(os.path.join(folder, extraction, "%s_%s.summary" % (mode, corner)))
                setup, hold = figures["setup"], figures["hold"]
                row += [ps(setup[0]), "%.1f" % setup[1], setup[2], ps(hold[0])]
            rows.append(row)
    text.append("### Release 1.4 at 645 ps\n\n")
    text.append(table(["Mode", "Corner", "Setup WNS, flow (ps)", "TNS, flow (ps)", "Failing, flow", "Hold WNS, flow (ps)",
                       "Setup WNS, sign-off (ps)", "TNS, sign-off (ps)", "Failing, sign-off",
                       "Hold WNS, sign-off (ps)"], rows))
    text.append("\nRelease 1.1 at 645 ps on sign-off's extraction: %s ps, TNS %.1f ps, %d failing endpoints "
                "(func, SS).\n" % (ps(RELEASE_11[0]), RELEASE_11[1], RELEASE_11[2]))

    # Failing endpoints by group, both extractions
    groups = collections.OrderedDict()
    slacks = {}
    for extraction, _ in EXTRACTIONS:
        slacks[extraction] = endpoint_slacks(os.path.join(folder, extraction, "func_SS.setup_all.tsv"))
        for endpoint, (slack, start) in slacks[extraction].items():
            entry = groups.setdefault(group_of(start, endpoint), {}).setdefault(extraction, [0, 0.0, None])
            if slack < 0:
                entry[0] += 1
                entry[1] += slack
            entry[2] = slack if entry[2] is None else min(entry[2], slack)
    rows = []
    for name, entry in sorted(groups.items(), key=lambda item: item[1].get("signoff", [0, 0, 0])[2]):
        flow, signoff = entry.get("flow", [0, 0.0, 0.0]), entry.get("signoff", [0, 0.0, 0.0])
        if flow[0] == 0 and signoff[0] == 0 and min(flow[2], signoff[2]) > 10:
            continue
        rows.append([name, flow[0], ps(flow[2]), "%.1f" % flow[1], signoff[0], ps(signoff[2]), "%.1f" % signoff[1]])
    text.append("\n### Setup by group, func at SS, before the swaps (groups with a failing or near endpoint)\n\n")
    text.append(table(["Group", "Failing, flow", "Worst, flow (ps)", "TNS, flow (ps)", "Failing, sign-off",
                       "Worst, sign-off (ps)", "TNS, sign-off (ps)"], rows))

    # Failing paths: what they hold and the slack that swaps give by estimate
    for extraction, label in EXTRACTIONS:
        paths = read_tsv(os.path.join(folder, extraction, "func_SS.paths.tsv"))
        cells = read_tsv(os.path.join(folder, extraction, "func_SS.path_cells.tsv"))
        by_group = collections.OrderedDict()
        for row in paths:
            entry = by_group.setdefault(group_of(row["startpoint"], row["endpoint"]), [0, 0, 0, None, None, 0])
            entry[0] += 1
            entry[1] += int(row["swappable"])
            entry[2] += int(row["slvt"])
            slack, estimate = float(row["slack_ps"]), float(row["all_swapped_ps"])
            entry[3] = slack if entry[3] is None else min(entry[3], slack)
            entry[4] = estimate if entry[4] is None else min(entry[4], estimate)
            entry[5] += estimate < 0
        swappable = {row["cell"] for row in cells if row["kept"] == "-" and row["vt"] == "L"}
        kept = collections.Counter(row["kept"] for row in cells if row["vt"] == "L" and row["kept"] != "-")
        rows = [[name, e[0], e[1], e[2], ps(e[3]), ps(e[4]), e[5]] for name, e in by_group.items()]
        text.append("\n### Failing setup paths on the %s extraction, func at SS, with every swappable LVT gate swapped "
                    "(estimate, one path at a time)\n\n" % label)
        text.append(table(["Group", "Paths", "Swappable LVT gates (sum over paths)", "SLVT gates (sum)",
                           "Worst now (ps)", "Worst once swapped (ps)", "Paths still failing"], rows))
        text.append("\n%d distinct LVT gates on these paths may be swapped; LVT gates that may not: %s.\n"
                    % (len(swappable), ", ".join("%s %d" % item for item in kept.most_common()) or "none"))
        closed_not = [row for row in paths if float(row["all_swapped_ps"]) < args.margin_ps]
        if closed_not:
            rows = [[short(row["endpoint"]), short(row["startpoint"], 40), row["slack_ps"], row["cells"], row["lvt"],
                     row["swappable"], row["slvt"], row["wire_ps"], row["all_swapped_ps"]] for row in closed_not]
            text.append("\nPaths that all their swaps leave under the %.0f ps margin (%s extraction):\n\n"
                        % (args.margin_ps, label))
            text.append(table(["Endpoint", "Start", "Slack (ps)", "Gates", "LVT", "Swappable", "SLVT", "Wire (ps)",
                               "Once swapped (ps)"], rows))
        worst = sorted(paths, key=lambda row: float(row["slack_ps"]))[:15]
        rows = [[short(row["endpoint"]), row["slack_ps"], row["swappable"], row["swappable_ps"], row["wire_ps"],
                 row["all_swapped_ps"], "%+.2f" % (float(row["all_swapped_ps"]) - float(row["slack_ps"]))]
                for row in worst]
        text.append("\nThe 15 worst paths (%s extraction; every failing path is in %s):\n\n"
                    % (label, os.path.join(folder, extraction, "func_SS.paths.tsv")))
        text.append(table(["Endpoint", "Slack (ps)", "Swappable LVT", "Their delay (ps)", "Wire (ps)",
                           "Once swapped (ps)", "Gain (ps)"], rows))

    # Endpoints of opposite sign on the two extractions
    rows = []
    for endpoint in sorted(set(slacks["flow"]) & set(slacks["signoff"]),
                           key=lambda name: slacks["flow"][name][0]):
        flow, signoff = slacks["flow"][endpoint][0], slacks["signoff"][endpoint][0]
        if (flow < 0) != (signoff < 0):
            rows.append([short(endpoint), short(slacks["signoff"][endpoint][1], 40), ps(flow), ps(signoff),
                         "%+.2f" % (signoff - flow)])
    text.append("\n### Endpoints of opposite sign on the two extractions, func at SS, before the swaps (%d)\n\n"
                % len(rows))
    text.append(table(["Endpoint", "Start", "Flow (ps)", "Sign-off (ps)", "Difference (ps)"], rows) if rows else
                "None.\n")

    # The swaps
    swaps = []
    with open(args.swaps) as handle:
        for row in csv.reader(line for line in handle if not line.startswith("#")):
            if row and row[0] != "instance":
                swaps.append(row)
    by_group = collections.Counter(row[3] for row in swaps)
    by_kind = collections.Counter(re.sub(r"_ASAP7_75t_L$", "", row[1]) for row in swaps)
    text.append("\n### The swaps (%s, %d cells, LVT to SLVT)\n\n" % (args.swaps, len(swaps)))
    text.append(table(["Group", "Swaps"], [[name, count] for name, count in by_group.most_common()]))
    text.append("\nBy cell: %s.\n" % ", ".join("%s %d" % item for item in by_kind.most_common()))
    for log in sorted(name for name in os.listdir(args.choice) if name.startswith("setup_")):
        text.append("\n%s:\n\n```\n" % os.path.join(args.choice, log))
        text.extend(line.split("] ", 1)[-1] for line in open(os.path.join(args.choice, log)) if "FLW-202" in line)
        text.append("```\n")
    stuck = read_tsv(os.path.join(args.choice, "stuck.tsv"))
    if stuck:
        rows = [[short(row["endpoint"]), short(row["startpoint"], 40), row["slack_ps"], row["cells"], row["slvt"],
                 row["lvt_kept"], row["cell_ps"], row["wire_ps"], row["kept"] or "-"] for row in stuck]
        text.append("\nEndpoints that the swaps leave under the margin on sign-off's parasitics:\n\n")
        text.append(table(["Endpoint", "Start", "Slack (ps)", "Gates", "SLVT", "LVT kept", "Gate delay (ps)",
                           "Wire (ps)", "LVT kept and why"], rows))

    # Hold at FF through the swapped cells
    rows = []
    for mode in MODES:
        cells = read_tsv(os.path.join(args.choice, "hold_%s.tsv" % mode))
        before = [float(row["before_ps"]) for row in cells if row["before_ps"] != "-"]
        after = [float(row["after_ps"]) for row in cells if row["after_ps"] != "-"]
        taken = sum(row["taken_back"] != "-" for row in cells)
        under = sum(value < 20 for value in after)
        rows.append([mode, len(cells), ps(min(before)) if before else "-", ps(min(after)) if after else "-",
                     under, taken])
    text.append("\n### Hold at FF through the swapped cells, on sign-off's parasitics\n\n")
    text.append(table(["Mode", "Cells", "Least before (ps)", "Least after (ps)", "Under 20 ps after", "Taken back"],
                      rows))

    # After the swaps, estimates on both extractions
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            row = [mode, corner]
            for extraction, _ in EXTRACTIONS:
                figures = read_summary(os.path.join(folder, "swapped-" + extraction, "%s_%s.summary" % (mode, corner)))
                setup, hold = figures["setup"], figures["hold"]
                row += [ps(setup[0]), "%.1f" % setup[1], setup[2], ps(hold[0]), hold[2]]
            rows.append(row)
    text.append("\n### Release 1.4 with the swaps applied in the timer (estimate of release 1.5)\n\n")
    text.append(table(["Mode", "Corner", "Setup WNS, flow (ps)", "TNS, flow (ps)", "Failing, flow",
                       "Hold WNS, flow (ps)", "Hold failing, flow", "Setup WNS, sign-off (ps)", "TNS, sign-off (ps)",
                       "Failing, sign-off", "Hold WNS, sign-off (ps)", "Hold failing, sign-off"], rows))
    after = {extraction: endpoint_slacks(os.path.join(folder, "swapped-" + extraction, "func_SS.setup_all.tsv"))
             for extraction, _ in EXTRACTIONS}
    rows = []
    for endpoint in sorted(after["flow"], key=lambda name: after["flow"][name][0]):
        flow = after["flow"][endpoint][0]
        signoff = after["signoff"].get(endpoint, (None, ""))[0]
        if flow < 0 or (signoff is not None and signoff < 0):
            rows.append([short(endpoint), short(after["flow"][endpoint][1], 40), ps(flow),
                         "-" if signoff is None else ps(signoff)])
    text.append("\nEndpoints negative on either extraction after the swaps, func at SS:\n\n")
    text.append(table(["Endpoint", "Start", "Flow (ps)", "Sign-off (ps)"], rows) if rows else "None.\n")
    if args.pending_out:
        paths = {row["endpoint"]: row for row in read_tsv(os.path.join(folder, "flow", "func_SS.paths.tsv"))}
        with open(args.pending_out, "w") as handle:
            for endpoint in sorted(after["flow"], key=lambda name: after["flow"][name][0]):
                flow = after["flow"][endpoint][0]
                signoff = after["signoff"].get(endpoint, (None, ""))[0]
                if flow >= 0 or signoff is None or signoff < 0:
                    continue
                path = paths.get(endpoint)
                if path and int(path["swappable"]) == 0:
                    cause = ("every gate on the path is SLVT already, and the layout flow's extraction reads it "
                             "%.1f ps slower than sign-off's" % (signoff - flow))
                else:
                    cause = ("the swaps were chosen on sign-off's parasitics, on which the path keeps %.1f ps, and the "
                             "layout flow's extraction reads it %.1f ps slower" % (signoff, signoff - flow))
                handle.write("grade2-slack  func_SS  setup  %s  flow %.2f ps  sign-off %+.2f ps  %s\n"
                             % (endpoint, flow, signoff, cause))

    # Paths of ECO 2 and ECO 3, camera B's valid input, SLVT share
    rows = []
    share = {}
    for extraction, label in EXTRACTIONS:
        for state in ("start", "swapped"):
            figures = {}
            for corner in ("SS", "FF"):
                for row in read_tsv(os.path.join(folder, "groups", "%s_%s_%s.tsv" % (extraction, state, corner))):
                    figures[(row["kind"], row["name"], corner)] = row
            ports = [key for key in figures if key[0] == "port" and key[2] == "SS" and key[1] != "cam_b_valid"]
            worst_setup = min(float(figures[key]["setup_ps"]) for key in ports)
            worst_hold = min(float(figures[("port", key[1], "FF")]["hold_ps"]) for key in ports)
            line = ["%s, %s" % (label, "before" if state == "start" else "after"),
                    "%s / %s" % (ps(worst_setup), ps(worst_hold)),
                    "%s / %s" % (figures[("port", "cam_b_valid", "SS")]["setup_ps"],
                                 figures[("port", "cam_b_valid", "FF")]["hold_ps"])]
            for name in ("count", "read_data", "holes_read", "read_held", "wrapped", "scan_neighbours"):
                line.append("%s / %s" % (figures[("group", name, "SS")]["setup_ps"],
                                         figures[("group", name, "FF")]["hold_ps"]))
            rows.append(line)
            entry = figures[("share", "slvt", "SS")]
            share[state] = (int(entry["endpoints"]), int(entry["setup_ps"]))
    text.append("\n### Paths that ECO 2 and ECO 3 changed, setup at SS / hold at FF (ps), func\n\n")
    text.append(table(["Extraction", "ECO 2's %d ports (worst)" % len(ports), "cam_b_valid", "TILES_OUT count",
                       "read data", "hole reads", "read held", "WRAPPED", "scan neighbours"], rows))

    cells_total, slvt_before = share["start"]
    slvt_after = share["swapped"][1]
    leakage = leakage_table(args.liberty_dir, "SS")
    missing = [row[0] for row in swaps if row[1] not in leakage or row[2] not in leakage]
    if missing:
        sys.exit("grade2_report: no leakage at SS for %s" % ", ".join(missing[:5]))
    added = sum(leakage[row[2]] - leakage[row[1]] for row in swaps) * 1e-6
    text.append("\n### SLVT share and leakage\n\n")
    text.append(table(["Figure", "Release 1.4", "Release 1.5 (estimate)", "Bound"],
                      [["SLVT cells", slvt_before, slvt_after, "-"],
                       ["SLVT share of %d cells" % cells_total, "%.2f%%" % (100.0 * slvt_before / cells_total),
                        "%.2f%%" % (100.0 * slvt_after / cells_total), "28%"],
                       ["leakage that the swaps add at SS, from the libraries", "-", "%.1f uW" % added, "-"]]))

    with open(args.out, "w") as handle:
        handle.write("".join(text))
    print("grade2_report: %s written" % args.out)


if __name__ == "__main__":
    main()
