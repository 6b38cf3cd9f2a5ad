import sys

import klayout.db as db
import klayout.lay as lay

COLORS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
          0xe377c2, 0x7f7f7f, 0xbcbd22, 0x17becf, 0x393b79, 0xad494a]


def main(boxes_path, image_path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bergamot_rdo")
    layers = {}
    sums = {}
    scale = 1.0
    with open(boxes_path) as handle:
        for line in handle:
            kind, name, x0, y0, x1, y1, *rest = line.rstrip("\n").split("\t")
            if kind == "die":
                scale = 1000.0 / float(rest[0])
            if kind not in layers:
                layers[kind] = layout.layer(len(layers) + 1, 0, kind)
            box = db.Box(*(round(float(v) * scale) for v in (x0, y0, x1, y1)))
            top.shapes(layers[kind]).insert(box)
            if kind not in ("die", "pin", "tap", "macro", "top"):
                total = sums.setdefault(kind, [0, 0, 0])
                total[0] += box.center().x
                total[1] += box.center().y
                total[2] += 1

    # Unit names at the centroid of their cells
    labels = layout.layer(100, 0, "labels")
    for kind, (x, y, count) in sums.items():
        text = db.Text(kind.removeprefix("u_"), db.Trans(db.Point(x // count, y // count)))
        text.size = 4000
        top.shapes(labels).insert(text)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "4")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-font", "0")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    ordered = sorted(layers.items(), key=lambda item: item[1])
    for number, (kind, layer_index) in enumerate(ordered):
        info = db.LayerInfo(layer_index + 1, 0, kind)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/0@1"
        properties.name = kind
        color = {"die": 0x000000, "macro": 0x606060, "tap": 0xd0d0d0, "pin": 0xff0000}.get(
            kind, COLORS[number % len(COLORS)])
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 1 if kind == "die" else 0
        view.insert_layer(view.end_layers(), properties)
    properties = lay.LayerPropertiesNode()
    properties.source = "100/0@1"
    properties.name = "labels"
    view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(image_path, 1600, 1100)
    print("legend:", ", ".join(kind for kind, _ in ordered))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
