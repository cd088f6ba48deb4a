#!/usr/bin/env python3
# Layout picture

import argparse
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_account import AccountError, account_def, attribute_units, read_lefs  # noqa: E402

# Colour of each unit, in legend order
UNITS = [
    ("g_lane[0]", "lane 0", 0x08519C),
    ("g_lane[1]", "lane 1", 0x3182BD),
    ("g_lane[2]", "lane 2", 0x6BAED6),
    ("g_lane[3]", "lane 3", 0x9ECAE1),
    ("u_update_crossbar", "update crossbar", 0xD62728),
    ("g_bank", "bank units", 0x2CA02C),
    ("u_phase_correlator", "phase correlator", 0x9467BD),
    ("u_position_solver", "position solver", 0xFF7F0E),
    ("u_cfg_regs", "configuration registers", 0x8C564B),
    ("u_tile_row_buffer", "tile row buffer", 0xE377C2),
    ("u_tile_ingress", "tile ingress", 0xBCBD22),
    ("u_block_sequencer", "block sequencer", 0x17BECF),
    ("resets", "reset synchronizers", 0x000000),
    ("clock", "clock tree", 0x404040),
    ("(top)", "no unit", 0xB0B0B0),
]
CORE_COLOUR = 0xEDEDED
SKIP_KINDS = {"fill and decap", "taps"}


def unit_key(unit, kind):
    if kind == "clock buffers":
        return "clock"
    if unit.startswith("g_bank["):
        return "g_bank"
    if unit in ("u_core_reset", "u_cfg_reset"):
        return "resets"
    return unit


def lighten(colour, share):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    channels = [round(value + (255 - value) * share) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def cell_box(master_size, x, y, orient, dbu):
    width, height = (round(value * dbu) for value in master_size)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def build_layout(design, kinds, units, masters):
    dbu = design["dbu"]
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("picture")
    layers = {}
    for index, (key, _label, _colour) in enumerate(UNITS):
        layers[key] = layout.layer(10 + index, 0)
        layers[key + "/macro"] = layout.layer(10 + index, 1)
    core_layer = layout.layer(1, 0)
    outline_layer = layout.layer(2, 0)
    text_layer = layout.layer(3, 0)

    # Core rows and die
    core = db.Region()
    for x, y, count, step in design["rows"]:
        core.insert(db.Box(x, y, x + count * step, y + round(0.27 * dbu)))
    core.merge()
    top.shapes(core_layer).insert(core)
    x0, y0, x1, y1 = design["die"]
    top.shapes(outline_layer).insert(db.Region(db.Box(x0, y0, x1, y1)) - db.Region(db.Box(x0, y0, x1, y1)).sized(-200))

    # Cells and macros by unit
    counts = Counter()
    unknown = set()
    for name, (master, x, y, orient) in design["components"].items():
        kind = kinds[name]
        if kind in SKIP_KINDS or x is None:
            continue
        info = masters.get(master)
        if info is None or info["size"] is None:
            unknown.add(master)
            continue
        key = unit_key(units.get(name, "(top)"), kind)
        if key not in layers:
            raise AccountError(f"unit {key} of {name} has no colour in the legend")
        counts[key] += 1
        layer = layers[key + "/macro"] if kind == "memories" else layers[key]
        top.shapes(layer).insert(cell_box(info["size"], x, y, orient, dbu))
    if unknown:
        raise AccountError(f"no size in the LEFs for {len(unknown)} masters: {sorted(unknown)[:5]}")

    # Legend to the right of the die
    generator = db.TextGenerator.default_generator()
    height = y1 - y0
    step = height / (len(UNITS) + 2)
    swatch = round(step * 0.6)
    left = x1 + round(0.04 * (x1 - x0))
    for row, (key, label, _colour) in enumerate(UNITS):
        top_y = y1 - round((row + 1) * step)
        top.shapes(layers[key]).insert(db.Box(left, top_y, left + swatch, top_y + swatch))
        text = generator.text(f"{label} ({counts[key]})", layout.dbu, swatch * 0.85 * layout.dbu / generator.dheight())
        text.transform(db.Trans(left + round(swatch * 1.4), top_y + round(swatch * 0.05)))
        top.shapes(text_layer).insert(text)
    return layout, counts


def render(layout, out, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout.dup(), False)
    view.active_cellview_index = index
    view.max_hier()
    view.clear_layers()

    def add(layer, datatype, fill, frame, dither=0):
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/{datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    add(1, 0, CORE_COLOUR, CORE_COLOUR)
    for index, (_key, _label, colour) in enumerate(UNITS):
        add(10 + index, 1, lighten(colour, 0.55), 0x202020)
        add(10 + index, 0, colour, colour)
    add(2, 0, 0x000000, 0x000000)
    add(3, 0, 0x000000, 0x000000)

    box = layout.top_cell().dbbox()
    margin = 0.02 * box.width()
    box = box.enlarged(margin, margin)
    height = round(width * box.height() / box.width())
    view.zoom_box(box)
    # Remove the old picture first, since the viewer keeps a backup copy of a file it overwrites
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).unlink(missing_ok=True)
    view.save_image_with_options(str(out), width, height, 0, 2, 0, box, False)
    print(f"render_layout: wrote {out} ({width} x {height} px)")


def main():
    parser = argparse.ArgumentParser(description="Draw a DEF of the block with its units in colour")
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lefs", required=True, type=Path, help="file listing the LEFs, technology first")
    parser.add_argument("--out", required=True, type=Path, help="PNG to write")
    parser.add_argument("--resolution", type=float, default=0.25, help="um per pixel of the die")
    parser.add_argument("--small", type=Path, help="also write a small PNG, for the README")
    parser.add_argument("--small-width", type=int, default=800, help="width of the small PNG in pixels")
    arguments = parser.parse_args()

    try:
        if not arguments.def_file.is_file():
            raise AccountError(f"{arguments.def_file} does not exist")
        print(f"render_layout: reading {arguments.def_file}")
        masters = read_lefs(arguments.lefs)
        design, kinds = account_def(arguments.def_file, masters)
        cells = {name: value[0] for name, value in design["components"].items()}
        units = attribute_units(cells, design["nets"], masters, kinds, SKIP_KINDS | {"clock buffers"})
        layout, counts = build_layout(design, kinds, units, masters)
        print("render_layout: cells drawn by unit: " + ", ".join(f"{key} {number}" for key, number in sorted(counts.items())))
        width = round(layout.top_cell().dbbox().width() * 1.04 / arguments.resolution)
        render(layout, arguments.out, width)
        if arguments.small:
            render(layout, arguments.small, arguments.small_width)
    except AccountError as error:
        sys.exit(f"render_layout: FAIL: {error}")


if __name__ == "__main__":
    main()
