#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "designs" / "cal_top.json"
BENCH = "tests/fourstate_tb.sv"
BENCH_TOP = "cal_fourstate_tb"
CELL_LIBRARY = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
MACRO_MODELS = "platforms/asap7/verilog"
ID_VALUE = 0x43414C01
SIMULATION_SECONDS = 600

OUTPUTS = [f"lane{n}_adc_half_clk" for n in range(8)] + [
    "dout_valid",
    "apb_pready",
    "apb_pslverr",
    "apb_prdata",
    "scan_out",
    "dout_data_when_valid_low",
]
READS = ["ID", "STATUS", "ERRORS", "LOADED0", "LOADED1"]

# Icarus notes that change no result: always_comb blocks that become
# sensitive to a whole vector, and specify paths, which are not simulated.
HARMLESS_NOTES = [
    "constant selects in always_* processes are not fully supported",
    "ifnone with an edge-sensitive path is not supported",
]


def fail(message):
    print(f"FOURSTATE FAIL: {message}")
    sys.exit(1)


def run(command, seconds):
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=seconds)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {seconds} s")


def module_text(library, name, keyword):
    match = re.search(rf"^{keyword}\s+{name}\b.*?^end{keyword}\b", library, re.S | re.M)
    if not match:
        fail(f"{name} not found in the cell library")
    return match.group(0)


def cell_models(library, sources):
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s+\w+\s*\(", re.M)
    cells = sorted({name for text in sources for name in pattern.findall(text)})
    texts = [module_text(library, name, "module") for name in cells]

    primitives = set(re.findall(r"^primitive\s+(\w+)", library, re.M))
    used = sorted({name for text in texts for name in primitives if re.search(rf"^\s*{name}\s*\(", text, re.M)})
    texts += [module_text(library, name, "primitive") for name in used]
    return cells, "`timescale 1ns / 10ps\n\n" + "\n\n".join(texts) + "\n"


# Icarus cannot parse the model's edge-sensitive path, and the model ORs new
# data into the old word, so a word written over unknown contents stays
# unknown. The timing block goes and the write is made plain.
def macro_model(text, name):
    text, count = re.subn(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
    if count != 1:
        fail(f"{name}: expected one specify block, found {count}")
    text, count = re.subn(r"mem\[addr_in\]\s*<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\);", "mem[addr_in] <= wd_in;", text)
    if count != 1:
        fail(f"{name}: the write statement has changed, found {count}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of cal_top after reset in Icarus Verilog.")
    parser.add_argument("--patch", type=Path, help="patch (-p1) applied to a temporary copy of the sources")
    arguments = parser.parse_args()
    start = time.monotonic()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    library_path = Path(flow_home) / CELL_LIBRARY
    if not library_path.is_file():
        fail(f"{CELL_LIBRARY} not found under FLOW_HOME")

    design = json.loads(DESIGN.read_text())
    files = design["files"] + [BENCH]

    with tempfile.TemporaryDirectory(prefix="fourstate_") as work:
        work = Path(work)
        source = work / "source"
        for name in files:
            target = source / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(ROOT / name, target)

        # patched copy
        if arguments.patch:
            patch = arguments.patch.resolve()
            if not patch.is_file():
                fail(f"{arguments.patch} not found")
            result = run(["patch", "-p1", "--batch", "--forward", "-d", str(source), "-i", str(patch)], 60)
            if result.returncode != 0:
                message = " ".join((result.stdout + result.stderr).split())
                fail(f"patch {arguments.patch} does not apply: {message[:200]}")
            print(f"fourstate: applied {arguments.patch}")

        # kit models
        rtl_texts = [(source / name).read_text() for name in design["files"]]
        cells, cells_text = cell_models(library_path.read_text(errors="replace"), rtl_texts)
        if not cells:
            fail("no kit cell instance found in the RTL")
        (work / "cells.v").write_text(cells_text)

        # a hardened block of the project is simulated as its RTL
        modules = set(re.findall(r"^\s*module\s+(\w+)", "\n".join(rtl_texts), re.M))
        kit_macros = [name for name in design["macros"] if name not in modules]
        macro_files = []
        for name in kit_macros:
            path = Path(flow_home) / MACRO_MODELS / f"{name}.v"
            if not path.is_file():
                fail(f"no model {name}.v under FLOW_HOME")
            macro_files.append(work / f"{name}.v")
            macro_files[-1].write_text(macro_model(path.read_text(), name))

        # The RTL has no timescale of its own, so it takes the bench's.
        timescale = work / "timescale.v"
        timescale.write_text("`timescale 1ns / 1ps\n")

        # build
        image = work / "fourstate.vvp"
        command = ["iverilog", "-g2012", "-o", str(image), "-s", BENCH_TOP, str(timescale)]
        command += [str(source / name) for name in files]
        command += [str(work / "cells.v")] + [str(path) for path in macro_files]
        result = run(command, 120)
        log = result.stdout + result.stderr
        notes = [line for line in log.splitlines() if "sorry:" in line]
        unknown_notes = [line for line in notes if not any(text in line for text in HARMLESS_NOTES)]
        if result.returncode != 0 or not image.is_file():
            errors = [line for line in log.splitlines() if "error" in line.lower()][:5]
            fail("iverilog failed: " + " | ".join(errors or log.splitlines()[-5:]))
        if unknown_notes:
            fail("iverilog: " + " | ".join(unknown_notes[:5]))
        print(f"fourstate: built with {', '.join(cells)} and {', '.join(kit_macros)}, {len(notes)} known Icarus notes")

        # simulate
        result = run(["vvp", "-n", str(image)], SIMULATION_SECONDS)
        log = result.stdout + result.stderr

    # parse
    checks = {}
    reads = {}
    valid = None
    end = None
    sram_warnings = 0
    for line in log.splitlines():
        fields = line.split()
        if line.startswith("FOURSTATE CHECK") and len(fields) == 6:
            checks[fields[2]] = (int(fields[3]), int(fields[4]), float(fields[5]))
        elif line.startswith("FOURSTATE READ") and len(fields) == 8:
            reads[fields[2]] = (fields[4], fields[5], fields[6] == "1", int(fields[7]))
        elif line.startswith("FOURSTATE VALID") and len(fields) == 5:
            valid = (int(fields[2]), int(fields[3]), float(fields[4]))
        elif line.startswith("FOURSTATE END") and len(fields) == 4:
            check_start = float(fields[2])
            end = float(fields[3])
        elif line.startswith("FOURSTATE TIMEOUT"):
            fail(f"bench watchdog at {fields[2]} ns")
        elif line.startswith("warning: ce_in=1"):
            sram_warnings += 1
    if result.returncode != 0:
        fail(f"vvp exited with {result.returncode}: {' | '.join(log.splitlines()[-3:])}")
    missing = [name for name in OUTPUTS if name not in checks] + [name for name in READS if name not in reads]
    if end is None or valid is None or missing:
        fail(f"could not parse the simulation output (missing: {', '.join(missing) or 'END'})")

    # judge
    problems = []
    cycles = checks[OUTPUTS[0]][0]
    for name in OUTPUTS:
        checked, failures, first = checks[name]
        if checked != cycles or checked == 0:
            problems.append(f"{name} checked in {checked} cycles")
        elif failures:
            what = "nonzero or unknown" if name == "dout_data_when_valid_low" else "unknown"
            problems.append(f"{name} {what} in {failures} of {checked} cycles from {first:.1f} ns")
    for name in READS:
        data, error, answered, waited = reads[name]
        if not answered:
            problems.append(f"read {name} not answered in {waited} cycles")
        elif not re.fullmatch(r"[0-9a-f]{8}", data) or error != "0":
            problems.append(f"read {name} gave data {data} pslverr {error}")
    if reads["ID"][2] and reads["ID"][0] != f"{ID_VALUE:08x}":
        problems.append(f"ID read {reads['ID'][0]}")
    if sram_warnings:
        problems.append(f"SRAM enabled with an unknown address or write {sram_warnings} times")

    seconds = time.monotonic() - start
    valid_cycles, valid_unknown, first_valid = valid
    print("fourstate: reads " + ", ".join(f"{name} {reads[name][0]}" for name in READS))
    if valid_cycles:
        print(f"fourstate: dout_valid high from {first_valid:.0f} ns in {valid_cycles} cycles, "
              f"dout_data unknown in {valid_unknown} of them")
    else:
        print("fourstate: dout_valid never rose")
    if problems:
        fail("; ".join(problems) + f" ({seconds:.0f} s)")
    print(f"FOURSTATE PASS: every control output known and dout_data 0 while dout_valid is low, "
          f"in all {cycles} core cycles from {check_start:.0f} to {end:.0f} ns ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
