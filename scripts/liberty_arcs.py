#!/usr/bin/env python3
# ==============================================================================
# liberty_arcs.py    Derated arcs for the msd Liberty models
# ==============================================================================
import argparse
import re
import sys
from pathlib import Path

KINDS = {"setup_rising": "setup", "hold_rising": "hold",
         "recovery_rising": "setup", "removal_rising": "hold",
         "rising_edge": "clock_to_output"}
TREE = {"min_clock_tree_path", "max_clock_tree_path"}

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')
TIMING = re.compile(r"^\s*timing\(\)\s*\{\s*$")
RELATED = re.compile(r'^\s*related_pin\s*:\s*"(\w+)";\s*$')
TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+);\s*$")
SENSE = re.compile(r"^\s*timing_sense\s*:\s*\w+;\s*$")
TABLE = re.compile(r"^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)"
                   r"\((\w+)\)\s*\{\s*$")
INDEX = re.compile(r'^\s*index_1\("([^"]+)"\);\s*$')
VALUES = re.compile(r'^(\s*values\(")([^"]+)("\);\s*)$')
CLOSE = re.compile(r"^\s*\}\s*$")


class LibertyError(Exception):
    pass


def numbers(text, line_number):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise LibertyError(f"line {line_number}: not a list of numbers: {text}")


def walk(lines):
    """Yield (line number, line, arc) with arc set on the values line of each
    timing table: dict with port, clock, kind, table, index and values."""
    port = None
    timing = None
    table = None
    for number, line in enumerate(lines, 1):
        arc = None
        if timing is None:
            match = PIN.match(line)
            if match:
                port = match.group(1)
            elif TIMING.match(line):
                if port is None:
                    raise LibertyError(f"line {number}: timing group outside a pin")
                timing = {"clock": None, "type": None}
        elif table is not None:
            index = INDEX.match(line)
            values = VALUES.match(line)
            if index:
                table["index"] = numbers(index.group(1), number)
            elif values:
                table["values"] = numbers(values.group(2), number)
                if table["template"] != "scalar" and len(table["values"]) != len(table.get("index", [])):
                    raise LibertyError(f"line {number}: {port} table without a matching index_1")
                kind = KINDS.get(timing["type"])
                if kind is None and timing["type"] not in TREE:
                    raise LibertyError(f"line {number}: {port} has a {timing['type']} arc")
                if kind is not None:
                    if timing["clock"] is None:
                        raise LibertyError(f"line {number}: {port} arc without related_pin")
                    arc = dict(port=port, clock=timing["clock"], kind=kind, **table)
            elif CLOSE.match(line):
                table = None
            else:
                raise LibertyError(f"line {number}: unparsed line in a table: {line.strip()}")
        else:
            related = RELATED.match(line)
            kind = TYPE.match(line)
            opened = TABLE.match(line)
            if related:
                timing["clock"] = related.group(1)
            elif kind:
                timing["type"] = kind.group(1)
            elif opened:
                table = {"table": opened.group(1), "template": opened.group(2)}
            elif CLOSE.match(line):
                timing = None
            elif not SENSE.match(line):
                raise LibertyError(f"line {number}: unparsed line in a timing group: {line.strip()}")
        yield number, line, arc


def rise_fall_of(table):
    return "rise" if table in ("rise_constraint", "cell_rise") else "fall"


def list_arcs(lines, pins=None):
    found = []
    for _, _, arc in walk(lines):
        if arc is None or (pins is not None and arc["port"] not in pins):
            continue
        if arc["table"] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
            found.append(f"{arc['port']} {arc['clock']} {arc['kind']} {rise_fall_of(arc['table'])}")
    return found


def pin_spans(lines):
    """First and last line index of each pin group."""
    spans = {}
    for index, line in enumerate(lines):
        match = PIN.match(line)
        if not match:
            continue
        depth = 0
        for last in range(index, len(lines)):
            depth += lines[last].count("{") - lines[last].count("}")
            if depth == 0:
                break
        if depth != 0:
            raise LibertyError(f"line {index + 1}: pin {match.group(1)} is not closed")
        spans[match.group(1)] = (index, last)
    return spans


def merge_enables(lines, enable_lines, pins):
    """The functional model with the named pins taken from the enable model."""
    spans = pin_spans(lines)
    enable_spans = pin_spans(enable_lines)
    for pin in pins:
        if pin not in spans:
            raise LibertyError(f"the functional model has no pin {pin}")
        if pin not in enable_spans:
            raise LibertyError(f"the enable model has no pin {pin}")

    # From the last pin up, so that earlier spans stay where they are
    merged = list(lines)
    for pin in sorted(pins, key=lambda name: spans[name][0], reverse=True):
        first, last = spans[pin]
        if any(TIMING.match(line) for line in lines[first:last + 1]):
            raise LibertyError(f"{pin} already has arcs in the functional model")
        enable_first, enable_last = enable_spans[pin]
        group = enable_lines[enable_first:enable_last + 1]
        if not any(TIMING.match(line) for line in group):
            raise LibertyError(f"{pin} has no arc in the enable model")
        merged[first:last + 1] = group
    return merged


def read_figures(path):
    figures = {}
    slopes = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[0] == "slope" and len(fields) == 3:
                slopes[fields[1]] = float(fields[2])
            elif fields[0] in ("setup", "hold") and len(fields) == 5:
                figures[(fields[0], fields[1], fields[2], fields[3])] = float(fields[4])
            elif fields[0] == "clock_to_output" and len(fields) == 7:
                figures[(fields[0], fields[1], fields[2], fields[3])] = tuple(float(value) for value in fields[4:])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise LibertyError(f"{path}, line {number}: unparsed figure: {line}")
    if set(slopes) != {"late", "early"}:
        raise LibertyError(f"{path}: needs the late and the early slope")
    return figures, slopes


def rewrite(lines, figures, slopes, early):
    """The model's lines with every check and clock-to-output value replaced."""
    used = set()
    out = []
    for number, line, arc in walk(lines):
        if arc is None or arc["table"] in ("rise_transition", "fall_transition"):
            out.append(line)
            continue
        rise_fall = rise_fall_of(arc["table"])
        key = (arc["kind"], arc["port"], arc["clock"], rise_fall)
        if key not in figures:
            raise LibertyError(f"line {number}: no derated figure for {' '.join(key)}")
        used.add(key)
        if arc["kind"] == "clock_to_output":
            # Table shape from the driver's own load slope, derated, and
            # anchored at the block's arrival under the SDC's output load.
            late, earliest, underated = figures[key]
            anchor, slope = (earliest, slopes["early"]) if early else (late, slopes["late"])
            values = [anchor + slope * (value - underated) for value in arc["values"]]
        else:
            if arc["template"] != "scalar":
                raise LibertyError(f"line {number}: {arc['port']} check is not scalar")
            values = [figures[key]]
        head, _, tail = VALUES.match(line).groups()
        out.append(head + ",".join(f"{value:.5f}" for value in values) + tail)
    unused = sorted(set(figures) - used)
    if unused:
        raise LibertyError(f"figures without an arc in the model: {' '.join(unused[0])} and {len(unused) - 1} more")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("list", "apply"))
    parser.add_argument("--lib", required=True, help="model as write_timing_model wrote it")
    parser.add_argument("--figures", help="derated port timing of the block")
    parser.add_argument("--late")
    parser.add_argument("--early")
    parser.add_argument("--pins", help="comma-separated pins: list only their arcs, or take them from --enable-lib")
    parser.add_argument("--enable-lib", help="model timed with the scan and test enables free")
    args = parser.parse_args()
    lines = Path(args.lib).read_text().split("\n")
    pins = args.pins.split(",") if args.pins else None
    try:
        if args.command == "list":
            print("\n".join(list_arcs(lines, pins)))
            return 0
        if not (args.figures and args.late and args.early):
            parser.error("apply needs --figures, --late and --early")
        if bool(args.enable_lib) != bool(pins):
            parser.error("--enable-lib and --pins go together")
        if args.enable_lib:
            lines = merge_enables(lines, Path(args.enable_lib).read_text().split("\n"), pins)
        figures, slopes = read_figures(args.figures)
        for path, early in ((args.late, False), (args.early, True)):
            text = "\n".join(rewrite(lines, figures, slopes, early))
            if early:
                name = re.search(r"^library \((\w+)\)", text, re.M)
                if name is None:
                    raise LibertyError(f"{args.lib}: no library group")
                text = text.replace(name.group(0), f"library ({name.group(1)}_early)", 1)
            Path(path).write_text(text)
    except LibertyError as error:
        print(f"liberty_arcs: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
