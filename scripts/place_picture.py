"""Draw the boxes written by place_picture.tcl as a PNG.

Usage: place_picture.py BOXES_TSV PNG
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH, HEIGHT = 1200, 800
LINE = 24
TICK = 6

UNIT_COLORS = [0x4e79a7, 0xf28e2b, 0x59a14f, 0xb07aa1, 0xedc948, 0x76b7b2,
               0x9c755f, 0xff9da7, 0x6a51a3, 0xa0cbe8, 0x8cd17d, 0xd4a6c8]
TOP_COLOR = 0xc8c8c8
CLOCK_COLOR = 0xd00000
MACRO_COLOR = 0x202020
DIE_COLOR = 0x909090
TEXT_COLOR = 0x000000
EDGE_COLORS = {"west": 0x1f4e9c, "east": 0x2e7d32, "north": 0x7b1fa2, "south": 0xb35900}


def fail(message):
    sys.exit(f"place_picture: {message}")


def new_view(layout, layers):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for name, layer_index, color, fill, width in layers:
        info = layout.get_info(layer_index)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.name = name
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0 if fill else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    return view


def text_pixels(text):
    """Return the text as boxes of one unit a pixel, in the view's own font.

    The view's font is a bitmap that it neither scales nor turns, and the
    vector font has capitals only. Each text is drawn once on its own and
    its pixels are placed in the picture as boxes.
    """
    width, height = 15 * len(text) + 20, 40
    layout = db.Layout()
    cell = layout.create_cell("text")
    cell.shapes(layout.layer(1, 0)).insert(db.DText(text, db.DTrans()))
    cell.shapes(layout.layer(2, 0)).insert(db.DBox(-2, -2, width - 2, height - 2))
    view = new_view(layout, [("text", layout.layer(1, 0), 0x000000, True, 1)])

    # The view draws a text only if its origin is in the picture and the
    # cell, which a text alone does not give, has a box; the origin's dot is
    # cut off below.
    image = view.get_pixels_with_options(width, height, 1, 1, 0.5, db.DBox(-2, -2, width - 2, height - 2))
    region = db.Region()
    for row in range(height - 6):
        start = None
        for column in range(width + 1):
            dark = column < width and (image.pixel(column, row) & 0xff) < 128
            if dark and start is None:
                start = column
            elif not dark and start is not None:
                region.insert(db.Box(start, height - 1 - row, column, height - row))
                start = None
    return region.merged()


def main(boxes_path, image_path):
    # READ BOXES
    if not os.path.isfile(boxes_path):
        fail(f"cannot read {boxes_path}")
    records = {}
    block_name, database = "block", ""
    die = None
    with open(boxes_path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "database":
                block_name, database = fields[1], fields[2]
                continue
            values = [float(value) for value in fields[2:6]]
            if fields[0] == "die":
                per_micron = float(fields[6])
                die = db.DBox(*(value / per_micron for value in values))
                continue
            records.setdefault(fields[0], []).append((fields[1], values))
    units = sorted(kind for kind in records
                   if kind not in ("top", "macro", "pin", "clock", "tree", "trunk"))
    if die is None or die.empty() or not units:
        fail(f"no die or no placed cells in {boxes_path}")
    for kind, items in records.items():
        microns = [(name, [value / per_micron for value in values]) for name, values in items]
        if kind == "trunk":
            records[kind] = [(name, [db.DPoint(*values[:2]), db.DPoint(*values[2:])])
                             for name, values in microns]
        else:
            records[kind] = [(name, db.DBox(*values)) for name, values in microns]
    cell_count = sum(len(records[kind]) for kind in units + ["top"] if kind in records)

    # PIN GROUPS
    # Names that differ only in their last word form a group, and a group's
    # pins more than 10 um apart along the edge are labelled apart.
    pin_edges = []
    groups = {}
    for name, pin in records.get("pin", []):
        x, y = pin.center().x, pin.center().y
        distances = {"west": x - die.left, "east": die.right - x,
                     "south": y - die.bottom, "north": die.top - y}
        edge = min(distances, key=distances.get)
        pin_edges.append((edge, x, y))
        base = name.split("[")[0]
        group = base.rsplit("_", 1)[0]
        groups.setdefault((edge, group), []).append((x if edge in ("north", "south") else y, base))

    edge_labels = {edge: [] for edge in EDGE_COLORS}
    for (edge, group), pins in groups.items():
        pins.sort()
        cluster = [pins[0]]
        for pin in pins[1:] + [None]:
            if pin is not None and pin[0] - cluster[-1][0] <= 10:
                cluster.append(pin)
                continue
            bases = {base for _, base in cluster}
            text = f"{group}_*" if len(bases) > 1 else bases.pop()
            pixels = text_pixels(text)
            size = pixels.bbox().width() + 16 if edge in ("north", "south") else LINE
            edge_labels[edge].append(((cluster[0][0] + cluster[-1][0]) / 2, size, pixels, text))
            cluster = [pin]

    # MACRO NAMES
    # Inside each macro goes the part of its name that differs from the
    # others; the legend gives the shared part.
    macros = records.get("macro", [])
    parts = [name.split("/") for name, _ in macros]
    shared_head = shared_tail = 0
    if len(parts) > 1:
        shared_head = len(os.path.commonprefix(parts))
        shared_tail = len(os.path.commonprefix([part[::-1] for part in parts]))
    if any(len(part) <= shared_head + shared_tail for part in parts):
        shared_head = shared_tail = 0
    macro_names = ["/".join(part[shared_head:len(part) - shared_tail]) for part in parts]
    macro_legend = "macro"
    if shared_head or shared_tail:
        shared = parts[0][:shared_head] + ["*"] + parts[0][len(parts[0]) - shared_tail:]
        macro_legend += " " + "/".join(shared)

    # LEGEND ROWS
    entries = [(kind, "box") for kind in units]
    entries += [("top-level buffers", "box"), (macro_legend, "outline"),
                ("clock trunk", "line"), ("clock buffer or gate", "dot")]
    legend = [[]]
    row_width = 0
    for text, style in entries:
        pixels = text_pixels(text)
        width = 14 + 10 + pixels.bbox().width() + 24
        if row_width + width > WIDTH - 20:
            legend.append([])
            row_width = 0
        legend[-1].append((text, style, pixels, row_width))
        row_width += width

    # CANVAS
    # Margins are in pixels of the final image; the die takes the rest.
    reference = text_pixels("Mg").bbox()
    text_height = reference.height()
    side = TICK + 4 + 10
    margin_left = side + max([label[2].bbox().width() for label in edge_labels["west"]], default=0)
    margin_right = side + max([label[2].bbox().width() for label in edge_labels["east"]], default=0)
    margin_top = LINE + 10 + (TICK + 4 + text_height if edge_labels["north"] else 0)
    margin_bottom = len(legend) * LINE + 10 + (TICK + 4 + text_height if edge_labels["south"] else 0)
    scale = min((WIDTH - margin_left - margin_right) / die.width(),
                (HEIGHT - margin_top - margin_bottom) / die.height())
    pixel = 1.0 / scale
    spare_x = WIDTH - margin_left - margin_right - die.width() * scale
    spare_y = HEIGHT - margin_top - margin_bottom - die.height() * scale
    left = die.left - (margin_left + spare_x / 2) * pixel
    bottom = die.bottom - (margin_bottom + spare_y / 2) * pixel
    canvas = db.DBox(left, bottom, left + WIDTH * pixel, bottom + HEIGHT * pixel)

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(block_name)
    layers = []

    def layer(name, color, fill=True, width=1):
        index = layout.layer(len(layers) + 1, 0, name)
        layers.append((name, index, color, fill, width))
        return cell.shapes(index)

    def place(shapes, pixels, x, y, horizontal="left", vertical="center", turn=False):
        """Put text pixels with the given side or center at x, y in microns."""
        ink = pixels.bbox()
        anchor_x = {"left": ink.left, "right": ink.right, "center": ink.center().x}[horizontal]
        anchor_y = {"bottom": reference.bottom, "top": reference.top, "center": reference.center().y}[vertical]
        x = canvas.left + round((x - canvas.left) / pixel) * pixel
        y = canvas.bottom + round((y - canvas.bottom) / pixel) * pixel
        placed = pixels.moved(-anchor_x, -anchor_y)
        if turn:
            placed.transform(db.Trans(db.Trans.R90))
        transform = db.ICplxTrans(pixel / layout.dbu, 0, False, round(x / layout.dbu), round(y / layout.dbu))
        shapes.insert(placed.transformed(transform))

    # LAYERS
    # A layer is drawn over the ones before it.
    die_shapes = layer("die", DIE_COLOR, fill=False)
    unit_shapes = {}
    for number, kind in enumerate(units):
        unit_shapes[kind] = layer(kind, UNIT_COLORS[number % len(UNIT_COLORS)])
    unit_shapes["top"] = layer("top", TOP_COLOR)
    macro_shapes = layer("macro", MACRO_COLOR, fill=False, width=2)
    edge_shapes = {edge: layer(f"pins {edge}", color) for edge, color in EDGE_COLORS.items()}
    trunk_shapes = layer("clock trunk", CLOCK_COLOR)
    text_shapes = layer("text", TEXT_COLOR)

    # CELLS BY UNIT
    die_shapes.insert(die)
    for kind in units + ["top"]:
        for _, box in records.get(kind, []):
            unit_shapes[kind].insert(box)

    # SRAM MACROS
    for (_, outline), name in zip(macros, macro_names):
        macro_shapes.insert(outline)
        place(text_shapes, text_pixels(name), outline.center().x, outline.center().y, "center", "center",
              turn=outline.height() > outline.width())

    # CLOCK TRUNK
    for _, points in records.get("trunk", []):
        trunk_shapes.insert(db.DPath(points, 0.2 * pixel))
    dot = 2 * pixel
    for _, box in records.get("tree", []):
        center = box.center()
        trunk_shapes.insert(db.DPolygon.ellipse(db.DBox(center.x - dot, center.y - dot,
                                                        center.x + dot, center.y + dot), 12))
    for _, box in records.get("clock", []):
        trunk_shapes.insert(box.enlarged(5 * pixel, 5 * pixel))

    # PINS BY EDGE
    tick = TICK * pixel
    for edge, x, y in pin_edges:
        mark = {"west": db.DBox(die.left - tick, y - pixel, die.left, y + pixel),
                "east": db.DBox(die.right, y - pixel, die.right + tick, y + pixel),
                "south": db.DBox(x - pixel, die.bottom - tick, x + pixel, die.bottom),
                "north": db.DBox(x - pixel, die.top, x + pixel, die.top + tick)}[edge]
        edge_shapes[edge].insert(mark)

    # Labels that would overlap are joined into a row that is centered on
    # their pins, in the least squares sense.
    def row_start(row):
        total, start = 0, 0
        for position, size, *_ in row:
            start += position / pixel - total - size / 2
            total += size
        return start / len(row)

    def row_end(row):
        return row_start(row) + sum(size for _, size, *_ in row)

    clock_names = [name for name, _ in records.get("clock", [])]
    offset = tick + 4 * pixel
    for edge, labels in edge_labels.items():
        rows = []
        for label in sorted(labels, key=lambda label: label[0]):
            rows.append([label])
            while len(rows) > 1 and row_end(rows[-2]) > row_start(rows[-1]):
                rows[-2:] = [rows[-2] + rows[-1]]
        placed = []
        for row in rows:
            start = row_start(row)
            for _, size, pixels, text in row:
                placed.append(((start + size / 2) * pixel, pixels, text))
                start += size
        for position, pixels, text in placed:
            shapes = trunk_shapes if text in clock_names else edge_shapes[edge]
            if edge == "west":
                place(shapes, pixels, die.left - offset, position, "right", "center")
            elif edge == "east":
                place(shapes, pixels, die.right + offset, position, "left", "center")
            elif edge == "north":
                place(shapes, pixels, position, die.top + offset, "center", "bottom")
            else:
                place(shapes, pixels, position, die.bottom - offset, "center", "top")

    # TITLE AND LEGEND
    title = (f"{block_name}   {'/'.join(database.split('/')[-2:])}   {cell_count:,} cells   "
             f"{die.width():.1f} x {die.height():.1f} um")
    place(text_shapes, text_pixels(title), canvas.left + 10 * pixel, canvas.top - 6 * pixel, "left", "top")

    swatch = 14 * pixel
    for row, items in enumerate(legend):
        y = canvas.bottom + ((len(legend) - row - 1) * LINE + 6 + LINE / 2) * pixel
        for text, style, pixels, start in items:
            x = canvas.left + (10 + start) * pixel
            if style == "box":
                shapes = unit_shapes.get(text, unit_shapes["top"])
                shapes.insert(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
            elif style == "outline":
                macro_shapes.insert(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
            elif style == "line":
                trunk_shapes.insert(db.DPath([db.DPoint(x, y), db.DPoint(x + swatch, y)], 2 * pixel))
            else:
                trunk_shapes.insert(db.DPolygon.ellipse(db.DBox(x + swatch / 2 - dot, y - dot,
                                                                x + swatch / 2 + dot, y + dot), 12))
            place(text_shapes, pixels, x + swatch + 10 * pixel, y, "left", "center")

    # RENDER
    view = new_view(layout, layers)
    view.save_image_with_options(image_path, WIDTH, HEIGHT, 1, 1, 1, canvas, False)
    print(f"place_picture: {image_path}, {len(units)} units, {len(macros)} macros, "
          f"{len(pin_edges)} pins, {len(records.get('trunk', []))} trunk lines")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
