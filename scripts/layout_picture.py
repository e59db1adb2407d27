#!/usr/bin/env python3
import collections
import fnmatch
import sys

import klayout.db as db
import klayout.lay as lay

# UNITS
# The first matching pattern gives a cell its unit. A cell that matches none
# (most synthesized logic has no hierarchical name) takes the unit of the
# nearest named cell over short signal nets.
UNITS = [
    ("clock control", ["u_ctl_*", "u_mux_*"], 0x000000),
    ("clock tree", ["clkbuf*", "clkload*", "delaybuf*"], 0x707070),
    ("read_metric", ["u_acs.read_metric*"], 0x6a0d5a),
    ("array_*", ["u_acs.array_*"], 0x3b1c8c),
    ("write_metric", ["u_acs.write_metric*"], 0xe85cc8),
    ("store_*", ["u_acs.store_*"], 0x00e0e0),
    ("u_acs", ["u_acs.*"], 0xd62728),
    ("u_bmu", ["u_bmu.*"], 0xf2c12e),
    ("u_slot", ["u_slot.*"], 0xff7f0e),
    ("u_tb", ["u_tb.*"], 0x8c564b),
    ("u_smp", ["u_smp.*"], 0x0b5d1e),
    ("u_disc", ["u_disc.*"], 0x2ca02c),
    ("u_acq", ["u_acq.*"], 0x98df8a),
    ("u_corr", ["u_corr.*"], 0x17a2a2),
    ("FIFOs", ["u_fe2trl.*", "u_trl2h.*", "u_smp_fifo.*"], 0xb8a1d9),
    ("u_pkt", ["u_pkt.*"], 0x1f5fb4),
    ("u_regs", ["u_regs.*"], 0x8ec4ea),
]
FIXED = {"clock tree", "clock control"}
JOINS = {"read_metric": "u_acs", "array_*": "u_acs", "write_metric": "u_acs", "store_*": "u_acs"}
OTHER = ("other logic", 0xd4d4d4)
MACRO = ("macro", 0xbdbdbd)
BLOCKAGE = ("blockage", 0xf3e2b3)
PIN = ("pin", 0x000000)

WIDTH = 900
MARGIN = 6
ROW = 14
COLUMNS = 5


def unit_of(name):
    plain = name.replace("\\", "")
    for unit, patterns, _ in UNITS:
        if any(fnmatch.fnmatchcase(plain, pattern) for pattern in patterns):
            return unit
    return None


def read_boxes(path):
    design = {"blockage": [], "macro": [], "cell": {}, "pin": [], "net": []}
    for line in open(path):
        kind, *fields = line.split()
        if kind == "die":
            design["die"] = db.Box(*map(int, fields))
        elif kind == "blockage":
            design["blockage"].append(db.Box(*map(int, fields)))
        elif kind == "macro":
            design["macro"].append((fields[1], db.Box(*map(int, fields[2:]))))
        elif kind == "cell":
            design["cell"][int(fields[0])] = (fields[1], db.Box(*map(int, fields[2:])))
        elif kind == "pin":
            design["pin"].append(db.Box(*map(int, fields[1:])))
        elif kind == "net":
            design["net"].append([int(value) for value in fields])
    return design


def assign_units(cells, nets):
    units = {}
    for cell, (name, _) in cells.items():
        unit = unit_of(name)
        if unit:
            units[cell] = unit
    named = len(units)

    # Breadth-first from every named cell, so unnamed logic joins the closest unit
    nets_of = collections.defaultdict(list)
    for index, members in enumerate(nets):
        for cell in members:
            nets_of[cell].append(index)
    queue = collections.deque(cell for cell, unit in units.items() if unit not in FIXED)
    while queue:
        cell = queue.popleft()
        unit = JOINS.get(units[cell], units[cell])
        for index in nets_of[cell]:
            for neighbour in nets[index]:
                if neighbour in cells and neighbour not in units:
                    units[neighbour] = unit
                    queue.append(neighbour)

    print(f"{len(cells)} cells: {named} named, {len(units) - named} joined by connection, "
          f"{len(cells) - len(units)} other")
    return units


def add_layer(view, layout, number, colour, frame=None, width=1, hollow=False):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = colour
    node.frame_color = colour if frame is None else frame
    node.dither_pattern = 1 if hollow else 0
    node.width = width
    view.insert_layer(view.end_layers(), node)
    return layout.layer(number, 0)


def main(boxes_path, picture_path):
    design = read_boxes(boxes_path)
    die = design["die"]
    units = assign_units(design["cell"], design["net"])
    scale = (WIDTH - 2 * MARGIN) / die.width()
    pixel = 1 / scale

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")
    cellview = view.cellview(view.create_layout(False))
    layout = cellview.layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    cellview.cell = top

    # LAYERS
    # Later layers are drawn over earlier ones. Labels get a zero frame width,
    # which keeps the viewer from marking each text origin with a dot.
    outline = add_layer(view, layout, 1, 0xffffff, 0x303030, hollow=True)
    blockage = add_layer(view, layout, 2, BLOCKAGE[1])
    layers = {OTHER[0]: add_layer(view, layout, 3, OTHER[1])}
    for index, (unit, _, colour) in reversed(list(enumerate(UNITS))):
        layers[unit] = add_layer(view, layout, 10 + index, colour)
    macro = add_layer(view, layout, 40, MACRO[1], 0x303030)
    pin = add_layer(view, layout, 41, PIN[1])
    label = add_layer(view, layout, 42, 0xffffff, width=0)

    # SHAPES
    top.shapes(outline).insert(die)
    for box in design["blockage"]:
        top.shapes(blockage).insert(box)
    for name, box in design["macro"]:
        top.shapes(macro).insert(box)
        text = db.Text(name.replace("\\", "").removesuffix(".u_macro"), db.Trans(box.center().to_v()))
        text.halign = db.Text.HAlignCenter
        text.valign = db.Text.VAlignCenter
        top.shapes(label).insert(text)
    # Controllers and pins are a few microns wide, so they are grown to show.
    used = set()
    for cell, (_, box) in design["cell"].items():
        unit = units.get(cell, OTHER[0])
        used.add(unit)
        if unit == "clock control":
            box = box.enlarged(int(3 * pixel), int(3 * pixel))
        top.shapes(layers[unit]).insert(box)
    for box in design["pin"]:
        top.shapes(pin).insert(box.enlarged(int(2 * pixel), int(2 * pixel)))

    # LEGEND
    entries = [(unit, layers[unit]) for unit, _, _ in UNITS if unit in used]
    if OTHER[0] in used:
        entries.append((OTHER[0], layers[OTHER[0]]))
    entries += [(MACRO[0], macro), (PIN[0], pin)]
    if design["blockage"]:
        entries.append((BLOCKAGE[0], blockage))
    rows = -(-len(entries) // COLUMNS)
    column_width = (WIDTH - 2 * MARGIN) / COLUMNS
    legend_top = die.bottom - 2 * ROW * pixel
    for index, (unit, layer) in enumerate(entries):
        left = die.left + (index // rows) * column_width * pixel
        bottom = legend_top - (index % rows + 1) * ROW * pixel
        swatch = db.Box(int(left), int(bottom), int(left + 10 * pixel), int(bottom + 10 * pixel))
        top.shapes(layer).insert(swatch)
        text = db.Text(unit, db.Trans(db.Vector(int(left + 14 * pixel), int(bottom + 5 * pixel))))
        text.valign = db.Text.VAlignCenter
        top.shapes(label).insert(text)

    # IMAGE
    height = int(die.height() * scale) + (rows + 2) * ROW + 2 * MARGIN
    area = db.Box(die.left - int(MARGIN * pixel), int(die.top + MARGIN * pixel - height * pixel),
                  die.left - int(MARGIN * pixel) + int(WIDTH * pixel), die.top + int(MARGIN * pixel))
    view.max_hier()
    view.save_image_with_options(picture_path, WIDTH, height, 0, 1, 0, area.to_dtype(layout.dbu), False)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
