#!/usr/bin/env python3
"""Read a GDS view in KLayout and list its top cell, cells, pin shapes and labels."""

import re
import sys

import klayout.db as db


def layer_map(technology):
    """{(layer, datatype): (metal, kind)} of the pin and label layers in the platform's KLayout technology."""
    with open(technology) as handle:
        text = handle.read()
    found = {}
    for metal, kind, layer, datatype in re.findall(r"'(\w+)\.(PIN|LABEL) : (\d+)/(\d+)'", text):
        found[(int(layer), int(datatype))] = (metal, kind.lower())
    if not found:
        sys.exit(f"views_gds: no pin or label layers in {technology}")
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: views_gds.py GDS TECHNOLOGY OUT")
    gds, technology, out = sys.argv[1:]
    pin_layers = layer_map(technology)
    layout = db.Layout()
    layout.read(gds)
    scale = layout.dbu
    lines = []
    for top in layout.top_cells():
        lines.append(f"top\t{top.name}")

    # Cells, and how many shapes each draws
    for cell in layout.each_cell():
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        lines.append(f"cell\t{cell.name}\t{shapes}\t{cell.child_cells()}")

    # Pin shapes and labels of the top cell
    top = layout.top_cells()[0] if layout.top_cells() else None
    for layer in layout.layer_indexes() if top is not None else []:
        info = layout.get_info(layer)
        if (info.layer, info.datatype) not in pin_layers:
            continue
        metal, kind = pin_layers[(info.layer, info.datatype)]
        for shape in top.shapes(layer).each():
            if shape.is_text():
                text = shape.text
                lines.append(f"label\t{text.string}\t{metal}\t{kind}\t{text.x * scale:.4f}\t{text.y * scale:.4f}")
            elif kind == "pin":
                box = shape.bbox()
                lines.append(f"pin_shape\t{metal}\t{box.left * scale:.4f}\t{box.bottom * scale:.4f}\t"
                             f"{box.right * scale:.4f}\t{box.top * scale:.4f}")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"views_gds: {gds} read, {len(lines)} lines written to {out}")


if __name__ == "__main__":
    main()
