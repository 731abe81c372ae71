#!/usr/bin/env python3
"""Compare two GDS files layer by layer, for a change that may touch metal and vias only."""
import argparse
import collections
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
    args = parser.parse_args()
    if not 1 <= args.threads <= 4:
        parser.error("--threads must be 1 to 4")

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

    # Layer names
    layer_map = read_layer_map(args.layer_map)
    layer_names = read_layer_properties(args.layer_names) if args.layer_names else {}
    metal_keys = {key for key, name in layer_map.items() if METAL_NAME.match(name)}
    metal_layers = {db.LayerInfo(*key) for key in metal_keys}

    # Files and top cells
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

    # Placements of the top cell's references
    # A GDS written from DEF keeps instance names as a property when asked to.
    # Via cells change with the routing and are left to the XOR.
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

    # Table
    with_texts = text_layers(before) | text_layers(after)
    step = time.time()
    say()
    row = "%-9s %-16s %-6s %-8s %11s %13s %10s  %s"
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
        try:
            region = results[key].merged()
            shapes = region.count()
            area = region.area() * before.dbu * before.dbu
            text_changes = 0
            if key in with_texts:
                text_before = texts(before, before_top, before.layer(info))
                text_after = texts(after, after_top, after.layer(info))
                text_changes = sum(((text_before - text_after) + (text_after - text_before)).values())
        except Exception as error:
            say(row % ("%d/%d" % key, name, "metal" if metal else "base", present[key], "-", "-", "-",
                       "unreadable: %s" % error))
            failures.append("layer %d/%d cannot be compared" % key)
            continue
        if shapes == 0 and text_changes == 0:
            result = "same"
        elif metal:
            result = "differs, metal"
            differing.append("%d/%d %s" % (key + (name,)))
        else:
            result = "DIFFERS, base layer"
            differing.append("%d/%d %s" % (key + (name,)))
            base_differing.append("%d/%d" % key)
        say(row % ("%d/%d" % key, name, "metal" if metal else "base", present[key], shapes, "%.3f" % area,
                   text_changes, result))
        if xor_layout is not None and shapes:
            xor_top.shapes(xor_layout.layer(info)).insert(region)
    say()
    say("shapes counted and texts of %d layers compared in %.0f s" % (len(with_texts), time.time() - step))
    say("layers that differ: %s" % (", ".join(differing) if differing else "none"))
    if base_differing:
        failures.append("%d base layers differ (%s)" % (len(base_differing), " ".join(base_differing)))
    if xor_layout is not None:
        xor_layout.write(args.xor_gds)
        say("differing shapes in %s" % args.xor_gds)
    finish(1 if failures else 0)


if __name__ == "__main__":
    main()
