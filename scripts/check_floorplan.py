"""Holds a placed lane and the flow's settings to the floorplan and scan targets.

Run under OpenROAD's Python:
    openroad -python -exit scripts/check_floorplan.py --settings flow/cal_lane/config.mk \\
        [--start FLOORPLAN.odb] PLACED.odb|PLACED.def
"""

import argparse
import glob
import os
import re
import sys

import odb

UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.0
TOP_LAYER = "M5"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
CHAINS = [("lane_clk", 3), ("core_clk", 1)]
# Shift time follows the longest chain. A clock with fewer flops has a shorter one.
CHAIN_LIMIT = 1500
BOTTOM_PORTS = re.compile(r"^(lane_clk|lane_rst_n|adc_\w+)(\[\d+\])?$")
SLICE_ORDER = [0, 4, 1, 5, 2, 6, 3, 7]
MIDDLE_PORTS = ["lane_clk", "lane_rst_n", "adc_half_clk", "adc_strobe"]
SYNC_FIRST_STAGE = re.compile(r"sync[^/]*/stage\[0\]")

failures = []


def fail(message):
    failures.append(message)


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def load(path):
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        odb.read_lef(db, os.path.join(lef, "asap7_tech_1x_201209.lef"))
        for cells in sorted(glob.glob(os.path.join(lef, "asap7sc7p5t_28_*_1x_220121a.lef"))):
            odb.read_lef(db, cells)
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def cell_area(block):
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
            continue
        area += master.getWidth() * master.getHeight()
    return area


def utilization(block):
    core = block.getCoreArea()
    return 100.0 * cell_area(block) / (core.dx() * core.dy())


def check_settings(values):
    if values.get("LANE_UTILIZATION") != str(int(UTILIZATION)):
        fail(f"LANE_UTILIZATION is {values.get('LANE_UTILIZATION')}, not {UTILIZATION:.0f}")
    if values.get("MAX_ROUTING_LAYER") != TOP_LAYER:
        fail(f"MAX_ROUTING_LAYER is {values.get('MAX_ROUTING_LAYER')}, not {TOP_LAYER}")
    expected = " ".join(f"{clock} {count}" for clock, count in CHAINS)
    if values.get("SCAN_CHAINS") != expected:
        fail(f"SCAN_CHAINS is '{values.get('SCAN_CHAINS')}', not '{expected}'")


def check_utilization(start, placed):
    figure = utilization(start)
    if abs(figure - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"utilization at start is {figure:.1f}%, not {UTILIZATION:.0f}%")
    if start is not placed and start.getDieArea().area() != placed.getDieArea().area():
        fail("the placed die differs from the floorplan's")
    return figure


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else len(LAYERS)


def pin_boxes(bterm):
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            yield box


def check_pins(block):
    die = block.getDieArea()
    centres = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = list(pin_boxes(bterm))
        if not boxes:
            fail(f"port {name} has no pin")
            continue
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for box in boxes:
            layer = box.getTechLayer().getName()
            if supply and layer != TOP_LAYER:
                fail(f"supply pin {name} on {layer}, not {TOP_LAYER}")
            if layer_index(layer) > layer_index(TOP_LAYER):
                fail(f"pin {name} on {layer}, above {TOP_LAYER}")
        if supply:
            continue
        box = boxes[0]
        if BOTTOM_PORTS.match(name):
            edge, on_edge = "bottom", box.yMin() == die.yMin()
        else:
            edge, on_edge = "top", box.yMax() == die.yMax()
        if not on_edge:
            fail(f"pin {name} is not on the {edge} edge")
        centres[name] = microns(block, (box.xMin() + box.xMax()) / 2)

    # slices j and j+4 together, in the order of their sum units, with the
    # clock, reset and reference word in the middle
    slice_x = []
    for slice in SLICE_ORDER:
        xs = [centres.get(f"adc_decision[{13 * slice + k}]") for k in range(13)]
        if None in xs:
            fail(f"slice {slice} has pins missing")
            return
        slice_x.append(sum(xs) / 13)
    if slice_x != sorted(slice_x):
        order = [slice for _, slice in sorted(zip(slice_x, SLICE_ORDER))]
        fail(f"converter slices run {order} along the bottom edge, not {SLICE_ORDER}")
    middle = [centres[name] for name in MIDDLE_PORTS if name in centres]
    if len(middle) != len(MIDDLE_PORTS) or not all(slice_x[3] < x < slice_x[4] for x in middle):
        fail("lane_clk, lane_rst_n, adc_half_clk and adc_strobe are not between slices 5 and 2")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(net):
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        master = inst.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A"
        if not (master.startswith(("ICG", "BUF", "INV", "CKINV", "HB"))):
            return None
        net = inst.findITerm(pin).getNet()
    return None


def next_scan_input(net, seen):
    """The SI pin that a chain net feeds, through any buffers on the way."""
    pending = [net]
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and pin == "SI":
                return inst
            if master.startswith(("BUF", "INV")):
                pending.append(inst.findITerm("Y").getNet())
    return None


def check_chains(block):
    scan_flops = {inst.getName() for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("SDFH")}
    if not scan_flops:
        fail("the database holds no scan flop")
    stitched = set()
    lengths = []
    chain = 0
    for clock, count in CHAINS:
        for _ in range(count):
            port = block.findBTerm(f"scan_in[{chain}]")
            out = block.findBTerm(f"scan_out[{chain}]")
            if port is None or out is None or port.getNet() is None or out.getNet() is None:
                fail(f"chain {chain} has no scan_in or scan_out")
                chain += 1
                continue
            seen = set()
            net = port.getNet()
            flops = []
            while True:
                inst = next_scan_input(net, seen)
                if inst is None:
                    break
                flops.append(inst)
                net = inst.findITerm("QN").getNet()
                if net is None:
                    break
            if not flops:
                fail(f"chain {chain} holds no flop")
                chain += 1
                continue
            last_net = flops[-1].findITerm("QN").getNet()
            net = out.getNet()
            while net is not None and net.getName() != last_net.getName():
                source = driver(net)
                if source is None or not source.getInst().getMaster().getName().startswith("BUF"):
                    net = None
                    break
                net = source.getInst().findITerm("A").getNet()
            reached = net is not None
            if not reached:
                fail(f"chain {chain} does not end on scan_out[{chain}]")
            clocks = {clock_root(inst.findITerm("CLK").getNet()) for inst in flops}
            if clocks != {clock}:
                fail(f"chain {chain} is clocked by {sorted(map(str, clocks))}, not {clock} alone")
            if SYNC_FIRST_STAGE.search(flops[-1].getName()):
                fail(f"chain {chain} ends on a synchronizer's first stage, {flops[-1].getName()}")
            if len(flops) > CHAIN_LIMIT:
                fail(f"chain {chain} holds {len(flops)} flops, over {CHAIN_LIMIT}")
            names = {inst.getName() for inst in flops}
            if names & stitched:
                fail(f"chain {chain} shares flops with another chain")
            stitched |= names
            lengths.append((chain, clock, len(flops)))
            chain += 1
    missing = scan_flops - stitched
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, {sorted(missing)[0]} among them")
    return lengths


def check_scan_enable(block):
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("SDFH"):
            continue
        net = inst.findITerm("SE").getNet()
        while net is not None and not any(b.getName() == "scan_enable" for b in net.getBTerms()):
            source = driver(net)
            if source is None or not source.getInst().getMaster().getName().startswith("BUF"):
                net = None
                break
            net = source.getInst().findITerm("A").getNet()
        if net is None:
            fail(f"{inst.getName()}/SE is not driven from scan_enable")
            return


def check_macros(block):
    core = block.getCoreArea()
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        if not inst.isPlaced():
            fail(f"macro {inst.getName()} is not placed")
        elif box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            fail(f"macro {inst.getName()} lies outside the core")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--settings", required=True)
    parser.add_argument("--start")
    parser.add_argument("placed")
    args = parser.parse_args()

    check_settings(settings(args.settings))
    placed = load(args.placed)
    start = load(args.start) if args.start else placed
    figure = check_utilization(start, placed)
    check_pins(placed)
    lengths = check_chains(placed)
    check_scan_enable(placed)
    check_macros(placed)

    print(f"utilization at start {figure:.1f}%, placed {utilization(placed):.1f}%")
    for chain, clock, length in lengths:
        print(f"chain {chain} on {clock}: {length} flops")
    for message in failures:
        print(f"FAIL {message}")
    print("FLOORPLAN FAIL" if failures else "FLOORPLAN PASS")
    sys.exit(1 if failures else 0)


main()
