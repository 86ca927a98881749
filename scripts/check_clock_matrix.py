#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tkinter
import tomllib
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCHEMES = {"synchroniser", "qualified", "reset", "static", "other"}
REPORT_HEADER = ["mode", "from", "clock", "to", "clock", "entry"]
ASYNCHRONOUS = "asynchronous"
LANE_CLOCK = re.compile(r"lane(\d*)_(half_)?clk")

# SDC commands read in a plain Tcl interpreter
# Every object becomes a token KIND:NAME. Clocks, port delays and exceptions
# are recorded; commands that set no relation between clocks are ignored. A
# command that is neither stops the check, so that a new kind of exception
# cannot pass unseen.
SDC_READER = r"""
namespace eval ::matrix {
  variable clocks {}
  variable delays {}
  variable exceptions {}
}

proc ::matrix::flat {values} {
  set flat {}
  foreach value $values { lappend flat {*}$value }
  return $flat
}

proc ::matrix::parse {arguments flags} {
  set options {}
  set positional {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {[string match -* $word] && ![string is double -strict $word]} {
      if {$word in $flags} {
        dict set options $word {}
      } else {
        incr i
        dict lappend options $word [lindex $arguments $i]
      }
    } else {
      lappend positional $word
    }
  }
  return [list $options $positional]
}

proc ::matrix::tokens {kind patterns} {
  return [lmap name [::matrix::flat $patterns] { string cat $kind : $name }]
}

proc get_ports {args} { ::matrix::tokens port [lsearch -all -inline -not $args -*] }
proc get_pins {args} { ::matrix::tokens pin [lsearch -all -inline -not $args -*] }
proc get_cells {args} { ::matrix::tokens cell [lsearch -all -inline -not $args -*] }
proc get_nets {args} { ::matrix::tokens net [lsearch -all -inline -not $args -*] }
proc get_lib_cells {args} { ::matrix::tokens lib_cell [lsearch -all -inline -not $args -*] }
proc all_inputs {args} { return port:*inputs* }
proc all_outputs {args} { return port:*outputs* }
proc all_registers {args} { return cell:*registers* }
proc all_clocks {} { lmap name [dict keys $::matrix::clocks] { string cat clock: $name } }

proc get_clocks {args} {
  set found {}
  foreach pattern [::matrix::flat [lsearch -all -inline -not $args -*]] {
    foreach name [dict keys $::matrix::clocks] {
      if {[string match $pattern $name]} { lappend found clock:$name }
    }
  }
  if {![llength $found] && "-quiet" ni $args} { error "get_clocks $args matches no clock" }
  return $found
}

proc create_clock {args} {
  lassign [::matrix::parse $args {-add}] options objects
  set objects [::matrix::flat $objects]
  set name [expr {[dict exists $options -name] ? [lindex [dict get $options -name] 0] : [lindex [split [lindex $objects 0] :] 1]}]
  dict set ::matrix::clocks $name [list $objects {}]
}

proc create_generated_clock {args} {
  lassign [::matrix::parse $args {-add -invert -combinational}] options objects
  set objects [::matrix::flat $objects]
  set name [expr {[dict exists $options -name] ? [lindex [dict get $options -name] 0] : [lindex [split [lindex $objects 0] :] 1]}]
  dict set ::matrix::clocks $name [list $objects [::matrix::flat [dict get $options -source]]]
}

proc ::matrix::delay {direction arguments} {
  lassign [::matrix::parse $arguments {-min -max -rise -fall -add_delay -clock_fall -network_latency_included -source_latency_included}] options positional
  set clock {}
  if {[dict exists $options -clock]} {
    set clock [regsub {^clock:} [lindex [dict get $options -clock] 0] {}]
  }
  foreach port [::matrix::flat [lrange $positional 1 end]] {
    lappend ::matrix::delays [list $direction $port $clock]
  }
}
proc set_input_delay {args} { ::matrix::delay input $args }
proc set_output_delay {args} { ::matrix::delay output $args }

proc ::matrix::exception {command arguments} {
  lassign [::matrix::parse $arguments {-setup -hold -rise -fall -start -end -ignore_clock_latency -reset_path -asynchronous -logically_exclusive -physically_exclusive -allow_paths}] options positional
  lappend ::matrix::exceptions [list $command $options $positional]
}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups set_disable_timing} {
  proc $command {args} "::matrix::exception $command \$args"
}

foreach command {set_clock_uncertainty set_case_analysis set_driving_cell set_load set_timing_derate
                 set_propagated_clock set_clock_transition set_input_transition set_max_transition
                 set_max_fanout set_max_capacitance set_units current_design set_clock_latency} {
  proc $command {args} {}
}

proc at_mean_arrival {clock} { return [list -clock $clock] }
proc mean_clock_arrival {args} { return 0.0 }

# The sign-off helper measures arrivals on a database, which there is none of
# here, so it is replaced by the two procedures above.
rename source ::matrix::source
proc source {file} {
  if {[file tail $file] eq "sdc.tcl"} { return }
  uplevel 1 [list ::matrix::source $file]
}
"""


class MatrixError(Exception):
    pass


def fail(message):
    sys.exit(f"CLOCK MATRIX FAIL: {message}")


# matrix
def plain(text):
    return " ".join(text.replace("``", "").split())


def relations_table(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise MatrixError(f"matrix: {error}")
    start = next((i for i, line in enumerate(lines) if line.strip() == "Relations"), None)
    if start is None:
        raise MatrixError(f"{path} has no section 'Relations'")
    table = next((i for i in range(start, len(lines)) if lines[i].strip().startswith(".. list-table::")), None)
    if table is None:
        raise MatrixError(f"{path}: section 'Relations' holds no list-table")

    rows = []
    indent = None
    for line in lines[table + 1:]:
        if not line.strip() or line.strip().startswith(":"):
            continue
        depth = len(line) - len(line.lstrip())
        if indent is None:
            indent = depth
        if depth < indent:
            break
        text = line.strip()
        if text.startswith("* - "):
            rows.append([text[4:]])
        elif text.startswith("- ") and rows:
            rows[-1].append(text[2:])
        elif rows:
            rows[-1][-1] += " " + text
        else:
            raise MatrixError(f"{path}: unreadable line in the relations table: {line}")
    return [[plain(cell) for cell in row] for row in rows]


def relation(cell, where):
    text = cell.lower().strip()
    if text in ("sync", "generated"):
        return text, set()
    multicycle = re.fullmatch(r"(sync|generated), multicycles? ([\d ,]+)", text)
    if multicycle:
        return multicycle.group(1), {int(value) for value in re.findall(r"\d+", multicycle.group(2))}
    if text == "async, no path":
        return "none", set()
    if text.startswith("async:"):
        schemes = {scheme.strip() for scheme in text[6:].split(",")}
        unknown = schemes - SCHEMES
        if unknown or not schemes:
            raise MatrixError(f"{where}: unknown scheme in '{cell}'")
        return "async", schemes
    raise MatrixError(f"{where}: '{cell}' is none of sync, generated, 'async: SCHEMES' and 'async, no path'")


def read_matrix(path):
    rows = relations_table(path)
    if len(rows) < 2:
        raise MatrixError(f"{path}: the relations table has no rows")
    header = rows[0][1:]
    matrix = {}
    for row in rows[1:]:
        if len(row) != len(header) + 1:
            raise MatrixError(f"{path}: row '{row[0]}' has {len(row) - 1} cells for {len(header)} clocks")
        for to_clock, cell in zip(header, row[1:]):
            matrix[row[0], to_clock] = relation(cell, f"{path}, {row[0]} to {to_clock}")
    return matrix


def matrix_clock(name):
    match = LANE_CLOCK.fullmatch(name)
    if match:
        return ("lane_half_clk" if match.group(2) else "lane_clk"), match.group(1)
    return name, ""


def pair_relation(matrix, from_clock, to_clock):
    (from_name, from_lane), (to_name, to_lane) = matrix_clock(from_clock), matrix_clock(to_clock)

    # Two lanes' clocks are asynchronous and no path joins two lanes.
    if from_lane != to_lane and from_lane and to_lane:
        return "none", set()
    if (from_name, to_name) not in matrix:
        raise MatrixError(f"the matrix has no cell from {from_clock} to {to_clock}")
    return matrix[from_name, to_name]


# crossing report
def read_report(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise MatrixError(f"crossing report: {error}")
    if not lines or lines[0].split("\t") != REPORT_HEADER:
        raise MatrixError(f"{path}: the first line is not the header {' '.join(REPORT_HEADER)}")
    crossings = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(REPORT_HEADER) or not all(fields):
            raise MatrixError(f"{path}:{number}: expected {len(REPORT_HEADER)} fields: {line}")
        mode, source, from_clock, target, to_clock, entry = fields
        scheme = "unlisted" if entry == "UNLISTED" else entry.split("/", 1)[0]
        if scheme != "unlisted" and (scheme not in SCHEMES or "/" not in entry):
            raise MatrixError(f"{path}:{number}: unknown entry '{entry}'")
        crossings.append((mode, source, from_clock, target, to_clock, scheme))
    if not crossings:
        raise MatrixError(f"{path} lists no crossing; every level has reset crossings at least")
    return crossings


def judge_crossings(matrix, crossings):
    failures = []
    counts = Counter((from_clock, to_clock, scheme) for _, _, from_clock, _, to_clock, scheme in crossings)
    for (from_clock, to_clock, scheme), count in sorted(counts.items()):
        print(f"crossings {from_clock} -> {to_clock}: {scheme} {count}")
    for mode, source, from_clock, target, to_clock, scheme in crossings:
        where = f"{mode}: {source} ({from_clock}) to {target} ({to_clock})"

        # A hardened block's pin that feeds registers of several clocks is
        # judged against each of them but the launching clock itself.
        targets = [clock for clock in to_clock.split("+") if clock != from_clock]
        if not targets:
            failures.append(f"{where}: a crossing within one clock")
            continue
        for to_one in targets:
            try:
                kind, schemes = pair_relation(matrix, from_clock, to_one)
            except MatrixError as error:
                failures.append(f"{where}: {error}")
                continue
            if kind == "none":
                failures.append(f"{where}: the matrix has no path between {from_clock} and {to_one}")
            elif kind in ("sync", "generated"):
                failures.append(f"{where}: a crossing between clocks that the matrix calls {kind}")
            elif scheme == "unlisted":
                failures.append(f"{where}: no sign-off [[crossing]] entry takes it, so it has no scheme")
            elif scheme not in schemes:
                failures.append(f"{where}: scheme {scheme}, which the matrix does not list ({', '.join(sorted(schemes))})")
    return failures


# constraints
def split(interpreter, value):
    return list(interpreter.tk.splitlist(value))


def read_constraints(mode, files):
    interpreter = tkinter.Tcl()
    interpreter.eval(SDC_READER)
    interpreter.eval(f"set ::SIGNOFF_MODE {mode}")
    interpreter.eval("set ::clock_tree_built 1")
    for file in files:
        try:
            interpreter.eval(f"source {{{file}}}")
        except tkinter.TclError as error:
            raise MatrixError(f"{file}, mode {mode}: {error}")

    clocks = {}
    for name, value in zip(*[iter(split(interpreter, interpreter.eval("set ::matrix::clocks")))] * 2):
        objects, source = split(interpreter, value)
        clocks[name] = (split(interpreter, objects), split(interpreter, source))
    delays = [split(interpreter, item) for item in split(interpreter, interpreter.eval("set ::matrix::delays"))]
    exceptions = []
    for item in split(interpreter, interpreter.eval("set ::matrix::exceptions")):
        command, options, positional = split(interpreter, item)
        options = split(interpreter, options)
        found = {}
        for key, value in zip(options[::2], options[1::2]):
            found[key] = [split(interpreter, occurrence) for occurrence in split(interpreter, value)]
        exceptions.append((command, found, split(interpreter, positional)))
    return clocks, delays, exceptions


def source_clock(clocks, name):
    for token in clocks[name][1]:
        for other, (objects, _) in clocks.items():
            if token in objects:
                return other
    raise MatrixError(f"the source of generated clock {name} is on no clock")


def placed(matrix, clocks, name):
    # A clock that the matrix lacks, such as a forwarded clock, stands with
    # the clock it is generated from.
    known = {clock for pair in matrix for clock in pair}
    given = name
    while matrix_clock(name)[0] not in known and clocks[name][1]:
        name = source_clock(clocks, name)
    if matrix_clock(name)[0] not in known:
        raise MatrixError(f"clock {given} is not in the matrix")
    return name


def escaped(pattern):
    return pattern.replace("[", "\\[").replace("]", "\\]")


def endpoint_clocks(interpreter, clocks, delays, tokens, direction):
    if not tokens:
        return set(clocks) | ({ASYNCHRONOUS} if direction == "input" else set())
    found = set()
    for token in tokens:
        kind, _, name = token.partition(":")
        if kind == "clock":
            found.add(name)
        elif kind == "port":
            timed = {clock for way, port, clock in delays
                     if way == direction and clock and interpreter.eval(
                         f"expr {{[string match {{{escaped(port.partition(':')[2])}}} {{{name}}}] || "
                         f"[string match {{{escaped(name)}}} {{{port.partition(':')[2]}}}]}}") == "1"}
            found |= timed or ({ASYNCHRONOUS} if direction == "input" else set())
        else:
            raise MatrixError(f"an exception names {token}, whose clock this check cannot tell; "
                              "name clocks or ports instead")
    return found


def rendered(tokens):
    kinds = {}
    for token in tokens:
        kind, _, name = token.partition(":")
        kinds.setdefault(kind, []).append(name)
    return " ".join(f"[get_{kind}s {{{' '.join(names)}}}]" for kind, names in kinds.items())


def tokens_of(options, *keys):
    return [token for key in keys for occurrence in options.get(key, []) for token in occurrence]


def judge_exceptions(matrix, mode, files):
    clocks, delays, exceptions = read_constraints(mode, files)
    interpreter = tkinter.Tcl()
    failures = []
    for command, options, positional in exceptions:
        words = " ".join([command] + [" ".join(f"{key} {rendered(occurrence)}" for occurrence in value) if value else key
                                      for key, value in options.items()] + positional)
        print(f"exception {mode}: {words}")

        try:
            failures += judge_exception(matrix, clocks, delays, interpreter, mode, words, command, options, positional)
        except MatrixError as error:
            failures.append(f"{mode}: {words}: {error}")
    return failures


def judge_exception(matrix, clocks, delays, interpreter, mode, words, command, options, positional):
    failures = []
    if command == "set_disable_timing":
        return [f"{mode}: {words}: a disabled arc joins no pair of clocks that this check can judge"]
    if command == "set_clock_groups":
        groups = [{token.partition(":")[2] for token in occurrence} for occurrence in options.get("-group", [])]
        if len(groups) == 1:
            groups.append(set(clocks) - groups[0])
        pairs = {(a, b) for first in groups for second in groups if first is not second for a in first for b in second}
    else:
        sources = endpoint_clocks(interpreter, clocks, delays, tokens_of(options, "-from", "-rise_from", "-fall_from"),
                                  "input")
        targets = endpoint_clocks(interpreter, clocks, delays, tokens_of(options, "-to", "-rise_to", "-fall_to"),
                                  "output")
        pairs = {(a, b) for a in sources for b in targets}

    for from_clock, to_clock in sorted(pairs):
        if from_clock == ASYNCHRONOUS:
            continue
        kind, multicycles = pair_relation(matrix, placed(matrix, clocks, from_clock), placed(matrix, clocks, to_clock))
        if kind not in ("sync", "generated"):
            continue
        value = int(float(positional[0])) if command == "set_multicycle_path" and positional else None
        if value is not None and (value in multicycles or ("-hold" in options and value + 1 in multicycles)):
            continue
        listed = ", and lists no such multicycle" if value is not None else ""
        failures.append(f"{mode}: {words}: an exception between {from_clock} and {to_clock}, "
                        f"which the matrix calls {kind}{listed}")
    return failures


def modes_of(config):
    try:
        settings = tomllib.loads(Path(config).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise MatrixError(f"{config}: {error}")
    modes = [(mode["name"], mode["sdc"]) for mode in settings.get("mode", [])]
    if not modes:
        raise MatrixError(f"{config} lists no [[mode]] with its SDC")
    return modes


def main():
    parser = argparse.ArgumentParser(description="Crossings and exceptions against the clock relationship matrix.")
    parser.add_argument("report", help="crossings.tsv from 'signoff run ... --only crossings'")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration, for its modes and SDC")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="read this SDC for the mode in place of the configuration's")
    parser.add_argument("--matrix", default=str(ROOT / "doc" / "clock_matrix.rst"))
    arguments = parser.parse_args()

    # Sign-off reads the SDC from the project's root, and so does this check.
    report = Path(arguments.report).resolve()
    matrix_file = Path(arguments.matrix).resolve()
    config = Path(arguments.config).resolve()
    replacements = [(name, str(Path(file).resolve()) if file else "")
                    for name, _, file in (replacement.partition("=") for replacement in arguments.sdc)]
    os.chdir(ROOT)

    try:
        matrix = read_matrix(matrix_file)
        modes = modes_of(config)
        for name, file in replacements:
            if name not in dict(modes) or not file:
                raise MatrixError(f"--sdc {name}={file}: name one of the modes {', '.join(dict(modes))} and a file")
            modes = [(mode, [file] if mode == name else files) for mode, files in modes]
        crossings = read_report(report)
        print(f"{len(crossings)} crossings in {report}")
        failures = judge_crossings(matrix, crossings)
        for mode, files in modes:
            failures += judge_exceptions(matrix, mode, files)
    except MatrixError as error:
        fail(error)

    for failure in failures[:50]:
        print(f"  {failure}")
    if len(failures) > 50:
        print(f"  and {len(failures) - 50} more")
    if failures:
        fail(f"{len(failures)} {'disagreement' if len(failures) == 1 else 'disagreements'} with {matrix_file}")
    print("CLOCK MATRIX PASS")


if __name__ == "__main__":
    main()
