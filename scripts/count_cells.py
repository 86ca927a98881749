"""Counts the placed standard cells of the whole design: the lane's cells
times the lane instances found in the top, and the top's own cells.

Run under OpenROAD's Python:
    openroad -python -exit scripts/count_cells.py --lane LANE.odb|LANE.def --top TOP.odb|TOP.def
"""

import argparse
import glob
import os
import sys

import odb

LANE = "cal_lane"
LANES = 8
SRAM = "fakeram7_256x32"
SRAMS = 8
# the requirements: "about 190,000 placed cells and 8 SRAMs"
REQUIRED_CELLS = 190000

LOGIC_TYPES = ("CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL")
PLACED = ("PLACED", "FIRM", "LOCKED", "COVER")
APART = ("fill", "decap", "tap", "endcap")

# Buffers, hold buffers and ties count as cells, fill, decap, tap and end-cap
# cells apart. A missing database, a lane or SRAM count other than eight, an
# unplaced or unknown cell, or a level without cells fails.
failures = []


def fail(message):
    failures.append(message)


def load(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such database")
        return None
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        odb.read_lef(db, os.path.join(lef, "asap7_tech_1x_201209.lef"))
        for cells in sorted(glob.glob(os.path.join(lef, "asap7sc7p5t_28_*_1x_220121a.lef"))):
            odb.read_lef(db, cells)
        odb.read_lef(db, os.path.join(lef, f"{SRAM}.lef"))
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path}: no block")
        return None
    return chip.getBlock()


def kind(master):
    name = master.getName()
    kind_of_type = master.getType()
    if master.isBlock():
        return "macro"
    if kind_of_type == "CORE_SPACER":
        return "decap" if name.startswith("DECAP") else "fill"
    if kind_of_type == "CORE_WELLTAP":
        return "tap"
    if kind_of_type.startswith("ENDCAP"):
        return "endcap"
    if kind_of_type in LOGIC_TYPES:
        if name.startswith("HB"):
            return "hold"
        if name.startswith(("BUF", "CKBUF")):
            return "buffer"
        return "logic"
    return None


def count(block, path):
    counts = dict.fromkeys(("logic", "buffer", "hold") + APART, 0)
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        group = kind(master)
        if group is None:
            fail(f"{path}: {inst.getName()} is a {master.getName()} of class {master.getType()}, which no count takes")
            continue
        if group == "macro":
            macros[master.getName()] = macros.get(master.getName(), 0) + 1
            continue
        if inst.getPlacementStatus() not in PLACED:
            fail(f"{path}: {inst.getName()} ({master.getName()}) is not placed")
        counts[group] += 1
    counts["cells"] = counts["logic"] + counts["buffer"] + counts["hold"]
    if counts["cells"] == 0:
        fail(f"{path}: no standard cells")
    return counts, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True)
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    lane_block = load(arguments.lane)
    top_block = load(arguments.top)
    if lane_block is None or top_block is None:
        for failure in failures:
            print(f"FAIL size: {failure}")
        return 1
    if lane_block.getName() != LANE:
        fail(f"{arguments.lane} holds {lane_block.getName()}, not {LANE}")
    lane, lane_macros = count(lane_block, arguments.lane)
    top, top_macros = count(top_block, arguments.top)
    lanes = top_macros.pop(LANE, 0)
    srams = top_macros.pop(SRAM, 0)
    if lane_macros:
        fail(f"{arguments.lane}: macros {lane_macros} in the lane")
    if lanes != LANES:
        fail(f"{arguments.top}: {lanes} {LANE} instances, not {LANES}")
    if srams != SRAMS:
        fail(f"{arguments.top}: {srams} {SRAM} instances, not {SRAMS}")
    if top_macros:
        fail(f"{arguments.top}: other macros {top_macros}")

    total = {key: lanes * lane[key] + top[key] for key in lane}
    columns = ("cells", "buffer", "hold") + APART
    heading = ("placed cells", "buffers", "hold buffers", "fill", "decap", "tap", "end-cap")
    rows = [(f"{LANE}, one instance", lane),
            (f"{LANE} x {lanes}", {key: lanes * lane[key] for key in lane}),
            ("cal_top, own cells", top),
            ("whole design", total)]
    width = max(len(label) for label, _ in rows)
    print(f"{'':{width}}  " + "  ".join(f"{name:>12}" for name in heading))
    for label, values in rows:
        print(f"{label:{width}}  " + "  ".join(f"{values[key]:>12,}" for key in columns))
    print()
    print(f"lane database  {os.path.relpath(arguments.lane)}")
    print(f"top database   {os.path.relpath(arguments.top)}")
    print(f"placed cells   {total['cells']:,} against about {REQUIRED_CELLS:,} "
          f"({100.0 * total['cells'] / REQUIRED_CELLS:.1f}%); buffers and hold buffers included, "
          "fill, decap, tap and end-cap cells apart")
    print(f"SRAMs          {srams} {SRAM} against 8")
    print(f"lanes          {lanes} {LANE}")

    if failures:
        for failure in failures:
            print(f"FAIL size: {failure}")
        return 1
    print("PASS size: every database read and every cell counted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
