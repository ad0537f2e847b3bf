#!/usr/bin/env python3
# Picture of a level's spare clusters over its logic

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, __import__("os").path.dirname(__file__))
import spare_check  # noqa: E402

LAYERS = {
    "outline": (1, "#000000", 1),
    "macro": (2, "#606060", 5),
    "logic": (3, "#8fd19e", 0),
    "reach": (4, "#f0a030", 1),
    "spare": (5, "#e00000", 0),
}


def main():
    parser = argparse.ArgumentParser(description="Picture of the spare clusters over the logic")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--radius", type=float, required=True)
    parser.add_argument("--prefix", default="spare")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    macros = spare_check.read_lefs(args.lefs)
    cells, _, _ = spare_check.read_def(args.def_file)
    with open(args.def_file) as stream:
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stream.read(), re.M)
    if not die:
        raise ValueError(f"{args.def_file}: no die area")

    # Draw in nanometres
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    index = {name: layout.layer(number, 0) for name, (number, _, _) in LAYERS.items()}
    box = [int(value) for value in die.groups()]
    top.shapes(index["outline"]).insert(db.Box(*box))

    member = re.compile(rf"^{re.escape(args.prefix)}_(\d+)_\w+$")
    clusters = {}
    for name, (master, x, y, orient) in cells.items():
        width, height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        shape = db.Box(round(x * 1000), round(y * 1000), round((x + width) * 1000), round((y + height) * 1000))
        found = member.match(name)
        if found:
            clusters.setdefault(found.group(1), []).append((x + width / 2, y + height / 2))
            continue
        if spare_check.PHYSICAL.match(master):
            continue
        kind = "macro" if spare_check.MACRO.match(master) else "logic"
        top.shapes(index[kind]).insert(shape)

    # Mark each cluster and the reach of the distance limit around it
    radius = round(args.radius * 1000)
    mark = 2000
    for points in clusters.values():
        x = round(1000 * sum(point[0] for point in points) / len(points))
        y = round(1000 * sum(point[1] for point in points) / len(points))
        top.shapes(index["spare"]).insert(db.Box(x - mark, y - mark, x + mark, y + mark))
        diamond = [db.Point(x - radius, y), db.Point(x, y + radius), db.Point(x + radius, y), db.Point(x, y - radius)]
        top.shapes(index["reach"]).insert(db.Path(diamond + [diamond[0]], 150))
    print(f"spare_picture: {len(clusters)} clusters marked in {args.def_file}", flush=True)

    view = lay.LayoutView()
    number = view.create_layout(True)
    view.cellview(number).layout().assign(layout)
    view.select_cell(view.cellview(number).layout().cell("spares").cell_index(), number)
    for name, (layer, colour, dither) in LAYERS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/0@{number + 1}"
        properties.fill_color = properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = dither
        properties.width = 2 if name == "reach" else 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_box(db.DBox(box[0] / 1000, box[1] / 1000, box[2] / 1000, box[3] / 1000))
    height = round(args.width * (box[3] - box[1]) / (box[2] - box[0]))
    view.save_image(args.png, args.width, height)
    print(f"spare_picture: wrote {args.png}", flush=True)


if __name__ == "__main__":
    main()
