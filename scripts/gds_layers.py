#!/usr/bin/env python3
"""Compare two GDS files layer by layer, for a change that may touch metal and vias only, or (--mode vt-swap) for
one that swaps cells between their Vt twins and touches nothing else."""
import argparse
import collections
import csv
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Metal and via layers, with their pin and label datatypes, as the layer map names them
METAL_NAME = re.compile(r"^(M[1-9]|V[0-8])(\.(PIN|LABEL))?$")


def read_layer_map(path):
    """Names of the layer map that the flow uses to write DEF to GDS, by (layer, datatype)."""
    root = ElementTree.parse(path).getroot()
    names = {}
    for element in root.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", element.text or ""):
            names[(int(layer), int(datatype))] = name
    if not names:
        raise ValueError("no layer names in %s" % path)
    return names


def read_layer_properties(path):
    """Descriptive names of the layer properties file (well drawing, fin drawing), by (layer, datatype)."""
    root = ElementTree.parse(path).getroot()
    names = {}
    for properties in root.iter("properties"):
        source = properties.findtext("source") or ""
        match = re.match(r"^(\d+)/(\d+)", source)
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name") or "")
        if match and label:
            names[(int(match.group(1)), int(match.group(2)))] = label
    return names


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError("%s has %d top cells, %s" % (path, len(tops), [cell.name for cell in tops]))
    return layout, tops[0]


def text_layers(layout):
    """Layers on which some cell holds a text."""
    found = set()
    for cell in layout.each_cell():
        for layer_index in layout.layer_indexes():
            if any(True for _ in cell.shapes(layer_index).each(db.Shapes.STexts)):
                found.add((layout.get_info(layer_index).layer, layout.get_info(layer_index).datatype))
    return found


def texts(layout, top, layer_index):
    """Every text of a layer, flattened, as (string, x, y)."""
    flat = db.Texts(top.begin_shapes_rec(layer_index))
    return collections.Counter((text.string, text.x, text.y) for text in flat.each())


def placements(layout, top, metal_layers):
    """References of the top cell, by instance name where the GDS keeps one, else by master and placement. Via
    cells, whose shapes all lie on metal and via layers, are only counted. Cells without shapes, such as the SRAM
    abstracts, are placements like any other."""
    via_cells = set()
    for cell in layout.each_cell():
        layers = [layout.get_info(index) for index in layout.layer_indexes() if not cell.bbox(index).empty()]
        if layers and all(info in metal_layers for info in layers):
            via_cells.add(cell.cell_index())
    named = {}
    unnamed = collections.Counter()
    placed = 0
    for cell in layout.each_cell():
        if cell.cell_index() in via_cells or cell.cell_index() == top.cell_index():
            continue
        for parent in cell.each_parent_inst():
            if parent.parent_cell_index() != top.cell_index():
                continue
            instance = parent.child_inst()
            array = instance.cell_inst
            place = array.cplx_trans if array.is_complex() else array.trans.to_dtype(layout.dbu)
            key = (cell.name, str(place))
            if array.is_regular_array():
                key += (str(array.a), str(array.b), array.na, array.nb)
            placed += 1
            name = None
            if instance.prop_id:
                values = [str(value) for _, value in layout.properties(instance.prop_id)]
                name = values[0] if len(values) == 1 else repr(values)
            if name is None or name in named:
                unnamed[key] += 1
            else:
                named[name] = key
    return named, unnamed, top.child_instances() - placed


# DEF orientations as KLayout's rotation codes (R0 to R270, then M0 to M135)
ORIENTATIONS = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FW": 5, "FN": 6, "FE": 7}


def read_def_components(path):
    """Design name, distance units and placed components of a DEF file, the last as name: (master, x, y, orient)
    in DEF units. Reading stops at the end of the COMPONENTS section."""
    design = None
    units = None
    components = {}
    unplaced = 0
    tokens = []
    inside = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                if stripped.startswith("DESIGN "):
                    design = stripped.split()[1]
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("COMPONENTS "):
                    inside = True
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            if not stripped or stripped.startswith("#"):
                continue
            tokens.extend(stripped.replace(";", " ; ").split())
            while ";" in tokens:
                end = tokens.index(";")
                statement, tokens = tokens[:end], tokens[end + 1:]
                if len(statement) < 3 or statement[0] != "-":
                    raise ValueError("%s: unreadable component %s" % (path, " ".join(statement)))
                name, master = statement[1], statement[2]
                if name in components:
                    raise ValueError("%s: component %s twice" % (path, name))
                place = None
                for index, token in enumerate(statement):
                    if token in ("PLACED", "FIXED", "COVER"):
                        point = statement[index + 1:index + 6]
                        if len(point) < 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTATIONS:
                            raise ValueError("%s: unreadable placement of %s" % (path, name))
                        place = (int(point[1]), int(point[2]), point[4])
                if place is None:
                    unplaced += 1
                    continue
                components[name] = (master,) + place
        else:
            raise ValueError("%s has no complete COMPONENTS section" % path)
    if design is None or units is None:
        raise ValueError("%s has no DESIGN or UNITS line before its components" % path)
    return design, units, components, unplaced


def read_lef_sizes(paths):
    """Width and height in um of every macro of the LEF files."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                # DEF places the lower-left corner of the oriented outline. An ORIGIN or FOREIGN offset would shift
                # the GDS cell against it, and the kit has none, so such a macro is refused.
                elif words[0] == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
                    raise ValueError("%s: macro %s has ORIGIN %s %s" % (path, macro, words[1], words[2]))
                elif words[0] == "FOREIGN" and len(words) >= 4 and (float(words[2]), float(words[3])) != (0.0, 0.0):
                    raise ValueError("%s: macro %s has FOREIGN offset %s %s" % (path, macro, words[2], words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not sizes:
        raise ValueError("no macro sizes in %s" % " ".join(paths))
    return sizes


def vt_twin(master, suffixes):
    """The master's name without its Vt suffix and the suffix, or None for a cell without one."""
    for suffix in sorted(suffixes, key=len, reverse=True):
        if master.endswith(suffix):
            return master[:-len(suffix)], suffix
    return None


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def placed_components(layout, top, components, sizes, units, metal_layers):
    """Match the top cell's references to the DEF's components by master, orientation and origin. Returns the
    outline of each component in database units, the number matched and a list of faults. References of via cells,
    whose shapes all lie on metal and via layers, are only counted."""
    faults = []
    expected = {}
    outlines = {}
    scale = 1.0 / (units * layout.dbu)
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            faults.append("no LEF size for %s of %s" % (master, name))
            continue
        width, height = (int(round(value / layout.dbu)) for value in sizes[master])
        code = ORIENTATIONS[orient]
        rotation = db.Trans(code % 4, code >= 4, 0, 0)
        oriented = rotation * db.Box(0, 0, width, height)
        origin = db.Point(int(round(x * scale)), int(round(y * scale)))
        key = (master, ORIENTATIONS[orient], origin.x - oriented.left, origin.y - oriented.bottom)
        if key in expected:
            faults.append("%s and %s lie on each other" % (expected[key], name))
        expected[key] = name
        outlines[name] = oriented.moved(origin - oriented.p1)
    masters = {master for master, _, _, _ in components.values()}
    via_cells = set()
    for cell in layout.each_cell():
        layers = [layout.get_info(index) for index in layout.layer_indexes() if not cell.bbox(index).empty()]
        if cell.name not in masters and layers and all(info in metal_layers for info in layers):
            via_cells.add(cell.cell_index())
    cell_names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    found = set()
    others = 0
    for instance in top.each_inst():
        if instance.cell_index in via_cells:
            others += 1
            continue
        cell_name = cell_names[instance.cell_index]
        array = instance.cell_inst
        name = None
        if not array.is_complex() and not array.is_regular_array():
            trans = array.trans
            name = expected.get((cell_name, trans.rot, trans.disp.x, trans.disp.y))
        if name is None or name in found:
            faults.append("%s at %s matches no component" % (cell_name, array.trans.to_dtype(layout.dbu)))
            continue
        found.add(name)
        if instance.prop_id:
            values = [str(value) for _, value in layout.properties(instance.prop_id)]
            if len(values) == 1 and values[0] not in (name, unescape(name)):
                faults.append("%s at the place of %s is named %s in the GDS" % (cell_name, name, values[0]))
    for name in sorted(set(outlines) - found):
        faults.append("%s (%s) has no reference in the GDS" % (name, components[name][0]))
    return outlines, len(found), faults, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS of the released layout")
    parser.add_argument("after", help="GDS of the changed layout")
    parser.add_argument("--layer-map", required=True,
                        help="KLayout technology file whose LEF/DEF layer map names the layers")
    parser.add_argument("--layer-names", help="KLayout layer properties file, for the layers that the map leaves unnamed")
    parser.add_argument("--report", required=True)
    parser.add_argument("--xor-gds", help="GDS file for the differing shapes")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile-um", type=float, default=60.0)
    parser.add_argument("--mode", choices=("metal", "vt-swap"), default="metal",
                        help="metal: metal and via layers may change and no cell with base layers may move; "
                             "vt-swap: cells may change to a Vt twin in place, and only the Vt implant layers may "
                             "change, inside the swapped cells")
    parser.add_argument("--before-def", help="DEF of the released layout (vt-swap)")
    parser.add_argument("--after-def", help="DEF of the changed layout (vt-swap)")
    parser.add_argument("--lef", action="append", default=[], help="LEF file with macro sizes (vt-swap), repeated")
    parser.add_argument("--swap-list", help="CSV of the swaps that the change must hold exactly, with the columns "
                             "instance, from and to (vt-swap)")
    parser.add_argument("--vt-layers", nargs="+", default=[], metavar="LAYER/DATATYPE",
                        help="Vt implant layers that a swap changes (vt-swap)")
    parser.add_argument("--vt-suffixes", nargs="+", default=["_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R"],
                        help="master name suffixes of the Vt flavours; twins differ in the suffix alone")
    args = parser.parse_args()
    if not 1 <= args.threads <= 4:
        parser.error("--threads must be 1 to 4")
    if args.mode == "vt-swap" and not (args.before_def and args.after_def and args.lef and args.vt_layers):
        parser.error("--mode vt-swap needs --before-def, --after-def, --lef and --vt-layers")

    start = time.time()
    lines = []
    failures = []

    def say(line=""):
        print(line, flush=True)
        lines.append(line)

    def finish(code):
        say("gds_layers: %s in %.0f s" % ("PASS" if code == 0 else "FAIL, " + "; ".join(failures), time.time() - start))
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        sys.exit(code)

    try:
        compare(args, say, failures, finish)
    except Exception as error:
        failures.append("stopped: %s: %s" % (type(error).__name__, error))
        finish(2)


def compare(args, say, failures, finish):
    start = time.time()
    swap_mode = args.mode == "vt-swap"

    # Layer names
    try:
        layer_map = read_layer_map(args.layer_map)
        layer_names = read_layer_properties(args.layer_names) if args.layer_names else {}
        vt_keys = set()
        for text in args.vt_layers:
            layer, _, datatype = text.partition("/")
            vt_keys.add((int(layer), int(datatype or 0)))
    except Exception as error:
        failures.append("cannot read the layer names: %s" % error)
        finish(2)
    metal_keys = {key for key, name in layer_map.items() if METAL_NAME.match(name)}
    metal_layers = {db.LayerInfo(*key) for key in metal_keys}

    # Files and top cells
    if swap_mode:
        say("mode:   %s" % args.mode)
    say("before: %s" % args.before)
    say("after:  %s" % args.after)
    layouts = []
    for path in (args.before, args.after):
        try:
            layouts.append(load(path))
        except Exception as error:
            failures.append("cannot read %s: %s" % (path, error))
            finish(2)
    (before, before_top), (after, after_top) = layouts
    say("read in %.0f s" % (time.time() - start))
    if before.dbu != after.dbu:
        failures.append("database units differ, %g and %g um" % (before.dbu, after.dbu))
        finish(1)
    for what, first, second in (("top cell", before_top.name, after_top.name),
                                ("top cell box", str(before_top.dbbox()), str(after_top.dbbox()))):
        say("%-13s %s%s" % (what + ":", first, "" if first == second else ", after: " + second))
        if first != second:
            failures.append("%s differs" % what)

    if swap_mode:
        swap_outlines = compare_swaps(args, say, failures, finish, (before, before_top), (after, after_top),
                                      metal_layers)
    else:
        compare_placements(say, failures, (before, before_top), (after, after_top), metal_layers)

    # Flat XOR of every layer, tile by tile
    infos = {}
    for layout in (before, after):
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            infos[(info.layer, info.datatype)] = db.LayerInfo(info.layer, info.datatype)
    keys = sorted(infos)
    present = {key: {(True, True): "both", (True, False): "before", (False, True): "after"}[
        (before.find_layer(infos[key]) is not None, after.find_layer(infos[key]) is not None)] for key in keys}
    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.dbu = before.dbu
    processor.tile_size(args.tile_um, args.tile_um)
    results = {}
    script = []
    for number, key in enumerate(keys):
        processor.input("a%d" % number, before, before_top.cell_index(), before.layer(infos[key]))
        processor.input("b%d" % number, after, after_top.cell_index(), after.layer(infos[key]))
        results[key] = db.Region()
        processor.output("x%d" % number, results[key])
        script.append("_output(x%d, a%d ^ b%d);" % (number, number, number))
    processor.queue("\n".join(script))
    xor_start = time.time()
    try:
        processor.execute("XOR of %d layers" % len(keys))
    except Exception as error:
        failures.append("the XOR stopped: %s" % error)
        finish(1)
    say()
    say("XOR of %d layers in %.0f s, %d threads, %g um tiles" % (
        len(keys), time.time() - xor_start, args.threads, args.tile_um))
    if swap_mode:
        missing = sorted(vt_keys - set(keys))
        if missing:
            failures.append("no shapes on the Vt layers %s" % " ".join("%d/%d" % key for key in missing))

    # Table
    with_texts = text_layers(before) | text_layers(after)
    step = time.time()
    say()
    row = "%-9s %-16s %-6s %-8s %11s %13s %10s  %s"
    if swap_mode:
        say(row % ("layer", "name", "class", "present", "XOR shapes", "XOR area um2", "texts off", "result")
            + "  (area outside the swapped cells)")
    else:
        say(row % ("layer", "name", "class", "present", "XOR shapes", "XOR area um2", "texts off", "result"))
    differing = []
    base_differing = []
    xor_layout = None
    if args.xor_gds:
        xor_layout = db.Layout()
        xor_layout.dbu = before.dbu
        xor_top = xor_layout.create_cell(before_top.name + "_xor")
    for key in keys:
        info = infos[key]
        name = layer_map.get(key) or layer_names.get(key) or "-"
        metal = key in metal_keys
        kind = "vt" if swap_mode and key in vt_keys else "metal" if metal else "base"
        try:
            region = results[key].merged()
            shapes = region.count()
            area = region.area() * before.dbu * before.dbu
            text_changes = 0
            if key in with_texts:
                text_before = texts(before, before_top, before.layer(info))
                text_after = texts(after, after_top, after.layer(info))
                # The kit's LVT and SLVT cells repeat some pin labels at the same point where the RVT twin has
                # one, so a swap compares distinct labels only.
                if swap_mode:
                    text_changes = len(set(text_before) ^ set(text_after))
                else:
                    text_changes = sum(((text_before - text_after) + (text_after - text_before)).values())
            outside = region - swap_outlines if kind == "vt" and shapes else db.Region()
        except Exception as error:
            say(row % ("%d/%d" % key, name, kind, present[key], "-", "-", "-", "unreadable: %s" % error))
            failures.append("layer %d/%d cannot be compared" % key)
            continue
        if shapes == 0 and text_changes == 0:
            result = "same"
        elif kind == "vt" and text_changes == 0 and outside.is_empty():
            result = "differs, swapped cells"
            differing.append("%d/%d %s" % (key + (name,)))
        elif kind == "vt":
            result = "DIFFERS outside the swapped cells, %.3f um2" % (outside.area() * before.dbu * before.dbu)
            differing.append("%d/%d %s" % (key + (name,)))
            base_differing.append("%d/%d" % key)
        elif swap_mode:
            result = "DIFFERS, %s layer" % kind
            differing.append("%d/%d %s" % (key + (name,)))
            base_differing.append("%d/%d" % key)
        elif metal:
            result = "differs, metal"
            differing.append("%d/%d %s" % (key + (name,)))
        else:
            result = "DIFFERS, base layer"
            differing.append("%d/%d %s" % (key + (name,)))
            base_differing.append("%d/%d" % key)
        say(row % ("%d/%d" % key, name, kind, present[key], shapes, "%.3f" % area, text_changes, result))
        if xor_layout is not None and shapes:
            xor_top.shapes(xor_layout.layer(info)).insert(region)
    say()
    say("shapes counted and texts of %d layers compared in %.0f s" % (len(with_texts), time.time() - step))
    say("layers that differ: %s" % (", ".join(differing) if differing else "none"))
    if base_differing and swap_mode:
        failures.append("layers differ beyond what a swap may change (%s)" % " ".join(base_differing))
    elif base_differing:
        failures.append("%d base layers differ (%s)" % (len(base_differing), " ".join(base_differing)))
    if xor_layout is not None:
        xor_layout.write(args.xor_gds)
        say("differing shapes in %s" % args.xor_gds)
    finish(1 if failures else 0)


def compare_placements(say, failures, before_pair, after_pair, metal_layers):
    """Named and unnamed placements of the top cells must be equal."""
    # A GDS written from DEF keeps instance names as a property when asked to.
    # Via cells change with the routing and are left to the XOR.
    (before, before_top), (after, after_top) = before_pair, after_pair
    step = time.time()
    before_named, before_unnamed, before_vias = placements(before, before_top, metal_layers)
    after_named, after_unnamed, after_vias = placements(after, after_top, metal_layers)
    changes = []
    for name in sorted(set(before_named) | set(after_named)):
        old, new = before_named.get(name), after_named.get(name)
        if old == new:
            continue
        if old is None:
            changes.append("new %s: %s at %s" % (name, new[0], new[1]))
        elif new is None:
            changes.append("gone %s: %s at %s" % (name, old[0], old[1]))
        else:
            changes.append("moved %s: %s at %s, now %s at %s" % (name, old[0], old[1], new[0], new[1]))
    for word, difference in (("gone", before_unnamed - after_unnamed), ("new", after_unnamed - before_unnamed)):
        for key, count in difference.items():
            changes.append("%s unnamed: %d x %s at %s" % (word, count, key[0], " ".join(str(part) for part in key[1:])))
    say()
    say("placed cells: %d named and %d unnamed before, %d and %d after, compared in %.0f s" % (
        len(before_named), sum(before_unnamed.values()), len(after_named), sum(after_unnamed.values()),
        time.time() - step))
    say("via references: %d before, %d after" % (before_vias, after_vias))
    for change in changes[:20]:
        say("  " + change)
    if len(changes) > 20:
        say("  and %d more" % (len(changes) - 20))
    if changes:
        failures.append("%d placed cells moved, gone or new" % len(changes))


def read_swap_list(path):
    """Swaps of a list with the columns instance, from and to, after any comment lines."""
    with open(path) as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows or not {"instance", "from", "to"} <= set(rows[0]):
        raise ValueError("%s has no rows with the columns instance, from and to" % path)
    swaps = set()
    for row in rows:
        if not row["instance"] or not row["from"] or not row["to"]:
            raise ValueError("incomplete row in %s: %s" % (path, row))
        swap = (row["instance"], row["from"], row["to"])
        if swap in swaps:
            raise ValueError("%s lists %s twice" % (path, row["instance"]))
        swaps.add(swap)
    return swaps


def compare_swaps(args, say, failures, finish, before_pair, after_pair, metal_layers):
    """Pair the components of the two DEF files by instance name, accept a change of master between Vt twins in
    place, and check that each GDS holds exactly its DEF's components. Returns the outlines of the swapped cells."""
    (before, before_top), (after, after_top) = before_pair, after_pair
    step = time.time()
    say("before DEF: %s" % args.before_def)
    say("after DEF:  %s" % args.after_def)
    try:
        sizes = read_lef_sizes(args.lef)
        before_design, before_units, before_components, before_unplaced = read_def_components(args.before_def)
        after_design, after_units, after_components, after_unplaced = read_def_components(args.after_def)
    except Exception as error:
        failures.append("cannot read the DEF or LEF files: %s" % error)
        finish(2)
    for what, top, design in (("before", before_top, before_design), ("after", after_top, after_design)):
        if design != top.name:
            failures.append("the %s DEF is of %s, its GDS of %s" % (what, design, top.name))
    if before_unplaced or after_unplaced:
        failures.append("unplaced components, %d before and %d after" % (before_unplaced, after_unplaced))

    # Pairs by instance name
    changes = []
    swaps = []
    for name in sorted(set(before_components) | set(after_components)):
        old, new = before_components.get(name), after_components.get(name)
        if old is None:
            changes.append("new %s: %s at (%d %d) %s" % ((name,) + new))
            continue
        if new is None:
            changes.append("gone %s: %s at (%d %d) %s" % ((name,) + old))
            continue
        old_place = (old[1] / before_units, old[2] / before_units, old[3])
        new_place = (new[1] / after_units, new[2] / after_units, new[3])
        if old_place != new_place:
            changes.append("moved %s: %s at (%g %g) %s, now %s at (%g %g) %s" % ((name, old[0]) + old_place
                                                                               + (new[0],) + new_place))
            continue
        if old[0] == new[0]:
            continue
        old_twin, new_twin = vt_twin(old[0], args.vt_suffixes), vt_twin(new[0], args.vt_suffixes)
        if old_twin is None or new_twin is None or old_twin[0] != new_twin[0]:
            changes.append("changed %s: %s, now %s, which is no Vt twin" % (name, old[0], new[0]))
        elif sizes.get(old[0]) is None or sizes.get(old[0]) != sizes.get(new[0]):
            changes.append("changed %s: %s, now %s, of another size (%s and %s)" % (
                name, old[0], new[0], sizes.get(old[0]), sizes.get(new[0])))
        else:
            swaps.append((name, old[0], new[0], old_twin[1], new_twin[1]))
    say()
    say("components: %d before, %d after, paired by name in %.0f s" % (
        len(before_components), len(after_components), time.time() - step))
    kinds = collections.Counter((swap[3].split("_")[-1], swap[4].split("_")[-1]) for swap in swaps)
    say("Vt swaps: %d%s" % (len(swaps), "".join(", %d %s to %s" % (count, old, new)
                                                 for (old, new), count in sorted(kinds.items()))))
    for name, old, new, _, _ in swaps[:10]:
        say("  swapped %s: %s, now %s" % (name, old, new))
    if len(swaps) > 10:
        say("  and %d more" % (len(swaps) - 10))
    for change in changes[:20]:
        say("  " + change)
    if len(changes) > 20:
        say("  and %d more" % (len(changes) - 20))
    if changes:
        failures.append("%d components moved, gone, new or changed to other than a Vt twin" % len(changes))

    # The swaps against the list that the stage applied
    if args.swap_list:
        try:
            listed = read_swap_list(args.swap_list)
        except Exception as error:
            failures.append("cannot read the swap list: %s" % error)
            finish(2)
        found = set((name, old, new) for name, old, new, _, _ in swaps)
        missing = sorted(listed - found)
        extra = sorted(found - listed)
        say("swap list %s: %d swaps listed, %d in the layouts, %d listed but not made, %d made but not listed" % (
            args.swap_list, len(listed), len(found), len(missing), len(extra)))
        for name, old, new in missing[:10]:
            say("  not made: %s %s to %s" % (name, old, new))
        for name, old, new in extra[:10]:
            say("  not listed: %s %s to %s" % (name, old, new))
        if missing or extra:
            failures.append("the swaps differ from %s: %d listed but not made, %d made but not listed" % (
                args.swap_list, len(missing), len(extra)))

    # References of the GDS files against their DEF
    step = time.time()
    outlines = {}
    for what, (layout, top), components, units in (("before", before_pair, before_components, before_units),
                                                   ("after", after_pair, after_components, after_units)):
        placed, matched, faults, others = placed_components(layout, top, components, sizes, units, metal_layers)
        say("%s GDS: %d of %d components found at their DEF place, %d other references (vias)" % (
            what, matched, len(components), others))
        for fault in faults[:20]:
            say("  " + fault)
        if len(faults) > 20:
            say("  and %d more" % (len(faults) - 20))
        if faults:
            failures.append("%d references of the %s GDS disagree with its DEF" % (len(faults), what))
        outlines[what] = placed
    say("references matched in %.0f s" % (time.time() - step))
    region = db.Region()
    for name, _, _, _, _ in swaps:
        for what in ("before", "after"):
            if name in outlines[what]:
                region.insert(outlines[what][name])
    return region.merged()


if __name__ == "__main__":
    main()
