#!/usr/bin/env python3
import os
import re
import subprocess
import sys
from collections import Counter

SLVT_LIMIT = 25.0
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(\w+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


def classify(master_name, is_macro=False):
    match = KIT_CELL.match(master_name)
    if is_macro or not match:
        return "macro"
    if PHYSICAL.match(match.group(1)):
        return "physical"
    return FLAVOURS.get(match.group(2), "other")


def netlist_counts(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", "", open(path).read(), flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
        statements = body.split(";")[1:]
        cells = Counter()
        for statement in statements:
            match = INSTANCE.match(statement)
            if match and match.group(1) not in ("input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"):
                cells[match.group(1)] += 1
        modules[name] = cells

    # hierarchy from the top modules down
    used = {cell for cells in modules.values() for cell in cells if cell in modules}
    tops = [name for name in modules if name not in used]
    counts = Counter()

    def add(module, times):
        for cell, number in modules[module].items():
            if cell in modules:
                add(cell, times * number)
            else:
                counts[classify(cell)] += times * number

    for top in tops:
        add(top, 1)
    return counts


def database_counts(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    counts = Counter()
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        counts[classify(master.getName(), master.isBlock() or master.isPad())] += 1
    return counts


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_vt_share.py DESIGN.v|DESIGN.odb")
    path = sys.argv[1]
    if not os.path.isfile(path):
        print(f"VT SHARE FAIL: cannot read {path}")
        sys.exit(1)

    if path.endswith(".odb"):
        try:
            import odb  # noqa: F401
        except ImportError:
            result = subprocess.run(["openroad", "-no_splash", "-no_init", "-python", "-exit", os.path.abspath(__file__), path])
            sys.exit(result.returncode)
        counts = database_counts(path)
    else:
        counts = netlist_counts(path)

    cells = sum(counts[flavour] for flavour in ("SLVT", "LVT", "RVT", "other"))
    if cells == 0:
        print(f"VT SHARE FAIL: {path} has no standard cells")
        sys.exit(1)
    shares = "  ".join(f"{flavour} {counts[flavour]} ({100.0 * counts[flavour] / cells:.1f}%)"
                       for flavour in ("SLVT", "LVT", "RVT"))
    if counts["other"]:
        shares += f"  other {counts['other']}"
    slvt = 100.0 * counts["SLVT"] / cells
    verdict = "PASS" if slvt <= SLVT_LIMIT else "FAIL"
    print(f"{os.path.basename(path)}: {cells} cells  {shares}  "
          f"(excluded: {counts['macro']} macros, {counts['physical']} tap, fill and decap)  "
          f"SLVT limit {SLVT_LIMIT:.0f}%  VT SHARE {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
