"""Draws the routed top's merged GDS into a PNG: the lanes' layout, the SRAMs'
outlines and the core trunk's buffers and wires drawn over the layout from
the final DEF. The kit has no layout of the SRAM, so its cell is empty in the
GDS and its outline is drawn from its abstract.

    python3 flow/cal_top/picture_gds.py --gds 6_final.gds --def 6_final.def --png PICTURE.png [--width 1400]
"""

import argparse
import os
import re
import sys

import klayout.db
import klayout.lay

SRAM = "fakeram7_256x32"
LANE = "cal_lane"
TRUNK_BUFFER = re.compile(r"^core_trunk_\d+$")
TRUNK_WIDTH = 1.2

# Layers drawn, the last on top, through every level of hierarchy. The
# top's M6 and M7 carry its power grid over the whole die and are left out,
# so that the lanes stay visible under the trunk. Fill patterns: 0 solid,
# 2 dotted.
LAYERS = [
    ("19/0", 0xd0d0d0, 0),
    ("20/0", 0xb4bcd0, 0),
    ("30/0", 0x80a4dc, 0),
    ("40/0", 0x78b878, 0),
    ("50/0", 0xe09040, 2),
]
OUTLINE = (1003, 0x202020)
SRAM_LAYER = (1000, 0x2050a0)
TRUNK_LAYER = (1001, 0xff0000)
LABEL_LAYER = (1002, 0x000000)


def lef_size(path, macro):
    text = open(path).read()
    match = re.search(rf"^MACRO {re.escape(macro)}\s.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M | re.S)
    if not match:
        sys.exit(f"picture_gds: no SIZE of {macro} in {path}")
    return float(match.group(1)), float(match.group(2))


def read_def(def_path):
    """Die outline, and the trunk's wire centre lines and buffer origins, in microns."""
    units = 1000.0
    die = []
    buffers = {}
    wires = []
    section = None
    net_is_trunk = False
    statement = ""
    for line in open(def_path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            units = float(stripped.split()[3])
        if stripped.startswith("DIEAREA"):
            die = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped)]
        if stripped.startswith(("COMPONENTS ", "NETS ")):
            section = stripped.split()[0]
            continue
        if stripped.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS" and stripped.startswith("- "):
            fields = stripped.split()
            if TRUNK_BUFFER.match(fields[1]):
                place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", stripped)
                buffers[fields[1]] = (float(place.group(1)) / units, float(place.group(2)) / units)
        if section != "NETS":
            continue
        if stripped.startswith("- "):
            statement = ""
            net_is_trunk = bool(re.search(r"\( core_trunk_\d+ Y \)", stripped))
        if not net_is_trunk:
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        net_is_trunk = False
        routing = statement.split("+ ROUTED", 1)
        if len(routing) < 2:
            continue
        for segment in re.split(r"\bNEW\b", routing[1]):
            layer = segment.split()[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment.split("RECT")[0])
            x = y = None
            path = []
            for px, py in points:
                x = x if px == "*" else float(px) / units
                y = y if py == "*" else float(py) / units
                path.append((x, y))
            if len(path) > 1:
                wires.append((layer, path))
    if len(die) < 2 or not buffers or not wires:
        sys.exit(f"picture_gds: no die area, trunk buffers or wires in {def_path}")
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return die, buffers, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1400)
    arguments = parser.parse_args()

    lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sram_size = lef_size(os.path.join(lef, f"{SRAM}.lef"), SRAM)
    buffer_size = lef_size(os.path.join(lef, "asap7sc7p5t_28_L_1x_220121a.lef"), "BUFx16f_ASAP7_75t_L")
    die, buffers, wires = read_def(arguments.def_path)

    view = klayout.lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("ghost-cells-visible", "false")
    layout = klayout.db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    if top is None or top.name != "cal_top":
        sys.exit(f"picture_gds: {arguments.gds} has no top cell cal_top")
    lane = layout.cell(LANE)
    if lane is None or lane.is_empty():
        sys.exit(f"picture_gds: {arguments.gds} holds no layout of {LANE}")

    # overlay: SRAM outlines, trunk wires and buffers, labels
    outline_layer = layout.layer(OUTLINE[0], 0)
    sram_layer = layout.layer(SRAM_LAYER[0], 0)
    trunk_layer = layout.layer(TRUNK_LAYER[0], 0)
    label_layer = layout.layer(LABEL_LAYER[0], 0)
    srams = 0
    sram_boxes = klayout.db.DBox()
    lanes = []
    for instance in top.each_inst():
        if instance.cell.name == SRAM:
            box = klayout.db.DBox(0, 0, *sram_size).transformed(instance.dcplx_trans)
            top.shapes(sram_layer).insert(box)
            sram_boxes += box
            srams += 1
        elif instance.cell.name == LANE:
            lanes.append(instance.dbbox())
    if srams != 8 or len(lanes) != 8:
        sys.exit(f"picture_gds: {srams} SRAMs and {len(lanes)} lanes in {arguments.gds}, not 8 and 8")
    points = [klayout.db.DPoint(x, y) for x, y in die]
    top.shapes(outline_layer).insert(klayout.db.DPath(points + points[:1], 0.5))
    top.shapes(label_layer).insert(klayout.db.DText("SRAMs", sram_boxes.center().x, sram_boxes.center().y))
    for number, box in enumerate(sorted(lanes, key=lambda box: box.left)):
        top.shapes(label_layer).insert(klayout.db.DText(f"lane {number}", box.center().x, box.bottom + 4))
    for layer, path in wires:
        top.shapes(trunk_layer).insert(klayout.db.DPath([klayout.db.DPoint(x, y) for x, y in path], TRUNK_WIDTH, TRUNK_WIDTH / 2, TRUNK_WIDTH / 2))
    for x, y in buffers.values():
        top.shapes(trunk_layer).insert(klayout.db.DBox(x - 1.5, y - 1.5, x + buffer_size[0] + 1.5, y + buffer_size[1] + 1.5))
    right = max(x for x, _ in buffers.values())
    top.shapes(label_layer).insert(klayout.db.DText("core trunk (red): its buffers and their nets", right - 170, max(y for _, y in buffers.values()) + 12))

    # layer list, the last drawn on top
    index = view.show_layout(layout, True)
    view.clear_layers()
    for layer, colour, pattern in LAYERS:
        node = klayout.lay.LayerProperties()
        node.source = f"{layer}@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    for (number, colour), pattern in ((OUTLINE, 0), (SRAM_LAYER, 5), (TRUNK_LAYER, 0), (LABEL_LAYER, 1)):
        node = klayout.lay.LayerProperties()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        node.width = 2 if number == SRAM_LAYER[0] else 1
        view.insert_layer(view.end_layers(), node)

    view.max_hier()
    margin = 2.0
    target = klayout.db.DPolygon(points).bbox().enlarged(margin, margin)
    height = int(round(arguments.width * target.height() / target.width()))
    view.save_image_with_options(arguments.png, arguments.width, height, 0, 2, 0, target, False)
    print(f"picture_gds: {arguments.png}, {arguments.width} x {height} pixels, {len(wires)} trunk wires, "
          f"{len(buffers)} trunk buffers, {srams} SRAMs, {len(lanes)} lanes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
