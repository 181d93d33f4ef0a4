# Small picture of the block from a placed or routed DEF

import argparse
import os
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
MEMORIES = ["fakeram_256x64", "fakeram7_256x34", "fakeram7_64x28", "fakeregfile_64x64", "fakeregfile_32x46"]
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# Image width, and sizes in pixels
WIDTH = 800
MARGIN = 12
LABEL_HEIGHT = 11
PIN_MARK = 5

# Macro groups by a part of the instance name: label and fill
GROUPS = [
    ("corner turn", "u_corner_ram", "#9dbcf0"),
    ("cross-power", "u_cross_ram", "#c4aef0"),
    ("luma", "u_luma_ram", "#94d6bd"),
    ("peaks", "u_peak_ram", "#f3cf85"),
    ("cand", "u_cand_ram", "#f2a7b8"),
    ("FIFO", "u_regfile", "#bcc6d2"),
    ("PLL", "u_pll", "#ef8c7e"),
]


def read_def(path, routed):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.read_lef_with_def = False
    cell_views = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    config.lef_files = [os.path.join(PLATFORM_LEF, name) for name in cell_views + [m + ".lef" for m in MEMORIES]] \
        + [os.path.join(PROJECT, "macros/frc_pll.lef")]
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "BLOCKAGE"
    config.produce_routing = routed
    config.produce_special_routing = True
    config.special_routing_suffix = ".STRAP"
    config.special_routing_datatype = 5
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.instance_property_name = "name"
    # Cell outlines come only from the LEF views, so the reader must take them for every cell.
    config.macro_resolution_mode = 1
    for setting in ("produce_lef_pins", "produce_obstructions", "produce_blockages", "produce_via_geometry",
                    "produce_labels", "produce_lef_labels", "produce_fills", "produce_regions"):
        setattr(config, setting, False)
    layout = db.Layout()
    layout.read(path, options)
    return layout


# Shapes of the top cell on a layer, found by name
def shapes(layout, name):
    region = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            region.insert(layout.top_cell().shapes(index))
    return region


# Text as polygons, as large as fits the box up to the label height, turned upright in a narrow box
def label(text, box, dbu, pixel):
    glyphs = db.TextGenerator.default_generator().text(text, dbu)
    bounds = glyphs.bbox()
    height = LABEL_HEIGHT * pixel
    length = bounds.width() * height / bounds.height()
    flat = min(1.0, 0.85 * box.width() / length, 0.8 * box.height() / height)
    upright = min(1.0, 0.85 * box.height() / length, 0.8 * box.width() / height)
    scale = max(flat, upright) * height / bounds.height()
    centre = db.ICplxTrans(db.Vector(-bounds.center().x, -bounds.center().y))
    place = db.ICplxTrans(scale, 90.0 if upright > flat else 0.0, False, box.center().x, box.center().y)
    return glyphs.transformed(place * centre)


def classify(layout):
    cells = db.Region()
    macros = {name: [] for _, name, _ in GROUPS}
    for inst in layout.top_cell().each_inst():
        master = inst.cell.name
        if master.startswith("VIA"):
            continue
        if "_ASAP7_" in master:
            cells.insert(inst.bbox())
            continue
        instance = inst.property("name") or ""
        group = [name for _, name, _ in GROUPS if name in instance]
        if not group:
            raise SystemExit(f"picture: macro {instance} ({master}) belongs to no group")
        macros[group[0]].append(inst.bbox())
    return cells.merged(), macros


def draw(layout, routed):
    dbu = layout.dbu
    die = shapes(layout, "OUTLINE")
    if die.is_empty():
        raise SystemExit("picture: the DEF has no die area")
    pixel = die.bbox().width() / (WIDTH - 2 * MARGIN)
    cells, macros = classify(layout)
    if cells.is_empty():
        raise SystemExit("picture: the DEF places no standard cells")
    # Gaps under a micron between cells are closed, so that the placed area reads as one fill.
    closing = round(0.5 / dbu)
    cells = cells.sized(closing).sized(-closing) & die

    pll = db.Region(macros["u_pll"])
    keep_out = shapes(layout, "BLOCKAGE").interacting(pll.sized(1)) - pll
    straps = shapes(layout, "M8.STRAP") + shapes(layout, "M9.STRAP")
    pins = db.Region()
    for layer in SIGNAL_LAYERS:
        for pin in shapes(layout, layer + ".PIN").each():
            centre = pin.bbox().center()
            half = round(PIN_MARK * pixel / 2)
            pins.insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    wires = db.Region()
    if routed:
        for layer in SIGNAL_LAYERS:
            wires += shapes(layout, layer)

    # Layers from the bottom up: region, fill, frame, dither pattern, frame width
    stack = [
        (straps.merged(), "#f1f3f6", "#f1f3f6", 0, 0),
        (cells, "#dde3eb", "#dde3eb", 0, 0),
        (wires.merged(), "#b8c2d0", "#b8c2d0", 0, 0),
        (keep_out.merged(), "#ef8c7e", "#c0504a", 8, 1),
    ]
    texts = db.Region()
    for text, name, fill in GROUPS:
        stack.append((db.Region(macros[name]), fill, "#4a5566", 0, 1))
        for box in macros[name]:
            texts += label(text, box, dbu, pixel)
    stack += [
        (die, "#ffffff", "#2b3340", 1, 2),
        (pins, "#7a2230", "#7a2230", 0, 0),
        (texts, "#1c232e", "#1c232e", 0, 0),
    ]

    picture = db.Layout()
    picture.dbu = dbu
    top = picture.create_cell("picture")
    styles = []
    for number, (region, fill, frame, pattern, width) in enumerate(stack):
        index = picture.layer(number + 1, 0)
        top.shapes(index).insert(region)
        styles.append((number + 1, fill, frame, pattern, width))
    return picture, styles, die.bbox().enlarged(round(MARGIN * pixel), round(MARGIN * pixel)).to_dtype(dbu)


def render(picture, styles, extent, path):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.show_layout(picture, False)
    view.clear_layers()

    for number, fill, frame, pattern, width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    height = round(WIDTH * extent.height() / extent.width())
    view.save_image_with_options(path, WIDTH, height, 0, 3, 0, extent, False)


# Names the generator in a text chunk after the PNG header.
def tag(path, text):
    with open(path, "rb") as file:
        data = file.read()
    body = b"Comment\0" + text.encode()
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 8 + 13 + 4
    with open(path, "wb") as file:
        file.write(data[:header_end] + chunk + data[header_end:])


def main():
    parser = argparse.ArgumentParser(description="Draws the block from a DEF as a PNG.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("png_file", metavar="OUT.png")
    parser.add_argument("--routed", action="store_true", help="also draw the signal wires")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.def_file):
        sys.exit(f"picture: no DEF at {arguments.def_file}")

    layout = read_def(arguments.def_file, arguments.routed)
    picture, styles, extent = draw(layout, arguments.routed)
    if os.path.exists(arguments.png_file):
        os.remove(arguments.png_file)
    render(picture, styles, extent, arguments.png_file)
    if not os.path.isfile(arguments.png_file):
        sys.exit(f"picture: no image written to {arguments.png_file}")
    tag(arguments.png_file, f"Generated by flow/picture.py from {os.path.basename(arguments.def_file)}")
    print(f"picture: {arguments.png_file}")


if __name__ == "__main__":
    main()
