#!/usr/bin/env python3
"""Bad and good inputs for the Vt-swap mask comparison, cut from a routed DEF and streamed as the flow does."""
import argparse
import os
import re
import subprocess
import sys
import time

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
ROUTING_START = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD", "NEW ")
# Cells that a swap list never takes, so the good case leaves them alone too
NOT_SWAPPED = re.compile(r"^(FILLER|DECAP|TAPCELL|TIE|DFF|SDF|ICG|DHL|DLL|ASYNC)")
REPEATED_LABELS = {"AO21x1", "AO21x2", "AO222x2", "AOI21x1", "AOI21xp33", "AOI21xp5", "AOI222xp33", "AOI31xp33",
                   "AOI32xp33", "BUFx10", "NAND2xp67", "NOR2xp67", "NOR5xp2", "OA222x2", "OAI21x1", "OAI222xp33",
                   "OAI31xp33", "OAI32xp33"}


def statements(lines):
    """Group the lines of a DEF section into statements ending in a semicolon."""
    current = []
    for line in lines:
        current.append(line)
        if line.rstrip().endswith(";"):
            yield current
            current = []
    if current:
        raise ValueError("unfinished statement: %s" % current[0].strip())


def inside(window, x, y):
    return window[0] <= x <= window[2] and window[1] <= y <= window[3]


def routing_inside(line, window):
    """True when every point of a routing part lies in the window. A star repeats the last coordinate."""
    last = [None, None]
    points = 0
    for match in POINT.finditer(line.split("RECT")[0]):
        for axis, text in enumerate(match.groups()):
            if text != "*":
                last[axis] = int(text)
        if None in last or not inside(window, *last):
            return False
        points += 1
    return points > 0


def clip_net(lines, window):
    """A net cut down to the routing parts that lie wholly in the window, without its connections, or None."""
    header = []
    parts = []
    for line in lines:
        text = line.strip().rstrip(";").strip()
        if text.startswith(ROUTING_START):
            if routing_inside(text, window):
                parts.append(re.sub(r"^(\+ \w+|NEW)\s+", "", text))
        elif not parts:
            header.append(text)
    if not parts:
        return None
    tokens = " ".join(header).split()
    options = tokens[tokens.index("+"):] if "+" in tokens else []
    out = ["    - %s %s\n" % (tokens[1], " ".join(options))]
    out.append("      + ROUTED %s\n" % parts[0])
    out.extend("      NEW %s\n" % part for part in parts[1:])
    out[-1] = out[-1].rstrip("\n") + " ;\n"
    return out


def placement(lines):
    match = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(lines))
    return (int(match.group(1)), int(match.group(2))) if match else None


def clip_def(source, target, window_um):
    """Copy a DEF, keeping the components and pins placed in the window and the routing wholly inside it."""
    sections = {"COMPONENTS", "PINS", "SPECIALNETS", "NETS"}
    kept = {}
    with open(source) as handle, open(target, "w") as out:
        units = None
        window = None
        section = None
        body = []
        for line in handle:
            words = line.split()
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                    window = [int(round(value * units)) for value in window_um]
                if words and words[0] in sections:
                    if window is None:
                        raise ValueError("%s has no UNITS line before %s" % (source, words[0]))
                    section = words[0]
                    body = []
                    continue
                out.write(line)
                continue
            if words[:2] != ["END", section]:
                body.append(line)
                continue
            result = []
            for statement in statements(body):
                if section == "NETS" or section == "SPECIALNETS":
                    clipped = clip_net(statement, window)
                    if clipped:
                        result.append(clipped)
                else:
                    place = placement(statement)
                    if place and inside(window, *place) and not (section == "COMPONENTS" and (
                            place[0] == window[2] or place[1] == window[3])):
                        result.append(statement)
            out.write("%s %d ;\n" % (section, len(result)))
            for statement in result:
                out.writelines(statement)
            out.write(line)
            kept[section] = len(result)
            section = None
    return kept


def read_masters(path):
    """Name and master of every component of a DEF, in file order."""
    components = []
    with open(path) as handle:
        within = False
        for line in handle:
            if line.startswith("COMPONENTS "):
                within = True
            elif line.startswith("END COMPONENTS"):
                break
            elif within and line.strip().startswith("- "):
                words = line.split()
                components.append((words[1], words[2]))
    return components


def lef_macros(paths):
    macros = set()
    for path in paths:
        with open(path) as handle:
            macros.update(line.split()[1] for line in handle if line.startswith("MACRO "))
    return macros


def edit_def(source, target, masters=None, moves=None, names=None, wire_shift=None):
    """Write a copy of a DEF with other masters or names for some components, some components moved by (dx, dy) and
    one routed wire shifted. Returns a line that says what the wire edit did."""
    masters = masters or {}
    moves = moves or {}
    names = names or {}
    done = set()
    wire = None
    with open(source) as handle, open(target, "w") as out:
        section = None
        for line in handle:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            if section == "COMPONENTS" and words[:1] == ["-"] and words[1] in masters:
                line = line.replace(" %s " % words[2], " %s " % masters[words[1]], 1)
                done.add(words[1])
            if section == "COMPONENTS" and words[:1] == ["-"] and words[1] in moves:
                dx, dy = moves[words[1]]
                line = re.sub(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                              lambda match: "( %d %d )" % (int(match.group(1)) + dx, int(match.group(2)) + dy), line, 1)
                done.add(words[1])
            if section == "COMPONENTS" and words[:1] == ["-"] and words[1] in names:
                line = line.replace(" %s " % words[1], " %s " % names[words[1]], 1)
                done.add(words[1])
            # A straight vertical M3 wire with two points and no via, moved sideways by the shift
            if (wire_shift and wire is None and section == "NETS"
                    and re.match(r"^\s*(NEW|\+ ROUTED) M3 \( -?\d+ -?\d+ \) \( \* -?\d+ \)\s*;?\s*$", line)):
                x = int(POINT.search(line).group(1))
                line = line.replace("( %d " % x, "( %d " % (x + wire_shift), 1)
                wire = "M3 wire at x %d moved to x %d: %s" % (x, x + wire_shift, line.strip())
            out.write(line)
        missing = (set(masters) | set(moves) | set(names)) - done
        if missing:
            raise ValueError("no component %s in %s" % (" ".join(sorted(missing)), source))
    return wire


def stream(flow_home, tech, gds_files, def_path, gds_path, log):
    """The flow's own GDS merge of a DEF with the cell libraries, single-threaded."""
    command = ["klayout", "-zz", "-rd", "design_name=dhf", "-rd", "in_def=%s" % def_path,
               "-rd", "in_files=%s" % " ".join(gds_files), "-rd", "seal_file=", "-rd", "out_file=%s" % gds_path,
               "-rd", "tech_file=%s" % tech, "-rd", "layer_map=",
               "-r", os.path.join(flow_home, "util", "def2stream.py")]
    environment = dict(os.environ, GDS_ALLOW_EMPTY="fakeram.*")
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if status != 0 or not os.path.getsize(gds_path):
        raise RuntimeError("the GDS merge of %s failed (exit %d), see %s" % (def_path, status, log))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the released layout")
    parser.add_argument("--work", required=True, help="folder for the cut inputs and the reports")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--window", nargs=4, type=float, default=[120.0, 0.0, 140.0, 20.0],
                        metavar=("X0", "Y0", "X1", "Y1"), help="window in um")
    parser.add_argument("--swaps", type=int, default=12, help="LVT cells swapped to SLVT in the good case")
    parser.add_argument("--python", default=sys.executable)
    args = parser.parse_args()

    start = time.time()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    platform = os.path.join(args.flow_home, "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "fakeram7_64x256.lef", "fakeram7_128x64.lef")]
    gds_files = [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt) for vt in ("L", "SL", "R")]
    tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    layer_map = os.path.join(platform, "KLayout", "asap7.lyt")
    layer_names = os.path.join(platform, "KLayout", "asap7.lyp")

    # Cut of the released layout
    before_def = os.path.join(work, "before.def")
    kept = clip_def(args.def_path, before_def, args.window)
    print("cut %s to %s um: %s" % (args.def_path, " ".join("%g" % value for value in args.window),
                                   ", ".join("%d %s" % (count, section.lower()) for section, count in kept.items())))

    # Edits
    components = read_masters(before_def)
    macros = lef_macros(lefs)
    candidates = [(name, master) for name, master in components
                  if master.endswith("_ASAP7_75t_L") and not NOT_SWAPPED.match(master)]
    to_slvt = {name: master[:-1] + "SL" for name, master in candidates[:args.swaps] if master[:-1] + "SL" in macros}
    to_lvt = {name: master[:-2] + "L" for name, master in components
              if master.endswith("_ASAP7_75t_SL") and not NOT_SWAPPED.match(master)}
    to_lvt = dict(sorted(to_lvt.items())[:2])
    # One of the cells whose LVT and SLVT layouts repeat a pin label that the RVT layout has once
    to_rvt = {name: master[:-1] + "R" for name, master in candidates
              if master[:-len("_ASAP7_75t_L")] in REPEATED_LABELS and name not in to_slvt}
    to_rvt = dict(sorted(to_rvt.items())[:1])
    swaps = dict(to_slvt, **to_lvt, **to_rvt)
    resized = [name for name, master in components if master == "BUFx2_ASAP7_75t_L" and name not in swaps]
    moved = [name for name, master in candidates if name not in swaps]
    twins = [name for name, master in candidates if master == candidates[0][1]][:2]
    if len(to_slvt) < args.swaps or not to_lvt or not resized or not moved or len(twins) < 2:
        print("gds_swap_cases: FAIL, the window holds too few cells to swap, resize or move")
        sys.exit(2)
    variants = {
        "swap": dict(masters=swaps),
        "resize": dict(masters=dict(swaps, **{resized[0]: "BUFx3_ASAP7_75t_L"})),
        "wire": dict(masters=swaps, wire_shift=36),
        "move": dict(masters=swaps, moves={moved[0]: (54, 0)}),
        "wire_only": dict(wire_shift=36),
        "renamed": dict(names={twins[0]: twins[1], twins[1]: twins[0]}),
    }
    notes = {}
    for variant, edits in variants.items():
        notes[variant] = edit_def(before_def, os.path.join(work, variant + ".def"), **edits)
    print("swaps: %d LVT to SLVT, %d SLVT to LVT, %d LVT to RVT (%s)" % (
        len(to_slvt), len(to_lvt), len(to_rvt), " ".join("%s %s" % item for item in sorted(to_rvt.items()))))
    print("resized: %s BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L" % resized[0])
    print("moved: %s (%s) by 0.054 um in x" % (moved[0], dict(components)[moved[0]]))
    print("wire: %s" % notes["wire"])
    print("renamed: %s and %s (%s) trade names" % (twins[0], twins[1], candidates[0][1]))

    # GDS by the flow's merge
    tech = os.path.join(work, "klayout.lyt")
    subprocess.check_call([args.python, os.path.join(args.flow_home, "util", "generate_klayout_tech.py"),
                           "--template", layer_map, "--output", tech, "--lef-files", tech_lef] + lefs
                          + ["--reference-dir", work])
    # The renamed DEF is only read beside the GDS of the unchanged cut
    for variant in ["before"] + [name for name in variants if name != "renamed"]:
        step = time.time()
        stream(args.flow_home, tech, gds_files, os.path.join(work, variant + ".def"),
               os.path.join(work, variant + ".gds"), os.path.join(work, variant + ".merge.log"))
        print("streamed %s.def in %.0f s" % (variant, time.time() - step))

    # Swap lists: the one the swapped cut holds, and one that lacks its first swap
    masters = dict(components)
    listed = sorted(swaps.items())
    for list_name, entries in (("swaps", listed), ("short", listed[1:])):
        with open(os.path.join(work, list_name + ".csv"), "w") as handle:
            handle.write("# test list\ninstance,from,to,group\n")
            for name, master in entries:
                handle.write("%s,%s,%s,test\n" % (name, masters[name], master))

    # Cases: name, mode, after GDS, after DEF, expected verdict, the start of its reason and a swap list
    cases = [
        ("same layout", "vt-swap", "before", "before", "PASS", ""),
        ("Vt swaps", "vt-swap", "swap", "swap", "PASS", ""),
        ("Vt swaps with their list", "vt-swap", "swap", "swap", "PASS", "", "swaps"),
        ("Vt swaps, one not listed", "vt-swap", "swap", "swap", "FAIL", "the swaps differ", "short"),
        ("no swaps against the list", "vt-swap", "before", "before", "FAIL", "the swaps differ", "swaps"),
        ("swaps and a resized cell", "vt-swap", "resize", "resize", "FAIL", "1 components moved, gone, new or changed"),
        ("swaps and a moved wire", "vt-swap", "wire", "wire", "FAIL",
         "layers differ beyond what a swap may change (30/0)"),
        ("swaps and a moved cell", "vt-swap", "move", "move", "FAIL", "1 components moved, gone, new or changed"),
        ("swapped GDS, unchanged DEF", "vt-swap", "swap", "before", "FAIL", "references of the after GDS disagree"),
        ("unchanged GDS, swapped DEF", "vt-swap", "before", "swap", "FAIL", "references of the after GDS disagree"),
        ("GDS names against DEF", "vt-swap", "before", "renamed", "FAIL", "references of the after GDS disagree"),
        ("missing DEF", "vt-swap", "swap", "missing", "FAIL", "cannot read the DEF or LEF files"),
        ("metal mode, moved wire", "metal", "wire_only", None, "PASS", ""),
        ("metal mode, Vt swaps", "metal", "swap", None, "FAIL", "15 placed cells moved, gone or new"),
    ]
    print()
    row = "%-28s %-8s %-8s %-5s %s"
    print(row % ("case", "expected", "verdict", "exit", "first reason"))
    wrong = 0
    for number, (case, mode, after, after_def, expected, expected_reason, *swap_list) in enumerate(cases, 1):
        report = os.path.join(work, "case%02d.rpt" % number)
        command = [args.python, os.path.join(SCRIPTS, "gds_layers.py"), os.path.join(work, "before.gds"),
                   os.path.join(work, after + ".gds"), "--layer-map", layer_map, "--layer-names", layer_names,
                   "--threads", "1", "--report", report, "--xor-gds", os.path.join(work, "case%02d.xor.gds" % number)]
        if mode == "vt-swap":
            command += ["--mode", "vt-swap", "--before-def", before_def,
                        "--after-def", os.path.join(work, after_def + ".def"), "--vt-layers", "97/0", "98/0"]
            command += [item for lef in lefs for item in ("--lef", lef)]
            if swap_list:
                command += ["--swap-list", os.path.join(work, swap_list[0] + ".csv")]
        if os.path.exists(report):
            os.remove(report)
        with open(os.path.join(work, "case%02d.log" % number), "w") as log:
            status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
        verdict_line = ""
        if os.path.exists(report):
            verdict_line = next((line for line in open(report) if line.startswith("gds_layers: ")), "")
        verdict = "PASS" if status == 0 and verdict_line.startswith("gds_layers: PASS") else "FAIL"
        reasons = re.sub(r" in \d+ s$", "", verdict_line.strip()[len("gds_layers: FAIL, "):]).split("; ")
        right = verdict == expected and (verdict == "PASS" or any(item.startswith(expected_reason) or
                                                                   (" " + expected_reason) in item for item in reasons))
        if not right:
            wrong += 1
        print(row % (case, expected, verdict + ("" if right else " (WRONG)"), status,
                     reasons[0] if verdict == "FAIL" else ""))
    print()
    print("gds_swap_cases: %s, %d of %d cases as expected, in %.0f s, reports in %s" % (
        "PASS" if wrong == 0 else "FAIL", len(cases) - wrong, len(cases), time.time() - start, work))
    sys.exit(1 if wrong else 0)


if __name__ == "__main__":
    main()
