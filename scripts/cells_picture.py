#!/usr/bin/env python3
"""Picture of a placed DEF: macros, standard cells, the cells named in a file in a colour of their own, and the wires
of named nets."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF files with the cells' sizes")
    parser.add_argument("--highlight", required=True, help="file of cell names, one a line")
    parser.add_argument("--second", help="file of cell names marked in a second colour")
    parser.add_argument("--nets", help="file of net names whose routed wires are drawn")
    parser.add_argument("--zoom", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"), help="area shown, in um")
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    sizes = {}
    macros = set()
    for path in args.lef:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                macros.add(name)
    wanted = set(line.strip() for line in open(args.highlight) if line.strip())
    second = set(line.strip() for line in open(args.second) if line.strip()) if args.second else set()

    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    component = re.compile(r"- (\S+) (\S+)(?:.*?)\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.S)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0)
              for number, kind in enumerate(("outline", "macro", "cell", "marked", "second", "wire"), 1)}
    top.shapes(layers["outline"]).insert(db.DBox(*die))
    found = set()
    for entry in section.split(";"):
        match = component.search(entry)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(x) / units, float(y) / units
        name = name.replace("\\", "")
        kind = "macro" if master in macros else ("marked" if name in wanted else
                                                 ("second" if name in second else "cell"))
        if kind in ("marked", "second"):
            found.add(name)
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
    missing = (wanted | second) - found
    if missing:
        sys.exit("cells_picture: %d named cells are not in the DEF, e.g. %s" % (len(missing), sorted(missing)[0]))

    # Routed wires of the named nets, as segments between the points of each ROUTED or NEW statement
    nets = set(line.strip() for line in open(args.nets) if line.strip()) if args.nets else set()
    drawn = set()
    if nets:
        net_section = text[text.index("\nNETS"):text.index("\nEND NETS")]
        point = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
        for entry in net_section.split(";"):
            header = re.match(r"\s*- (\S+)", entry)
            if not header or header.group(1).replace("\\", "") not in nets:
                continue
            drawn.add(header.group(1).replace("\\", ""))
            for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
                last = None
                for x, y in point.findall(statement):
                    x = float(x) / units if x != "*" else last[0]
                    y = float(y) / units if y != "*" else last[1]
                    if last is not None and (x, y) != last:
                        top.shapes(layers["wire"]).insert(db.DPath([db.DPoint(*last), db.DPoint(x, y)], 0.4))
                    last = (x, y)
        if nets - drawn:
            sys.exit("cells_picture: %d named nets are not in the DEF, e.g. %s" % (len(nets - drawn), sorted(nets - drawn)[0]))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    # The last layer in the list is drawn on top
    styles = (("outline", 0x000000, 0xffffff), ("macro", 0x8fa3bf, 0x8fa3bf), ("cell", 0xd0d0d0, 0xd0d0d0),
              ("wire", 0x1f4fd6, 0x1f4fd6), ("marked", 0xd62728, 0xd62728), ("second", 0x1f4fd6, 0x1f4fd6))
    for kind, frame, fill in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0" % (list(layers).index(kind) + 1)
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = 0
        properties.width = 2 if kind in ("marked", "second") else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    area = args.zoom if args.zoom else die
    view.zoom_box(db.DBox(*area).enlarged(2, 2))
    height = int(args.width * (area[3] - area[1]) / (area[2] - area[0]))
    view.save_image(args.image, args.width, height)
    print("cells_picture: %d of %d named cells marked, wires of %d nets" % (len(found), len(wanted | second), len(drawn)))


if __name__ == "__main__":
    main()
