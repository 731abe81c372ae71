#!/usr/bin/env python3
"""Length of new wire that a spare gate can drive without a repeater, and the spare clusters' pitch.

Reads each spare kind's output drive at SS from the Liberty files (the slope of its delay tables between 5.76
and 23.04 fF at a 40 ps input slew, the worst arc of rise and fall), and the wire's resistance and capacitance
per um on M2 and M3 (half of a Manhattan route on each). L is the length at which one repeater (BUFx2) at the
middle of the wire first makes the path faster (delays by the Elmore model, the repeater's own delay from its
tables). The specification's section Spare cells and port buffers takes L and a pitch of at most L/2 from here.
"""
import argparse
import glob
import gzip
import re
import sys


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_text(libs, cell):
    for text in libs:
        start = text.find("cell (%s)" % cell)
        if start >= 0:
            end = text.find("\n  cell (", start + 10)
            return text[start:end if end > 0 else len(text)]
    sys.exit("no cell %s in the Liberty files" % cell)


def tables(text, kind):
    found = []
    for match in re.finditer(kind + r"\s*\(\w+\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);\s*index_2\s*\(\"([^\"]*)\"\);"
                             r"\s*values\s*\(([^;]*)\);", text):
        slews = [float(v) for v in match.group(1).split(",")]
        loads = [float(v) for v in match.group(2).split(",")]
        rows = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", match.group(3))]
        found.append((slews, loads, rows))
    return found


def drive(libs, cell):
    """Worst output resistance (kOhm) and intrinsic delay (ps) at a 40 ps input slew."""
    text = cell_text(libs, cell)
    worst = None
    for kind in ("cell_rise", "cell_fall"):
        for slews, loads, rows in tables(text, kind):
            row = rows[slews.index(40.0)]
            low, high = loads.index(5.76), loads.index(23.04)
            slope = (row[high] - row[low]) / (loads[high] - loads[low])
            intrinsic = row[low] - slope * loads[low]
            if worst is None or slope > worst[0]:
                worst = (slope, intrinsic)
    if worst is None:
        sys.exit("no delay table for %s" % cell)
    return worst


def input_cap(libs, cell, pin="A"):
    text = cell_text(libs, cell)
    cap = re.search(r"pin \(%s\)\s*\{[^}]*?\bcapacitance\s*:\s*([\d.]+)" % pin, text, re.S)
    if not cap:
        sys.exit("no input capacitance of %s/%s" % (cell, pin))
    return float(cap.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--spares", nargs="+", required=True, help="cell names of the spare kinds")
    parser.add_argument("--repeater", default="BUFx2_ASAP7_75t_L")
    parser.add_argument("--load", default="INVx1_ASAP7_75t_L", help="the cell that the wire drives")
    # kOhm/um and fF/um of M2 and M3, from the platform's wire model
    parser.add_argument("--rc", nargs=4, type=float, default=[0.0462311, 0.184542, 0.0363251, 0.153955],
                        metavar=("R_M2", "C_M2", "R_M3", "C_M3"))
    parser.add_argument("--period", type=float, default=678.0)
    args = parser.parse_args()
    libs = [read(path) for pattern in args.libs for path in glob.glob(pattern)]
    if not libs:
        sys.exit("no Liberty file read")
    r = (args.rc[0] + args.rc[2]) / 2
    c = (args.rc[1] + args.rc[3]) / 2
    weakest = max(args.spares, key=lambda cell: drive(libs, cell)[0])
    rd, _ = drive(libs, weakest)
    rb, tb = drive(libs, args.repeater)
    cb = input_cap(libs, args.repeater)
    cl = input_cap(libs, args.load)
    print("wire: %.1f ohm/um, %.3f fF/um (mean of M2 and M3)" % (r * 1000, c))
    for cell in args.spares:
        print("drive %-22s %6.2f kOhm" % (cell, drive(libs, cell)[0]))
    print("weakest spare %s: %.2f kOhm; repeater %s: %.2f kOhm, %.1f ps, %.2f fF in; load %.2f fF"
          % (weakest, rd, args.repeater, rb, tb, cb, cl))

    def plain(length):
        return rd * (c * length + cl) + r * length * (c * length / 2 + cl)

    def repeated(length):
        half = length / 2
        first = rd * (c * half + cb) + r * half * (c * half / 2 + cb)
        second = tb + rb * (c * half + cl) + r * half * (c * half / 2 + cl)
        return first + second

    length = 1.0
    while plain(length) < repeated(length):
        length += 0.5
        if length > 5000:
            sys.exit("no length at which a repeater helps")
    print("L = %.0f um: %.1f ps without a repeater, %.1f ps with one (%.1f%% of the %.0f ps period)"
          % (length, plain(length), repeated(length), 100 * plain(length) / args.period, args.period))
    print("wire delay of L beyond the driver's own: %.1f ps" % (plain(length) - rd * cl))
    print("pitch at most L/2 = %.0f um" % (length / 2))


if __name__ == "__main__":
    main()
